// Tone register
module bfe_tone_register (
    input  logic        clk,
    input  logic        word0_load,
    input  logic        word1_load,
    input  logic [1:0]  antenna,
    input  logic [63:0] read_data,
    output logic [31:0] sample
);

    logic [63:0] word0_q;
    logic [63:0] word1_q;

    // hold both words of the tone
    always_ff @(posedge clk) begin
        if (word0_load) begin
            word0_q <= read_data;
        end
        if (word1_load) begin
            word1_q <= read_data;
        end
    end

    // select the antenna of this MAC cycle
    always_comb begin
        case (antenna)
            2'd0:    sample = word0_q[31:0];
            2'd1:    sample = word0_q[63:32];
            2'd2:    sample = word1_q[31:0];
            default: sample = word1_q[63:32];
        endcase
    end

endmodule
