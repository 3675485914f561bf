// Core-domain registers
module bfe_registers (
    input  logic        clk,
    input  logic        reset,
    input  logic        axi_phase_q,

    // forwarded writes, axi_clk
    input  logic [3:0]  reg_write,
    input  logic [31:0] reg_write_data,
    input  logic [3:0]  reg_write_strb,
    input  logic        shadow_write_error,

    // lane status
    input  logic [7:0]  col_status_up,
    input  logic [7:0]  col_status_locked,
    input  logic [7:0]  col_status_overflow,
    input  logic [7:0]  col_status_underflow,

    // release unit
    input  logic [7:0]  release_set,
    input  logic        symbol_active,
    input  logic        flush_active,
    input  logic        strobe_error,
    input  logic        flush_seen,

    // occasion map
    input  logic        commit_pending,
    input  logic        commit_error,
    input  logic        prach_running,
    input  logic [7:0]  prach_occasion,
    input  logic [3:0]  prach_repetitions,
    input  logic [7:0]  last_occasion,
    input  logic [3:0]  last_reached,
    input  logic        last_lost,
    input  logic        prach_lost,

    output logic [7:0]  lane_enable,
    output logic        commit_request,

    // read values
    output logic [7:0]  read_lane_enable,
    output logic [19:0] read_status,
    output logic [23:0] read_lane_errors,
    output logic [4:0]  read_block_errors,
    output logic [12:0] read_prach_status,
    output logic [12:0] read_prach_last
);

    logic        write_take;
    logic        write_control;
    logic        write_lane_enable;
    logic        write_lane_errors;
    logic        write_block_errors;
    logic        shadow_error_take;
    logic [23:0] lane_errors_clear;
    logic [4:0]  block_errors_clear;
    logic [23:0] lane_errors_set;
    logic [4:0]  block_errors_set;

    logic [7:0]  lane_enable_q;
    logic [7:0]  locked_q;
    logic [23:0] lane_errors_q;
    logic [4:0]  block_errors_q;
    logic [19:0] status_q;

    // Take a forwarded write on the first core edge after the axi_clk edge
    // that launched it, so that it acts exactly once.
    assign write_take         = ~axi_phase_q;
    assign write_control      = write_take & reg_write[0];
    assign write_lane_enable  = write_take & reg_write[1] & reg_write_strb[0];
    assign write_lane_errors  = write_take & reg_write[2];
    assign write_block_errors = write_take & reg_write[3] & reg_write_strb[0];
    assign shadow_error_take  = write_take & shadow_write_error;

    // request a commit
    assign commit_request = write_control & reg_write_strb[0] & reg_write_data[0];

    // enable lanes
    always_ff @(posedge clk) begin
        if (reset) begin
            lane_enable_q <= 8'hFF;
        end else if (write_lane_enable) begin
            lane_enable_q <= reg_write_data[7:0];
        end
    end

    // collect lane errors
    assign lane_errors_set = {locked_q & ~col_status_locked, col_status_underflow, col_status_overflow};

    always_comb begin
        lane_errors_clear = 24'd0;
        if (write_lane_errors) begin
            lane_errors_clear[7:0]   = reg_write_strb[0] ? reg_write_data[7:0] : 8'd0;
            lane_errors_clear[15:8]  = reg_write_strb[1] ? reg_write_data[15:8] : 8'd0;
            lane_errors_clear[23:16] = reg_write_strb[2] ? reg_write_data[23:16] : 8'd0;
        end
    end

    // A new error wins over a clear in the same cycle, so none is lost.
    always_ff @(posedge clk) begin
        if (reset) begin
            locked_q      <= 8'd0;
            lane_errors_q <= 24'd0;
        end else begin
            locked_q      <= col_status_locked;
            lane_errors_q <= (lane_errors_q & ~lane_errors_clear) | lane_errors_set;
        end
    end

    // collect block errors
    assign block_errors_set   = {prach_lost, shadow_error_take, flush_seen, commit_error, strobe_error};
    assign block_errors_clear = write_block_errors ? reg_write_data[4:0] : 5'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            block_errors_q <= 5'd0;
        end else begin
            block_errors_q <= (block_errors_q & ~block_errors_clear) | block_errors_set;
        end
    end

    // register the status word close to the slave
    always_ff @(posedge clk) begin
        if (reset) begin
            status_q <= 20'd0;
        end else begin
            status_q <= {flush_active, symbol_active, commit_pending, prach_running, release_set, col_status_up};
        end
    end

    assign lane_enable       = lane_enable_q;
    assign read_lane_enable  = lane_enable_q;
    assign read_status       = status_q;
    assign read_lane_errors  = lane_errors_q;
    assign read_block_errors = block_errors_q;
    assign read_prach_status = {prach_running, prach_repetitions, prach_occasion};
    assign read_prach_last   = {last_lost, last_reached, last_occasion};

endmodule
