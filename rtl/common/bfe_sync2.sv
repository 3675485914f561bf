// Two-stage synchronizer
module bfe_sync2 #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1_q;
    logic [WIDTH-1:0] stage2_q;

    // capture the foreign signal, then let it settle for one cycle
    always_ff @(posedge clk) begin
        stage1_q <= d;
        stage2_q <= stage1_q;
    end

    assign q = stage2_q;

endmodule
