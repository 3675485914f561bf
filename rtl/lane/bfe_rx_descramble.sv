// Marker detection and descrambler
module bfe_rx_descramble (
    input  logic        rx_clk,
    input  logic [65:0] block,
    output logic [63:0] payload_q,
    output logic        data_q,
    output logic        marker_q
);

    localparam logic [63:0] MARKER = 64'hFFDE973E_002168C1;

    logic [1:0]   header;
    logic [63:0]  scrambled;
    logic         marker;
    logic [57:0]  history_q;
    logic [121:0] line;
    logic [63:0]  descrambled;

    assign header    = block[1:0];
    assign scrambled = block[65:2];

    // find the marker on the raw payload
    assign marker = header == 2'b01 && scrambled == MARKER;

    // descramble against the last 58 line bits
    // The descrambler is feed-forward: bit j needs s(j-39) and s(j-58), which
    // are either in this payload or in the history, so one XOR3 level suffices.
    assign line = {scrambled, history_q};

    always_comb begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            descrambled[bit_index] = line[bit_index + 58] ^ line[bit_index + 19] ^ line[bit_index];
        end
    end

    // keep markers out of the history
    always_ff @(posedge rx_clk) begin
        if (!marker) begin
            history_q <= scrambled[63:6];
        end
    end

    // register the payload and its kind
    always_ff @(posedge rx_clk) begin
        payload_q <= descrambled;
        data_q    <= header == 2'b10;
        marker_q  <= marker;
    end

endmodule
