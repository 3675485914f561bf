// Adder tree across the lanes
module bfe_adder_tree (
    input  logic             clk,
    input  logic [7:0][51:0] lane_psum,
    output logic [28:0]      sum_i,
    output logic [28:0]      sum_q
);

    logic [1:0][28:0] half_sum_i_q;
    logic [1:0][28:0] half_carry_i_q;
    logic [1:0][28:0] half_sum_q_q;
    logic [1:0][28:0] half_carry_q_q;
    logic [28:0]      row_sum_i_q;
    logic [28:0]      row_carry_i_q;
    logic [28:0]      row_sum_q_q;
    logic [28:0]      row_carry_q_q;
    logic [28:0]      root_i_q;
    logic [28:0]      root_q_q;

    // Reduce four rows to a sum row and a carry row, modulo 2^29. Eight
    // lane sums fit in 29 bits, so the carries lost at the top are never
    // part of the result.
    function automatic logic [57:0] compress(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c,
                                             input logic [28:0] d);
        logic [28:0] sum1;
        logic [28:0] carry1;
        logic [28:0] sum2;
        logic [28:0] carry2;
        sum1 = a ^ b ^ c;
        carry1 = {(a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]), 1'b0};
        sum2 = sum1 ^ carry1 ^ d;
        carry2 = {(sum1[27:0] & carry1[27:0]) | (sum1[27:0] & d[27:0]) | (carry1[27:0] & d[27:0]), 1'b0};
        compress = {carry2, sum2};
    endfunction

    // compress each half of the lanes, I in bits 25:0 and Q in bits 51:26
    for (genvar h = 0; h < 2; h++) begin : g_half
        logic [3:0][28:0] lane_i;
        logic [3:0][28:0] lane_q;
        logic [57:0]      rows_i;
        logic [57:0]      rows_q;

        for (genvar k = 0; k < 4; k++) begin : g_lane
            logic [51:0] psum;

            assign psum = lane_psum[4*h+k];
            assign lane_i[k] = 29'(signed'(psum[25:0]));
            assign lane_q[k] = 29'(signed'(psum[51:26]));
        end

        assign rows_i = compress(lane_i[0], lane_i[1], lane_i[2], lane_i[3]);
        assign rows_q = compress(lane_q[0], lane_q[1], lane_q[2], lane_q[3]);

        always_ff @(posedge clk) begin
            half_sum_i_q[h] <= rows_i[28:0];
            half_carry_i_q[h] <= rows_i[57:29];
            half_sum_q_q[h] <= rows_q[28:0];
            half_carry_q_q[h] <= rows_q[57:29];
        end
    end

    // compress the two halves to two rows at the centre
    always_ff @(posedge clk) begin
        {row_carry_i_q, row_sum_i_q} <= compress(half_sum_i_q[0], half_carry_i_q[0], half_sum_i_q[1], half_carry_i_q[1]);
        {row_carry_q_q, row_sum_q_q} <= compress(half_sum_q_q[0], half_carry_q_q[0], half_sum_q_q[1], half_carry_q_q[1]);
    end

    // add the two rows at the root
    always_ff @(posedge clk) begin
        root_i_q <= row_sum_i_q + row_carry_i_q;
        root_q_q <= row_sum_q_q + row_carry_q_q;
    end

    assign sum_i = root_i_q;
    assign sum_q = root_q_q;

endmodule
