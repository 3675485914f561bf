// Elastic buffer storage
module bfe_ebuf_store (
    input  logic        rx_clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [3:0]  write_address,
    input  logic [64:0] write_word,
    input  logic [15:0] read_select,
    input  logic [15:0] sos_select,
    output logic [63:0] read_word,
    output logic        head_sos
);

    logic [64:0] entry_word [16];

    // gate each entry's clock on its write
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
        logic        entry_enable;
        logic        entry_clk;
        logic [64:0] word_q;

        assign entry_enable = write_enable && write_address == 4'(entry);

        bfe_clock_gate u_clock_gate (
            .clk         (rx_clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word_q <= write_word;
        end

        assign entry_word[entry] = word_q;
    end

    // read through one-hot AND-OR multiplexers
    // The selects are core_clk registers and the entries rx_clk registers, so
    // nothing but the multiplexer may sit between an entry and its core register.
    always_comb begin
        read_word = 64'd0;
        head_sos  = 1'b0;
        for (int entry = 0; entry < 16; entry++) begin
            read_word = read_word | (entry_word[entry][63:0] & {64{read_select[entry]}});
            head_sos  = head_sos | (entry_word[entry][64] & sos_select[entry]);
        end
    end

endmodule
