// MAC sequencer
module bfe_mac_control (
    input  logic       clk,
    input  logic       reset,
    input  logic       read_valid,
    input  logic       read_second,
    input  logic       read_tagged,
    output logic       word0_load,
    output logic       word1_load,
    output logic [1:0] antenna,
    output logic       unit_enable,
    output logic       accumulate_first,
    output logic       beams_done
);

    logic       tone_start;
    logic       operand_load;
    logic       busy_q;
    logic [2:0] mac_cycle_q;
    logic       operand_valid_q;
    logic       operand_first_q;
    logic       operand_last_q;
    logic       product_valid_q;
    logic       product_first_q;
    logic       product_last_q;
    logic       sum_valid_q;
    logic       sum_first_q;
    logic       sum_last_q;
    logic       beams_done_q;

    // start a tone when its second word is in the read register
    assign tone_start = read_valid & read_second & read_tagged;

    // Word 0 is kept for every tone because the tag is only needed with word 1.
    assign word0_load = read_valid & ~read_second;
    assign word1_load = tone_start;

    // count the eight MAC cycles of a tone
    assign operand_load = tone_start | busy_q;
    assign antenna = mac_cycle_q[1:0];

    always_ff @(posedge clk) begin
        if (reset) begin
            busy_q      <= 1'b0;
            mac_cycle_q <= 3'd0;
        end else begin
            busy_q <= operand_load & (mac_cycle_q != 3'd7);
            if (operand_load) begin
                mac_cycle_q <= mac_cycle_q + 3'd1;
            end
        end
    end

    // follow each operand through the unit pipeline
    always_ff @(posedge clk) begin
        if (reset) begin
            operand_valid_q <= 1'b0;
            operand_first_q <= 1'b0;
            operand_last_q  <= 1'b0;
            product_valid_q <= 1'b0;
            product_first_q <= 1'b0;
            product_last_q  <= 1'b0;
            sum_valid_q     <= 1'b0;
            sum_first_q     <= 1'b0;
            sum_last_q      <= 1'b0;
            beams_done_q    <= 1'b0;
        end else begin
            operand_valid_q <= operand_load;
            operand_first_q <= operand_load & (mac_cycle_q[1:0] == 2'd0);
            operand_last_q  <= operand_load & (mac_cycle_q[1:0] == 2'd3);
            product_valid_q <= operand_valid_q;
            product_first_q <= operand_first_q;
            product_last_q  <= operand_last_q;
            sum_valid_q     <= product_valid_q;
            sum_first_q     <= product_first_q;
            sum_last_q      <= product_last_q;
            beams_done_q    <= sum_last_q;
        end
    end

    // Keep the units clocked from the operand load to the last accumulate, so the
    // last tone before an idle stretch still finishes beams 4 to 7.
    assign unit_enable = operand_load | operand_valid_q | product_valid_q | sum_valid_q;

    assign accumulate_first = sum_first_q;
    assign beams_done = beams_done_q;

endmodule
