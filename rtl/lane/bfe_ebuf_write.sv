// Elastic buffer write side
module bfe_ebuf_write (
    input  logic        rx_clk,
    input  logic        rx_reset,
    input  logic        locked,
    input  logic [63:0] payload,
    input  logic        data_block,
    input  logic        marker,
    input  logic [4:0]  read_gray,
    input  logic        core_ready,
    input  logic        core_reset,
    output logic        write_enable,
    output logic [3:0]  write_address,
    output logic [64:0] write_word,
    output logic [4:0]  write_gray_q,
    output logic        rx_ready_q,
    output logic        discarding_q
);

    logic [4:0] read_gray_rx;
    logic       core_ready_rx;
    logic       core_reset_rx;
    logic       wait_q;
    logic       active_q;
    logic       take_down;
    logic       enter_wait;
    logic       writable;
    logic [4:0] write_binary_q;
    logic [4:0] write_binary_next;
    logic       full;
    logic       overflow;
    logic       writing_q;
    logic       sos_pending_q;

    // synchronize the core side
    bfe_sync2 #(
        .WIDTH (5)
    ) u_read_gray_sync (
        .clk (rx_clk),
        .d   (read_gray),
        .q   (read_gray_rx)
    );

    bfe_sync2 u_core_ready_sync (
        .clk (rx_clk),
        .d   (core_ready),
        .q   (core_ready_rx)
    );

    // Hold DOWN for the whole core reset. Without it, a core reset longer than
    // the rx side's DOWN visit leaves rx in WAIT and the core in DOWN, each
    // waiting for the other.
    bfe_sync2 u_core_reset_sync (
        .clk (rx_clk),
        .d   (core_reset),
        .q   (core_reset_rx)
    );

    // run the handshake, DOWN when neither flag is set
    assign take_down  = rx_reset || !locked || core_reset_rx;
    assign enter_wait = !wait_q && !active_q && !core_ready_rx;

    always_ff @(posedge rx_clk) begin
        if (take_down) begin
            wait_q   <= 1'b0;
            active_q <= 1'b0;
        end else if (enter_wait) begin
            wait_q <= 1'b1;
        end else if (wait_q && core_ready_rx) begin
            wait_q   <= 1'b0;
            active_q <= 1'b1;
        end else if (active_q && !core_ready_rx) begin
            active_q <= 1'b0;
        end
    end

    // raise ready one cycle after WAIT, so the cleared pointer crosses first
    always_ff @(posedge rx_clk) begin
        if (rx_reset) begin
            rx_ready_q <= 1'b0;
        end else begin
            rx_ready_q <= wait_q || active_q;
        end
    end

    // compare against the read pointer for full
    assign full = write_gray_q == {~read_gray_rx[4:3], read_gray_rx[2:0]};

    assign writable     = active_q && !take_down && core_ready_rx && writing_q && data_block;
    assign write_enable = writable && !full;
    assign overflow     = writable && full;

    // advance the write pointer, cleared only on entry to WAIT
    assign write_binary_next = write_binary_q + 5'd1;

    always_ff @(posedge rx_clk) begin
        if (!take_down && enter_wait) begin
            write_binary_q <= 5'd0;
            write_gray_q   <= 5'd0;
        end else if (write_enable) begin
            write_binary_q <= write_binary_next;
            write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // write from a marker on, and discard to the next marker after an overflow
    always_ff @(posedge rx_clk) begin
        if (rx_reset || !active_q) begin
            writing_q     <= 1'b0;
            discarding_q  <= 1'b0;
            sos_pending_q <= 1'b0;
        end else if (marker) begin
            writing_q     <= 1'b1;
            discarding_q  <= 1'b0;
            sos_pending_q <= 1'b1;
        end else if (overflow) begin
            writing_q    <= 1'b0;
            discarding_q <= 1'b1;
        end else if (write_enable) begin
            sos_pending_q <= 1'b0;
        end
    end

    assign write_address = write_binary_q[3:0];
    assign write_word    = {sos_pending_q, payload};

endmodule
