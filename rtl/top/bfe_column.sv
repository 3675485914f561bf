// Lane column of the top
module bfe_column #(
    parameter int LANE = 0
) (
    input  logic        core_clk,
    input  logic        axi_clk,
    input  logic        core_reset,

    // release unit, registered at R
    input  logic        rel_valid,
    input  logic        rel_tagged,
    input  logic        rel_lane,
    input  logic [3:0]  rel_set,
    input  logic        lane_cmd_flush,

    // weight writes, axi_clk
    input  logic        wgt_wr_valid,
    input  logic [2:0]  wgt_wr_lane,
    input  logic [6:0]  wgt_wr_word,
    input  logic        wgt_wr_high,
    input  logic [31:0] wgt_wr_data,
    input  logic [3:0]  wgt_wr_strb,

    // lane command and weights, to the lane
    output logic        cmd_read,
    output logic        cmd_tagged,
    output logic        cmd_flush,
    output logic [63:0] weight_data,

    // lane status and partial sums, from the lane
    input  logic        status_up,
    input  logic        status_locked,
    input  logic [4:0]  status_words,
    input  logic        status_sos,
    input  logic        status_flushing,
    input  logic        status_overflow,
    input  logic        status_underflow,
    input  logic [51:0] psum_data,

    // lane status to the release unit
    output logic        col_status_up,
    output logic        col_status_locked,
    output logic [4:0]  col_status_words,
    output logic        col_status_sos,
    output logic        col_status_flushing,
    output logic        col_status_overflow,
    output logic        col_status_underflow,

    // partial sums to the adder tree
    output logic [51:0] col_psum
);

    logic        write_enable;
    logic [31:0] write_bytes;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic        weight_start_q;
    logic [3:0]  weight_set_q;
    logic        read_enable_q;
    logic [6:0]  read_address_q;
    logic [63:0] read_data;
    logic [63:0] weight_q;

    // register the lane command
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            cmd_read <= 1'b0;
            cmd_tagged <= 1'b0;
            cmd_flush <= 1'b0;
        end else begin
            cmd_read <= rel_valid & rel_lane;
            cmd_tagged <= rel_tagged;
            cmd_flush <= lane_cmd_flush;
        end
    end

    // start a weight read for each tagged tone of this lane
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            weight_start_q <= 1'b0;
        end else begin
            weight_start_q <= rel_valid & rel_lane & rel_tagged;
        end
    end

    always_ff @(posedge core_clk) begin
        weight_set_q <= rel_set;
    end

    // step through the eight words of the set, one per MAC cycle
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            read_enable_q <= 1'b0;
        end else if (weight_start_q) begin
            read_enable_q <= 1'b1;
        end else if (read_address_q[2:0] == 3'd7) begin
            read_enable_q <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (weight_start_q) begin
            read_address_q <= {weight_set_q, 3'd0};
        end else if (read_enable_q) begin
            read_address_q[2:0] <= read_address_q[2:0] + 3'd1;
        end
    end

    // clamp each weight byte of -128 to -127
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            write_bytes[8*i +: 8] = wgt_wr_data[8*i +: 8];
            if (wgt_wr_data[8*i +: 8] == 8'h80) begin
                write_bytes[8*i] = 1'b1;
            end
        end
    end

    // place the half word and its byte mask
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            write_mask[8*i +: 8] = {8{wgt_wr_strb[i] & ~wgt_wr_high}};
            write_mask[32 + 8*i +: 8] = {8{wgt_wr_strb[i] & wgt_wr_high}};
        end
    end

    assign write_data = {write_bytes, write_bytes};
    assign write_enable = wgt_wr_valid && (wgt_wr_lane == 3'(LANE));

    bfe_weight_sram u_weight_sram (
        .write_clk     (axi_clk),
        .write_enable  (write_enable),
        .write_address (wgt_wr_word),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .read_clk      (core_clk),
        .read_enable   (read_enable_q),
        .read_address  (read_address_q),
        .read_data     (read_data)
    );

    // register the SRAM output beside the macro
    always_ff @(posedge core_clk) begin
        weight_q <= read_data;
    end

    assign weight_data = weight_q;

    // register the lane status
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            col_status_up <= 1'b0;
            col_status_locked <= 1'b0;
            col_status_words <= 5'd0;
            col_status_sos <= 1'b0;
            col_status_flushing <= 1'b0;
            col_status_overflow <= 1'b0;
            col_status_underflow <= 1'b0;
        end else begin
            col_status_up <= status_up;
            col_status_locked <= status_locked;
            col_status_words <= status_words;
            col_status_sos <= status_sos;
            col_status_flushing <= status_flushing;
            col_status_overflow <= status_overflow;
            col_status_underflow <= status_underflow;
        end
    end

    // register the partial sums at the boundary
    always_ff @(posedge core_clk) begin
        col_psum <= psum_data;
    end

endmodule
