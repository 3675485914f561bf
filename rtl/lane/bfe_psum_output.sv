// Partial-sum output register
module bfe_psum_output #(
    parameter int UNITS = 4
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   beams_done,
    input  logic [UNITS-1:0][51:0] beam_sum,
    output logic [51:0]            psum_data,
    output logic                   psum_valid
);

    logic [51:0]            output_q;
    logic [UNITS-2:0][51:0] queue_q;
    logic [UNITS-1:0]       valid_q;

    // Load the finished beams of every unit at once, then shift them out one a
    // cycle with zeros behind them. Only the output register is reset, because
    // the queue shifts out within a reset of minimum length.
    always_ff @(posedge clk) begin
        if (reset) begin
            output_q <= '0;
        end else if (beams_done) begin
            output_q <= beam_sum[0];
        end else begin
            output_q <= queue_q[0];
        end
    end

    always_ff @(posedge clk) begin
        if (beams_done) begin
            queue_q <= beam_sum[UNITS-1:1];
        end else begin
            queue_q <= queue_q >> 52;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_q <= '0;
        end else if (beams_done) begin
            valid_q <= '1;
        end else begin
            valid_q <= valid_q >> 1;
        end
    end

    assign psum_data = output_q;
    assign psum_valid = valid_q[0];

endmodule
