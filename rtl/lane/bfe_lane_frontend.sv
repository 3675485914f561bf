// Lane receive front end and elastic buffer
module bfe_lane_frontend (
    // clocks and test
    input  logic        core_clk,
    input  logic        rx_clk,
    input  logic        scan_en,

    // resets
    input  logic        core_reset,
    input  logic        rx_rst_n,

    // lane from the SerDes, rx_clk
    input  logic [65:0] rx_data,

    // read commands, core_clk
    input  logic        cmd_read,
    input  logic        cmd_tagged,
    input  logic        cmd_flush,

    // lane status, core_clk
    output logic        status_up,
    output logic        status_locked,
    output logic [4:0]  status_words,
    output logic        status_sos,
    output logic        status_flushing,
    output logic        status_overflow,
    output logic        status_underflow,

    // buffer read register, core_clk
    output logic        read_valid,
    output logic        read_second,
    output logic        read_tagged,
    output logic [63:0] read_data
);

    logic        rx_reset;
    logic [65:0] block;
    logic        locked;
    logic [63:0] payload;
    logic        data_block;
    logic        marker;
    logic        write_enable;
    logic [3:0]  write_address;
    logic [64:0] write_word;
    logic [4:0]  write_gray;
    logic        rx_ready;
    logic        discarding;
    logic [15:0] read_select;
    logic [15:0] sos_select;
    logic [63:0] head_word;
    logic        head_sos;
    logic [4:0]  read_gray;
    logic        core_reset_q;
    logic        up;

    // synchronize the rx reset
    bfe_reset_sync u_rx_reset_sync (
        .clk   (rx_clk),
        .rst_n (rx_rst_n),
        .reset (rx_reset)
    );

    // find block lock
    bfe_rx_align u_align (
        .rx_clk   (rx_clk),
        .rx_reset (rx_reset),
        .rx_data  (rx_data),
        .block_q  (block),
        .locked_q (locked)
    );

    // detect markers and descramble
    bfe_rx_descramble u_descramble (
        .rx_clk    (rx_clk),
        .block     (block),
        .payload_q (payload),
        .data_q    (data_block),
        .marker_q  (marker)
    );

    // write data blocks into the buffer
    bfe_ebuf_write u_write (
        .rx_clk        (rx_clk),
        .rx_reset      (rx_reset),
        .locked        (locked),
        .payload       (payload),
        .data_block    (data_block),
        .marker        (marker),
        .read_gray     (read_gray),
        .core_ready    (up),
        .core_reset    (core_reset_q),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_word    (write_word),
        .write_gray_q  (write_gray),
        .rx_ready_q    (rx_ready),
        .discarding_q  (discarding)
    );

    // hold sixteen entries
    bfe_ebuf_store u_store (
        .rx_clk        (rx_clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_word    (write_word),
        .read_select   (read_select),
        .sos_select    (sos_select),
        .read_word     (head_word),
        .head_sos      (head_sos)
    );

    // read on command in core_clk
    bfe_ebuf_read u_read (
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .cmd_read      (cmd_read),
        .cmd_tagged    (cmd_tagged),
        .cmd_flush     (cmd_flush),
        .write_gray    (write_gray),
        .rx_ready      (rx_ready),
        .discarding    (discarding),
        .locked        (locked),
        .head_word     (head_word),
        .head_sos      (head_sos),
        .read_select   (read_select),
        .sos_select    (sos_select),
        .read_gray_q   (read_gray),
        .core_reset_q  (core_reset_q),
        .up_q          (up),
        .locked_q      (status_locked),
        .words_q       (status_words),
        .sos_q         (status_sos),
        .flushing_q    (status_flushing),
        .overflow_q    (status_overflow),
        .underflow_q   (status_underflow),
        .read_valid_q  (read_valid),
        .read_second_q (read_second),
        .read_tagged_q (read_tagged),
        .read_data_q   (read_data)
    );

    assign status_up = up;

endmodule
