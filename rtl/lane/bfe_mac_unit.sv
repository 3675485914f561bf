// Complex MAC unit
module bfe_mac_unit (
    input  logic        clk,
    input  logic        enable,
    input  logic        scan_en,
    input  logic [31:0] sample,
    input  logic [15:0] weight_data,
    input  logic        accumulate_first,
    output logic [25:0] beam_i,
    output logic [25:0] beam_q
);

    logic               unit_clk;
    logic signed [15:0] sample_i_q;
    logic signed [15:0] sample_q_q;
    logic signed [7:0]  weight_i_q;
    logic signed [7:0]  weight_q_q;
    logic signed [23:0] product_ii_q;
    logic signed [23:0] product_qq_q;
    logic signed [23:0] product_iq_q;
    logic signed [23:0] product_qi_q;
    logic signed [24:0] sum_i_q;
    logic signed [24:0] sum_q_q;
    logic signed [25:0] accumulator_i_q;
    logic signed [25:0] accumulator_q_q;

    // gate the whole unit while no tagged tone is in it
    bfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Each unit keeps its own copy of the sample, so the fanout into the
    // multipliers stays small. The weight comes straight from the port.
    always_ff @(posedge unit_clk) begin
        sample_i_q <= sample[15:0];
        sample_q_q <= sample[31:16];
        weight_i_q <= weight_data[7:0];
        weight_q_q <= weight_data[15:8];
    end

    // real products
    always_ff @(posedge unit_clk) begin
        product_ii_q <= sample_i_q * weight_i_q;
        product_qq_q <= sample_q_q * weight_q_q;
        product_iq_q <= sample_i_q * weight_q_q;
        product_qi_q <= sample_q_q * weight_i_q;
    end

    // complex sums
    always_ff @(posedge unit_clk) begin
        sum_i_q <= product_ii_q - product_qq_q;
        sum_q_q <= product_iq_q + product_qi_q;
    end

    // Accumulate over the four antennas of a beam. The gate also passes edges
    // just before and after a tone, where stale sums are added, but the output
    // takes every beam at the first edge after its last accumulate.
    always_ff @(posedge unit_clk) begin
        if (accumulate_first) begin
            accumulator_i_q <= 26'(sum_i_q);
            accumulator_q_q <= 26'(sum_q_q);
        end else begin
            accumulator_i_q <= accumulator_i_q + 26'(sum_i_q);
            accumulator_q_q <= accumulator_q_q + 26'(sum_q_q);
        end
    end

    assign beam_i = accumulator_i_q;
    assign beam_q = accumulator_q_q;

endmodule
