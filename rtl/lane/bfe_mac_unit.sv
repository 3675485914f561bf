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
    logic signed [19:0] product_ii_low_q;
    logic signed [19:0] product_ii_high_q;
    logic signed [19:0] product_qq_low_q;
    logic signed [19:0] product_qq_high_q;
    logic signed [19:0] product_iq_low_q;
    logic signed [19:0] product_iq_high_q;
    logic signed [19:0] product_qi_low_q;
    logic signed [19:0] product_qi_high_q;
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

    // Split each real product at the weight nibble boundary, so the first
    // stage holds two 16x4 partial products instead of one 16x8 product. The
    // low nibble is unsigned and the high nibble carries the weight's sign.
    always_ff @(posedge unit_clk) begin
        product_ii_low_q <= sample_i_q * $signed({1'b0, weight_i_q[3:0]});
        product_ii_high_q <= sample_i_q * $signed(weight_i_q[7:4]);
        product_qq_low_q <= sample_q_q * $signed({1'b0, weight_q_q[3:0]});
        product_qq_high_q <= sample_q_q * $signed(weight_q_q[7:4]);
        product_iq_low_q <= sample_i_q * $signed({1'b0, weight_q_q[3:0]});
        product_iq_high_q <= sample_i_q * $signed(weight_q_q[7:4]);
        product_qi_low_q <= sample_q_q * $signed({1'b0, weight_i_q[3:0]});
        product_qi_high_q <= sample_q_q * $signed(weight_i_q[7:4]);
    end

    // Add the four partial products of each output in one expression, so
    // synthesis builds a carry-save tree with a single carry-propagate adder.
    always_ff @(posedge unit_clk) begin
        sum_i_q <= 25'(product_ii_low_q) + (25'(product_ii_high_q) <<< 4) - 25'(product_qq_low_q) - (25'(product_qq_high_q) <<< 4);
        sum_q_q <= 25'(product_iq_low_q) + (25'(product_iq_high_q) <<< 4) + 25'(product_qi_low_q) + (25'(product_qi_high_q) <<< 4);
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
