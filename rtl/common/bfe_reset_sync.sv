// Reset synchronizer
module bfe_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic stage1_q;
    logic stage2_q;

    // assert and release in the clock's own domain
    always_ff @(posedge clk) begin
        stage1_q <= ~rst_n;
        stage2_q <= stage1_q;
    end

    assign reset = stage2_q;

endmodule
