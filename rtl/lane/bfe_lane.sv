// Lane partition
module bfe_lane #(
    parameter int MAC_UNITS = 4
) (
    // clocks and test
    input  logic        core_clk,
    input  logic        rx_clk,
    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    // resets
    input  logic        core_reset,
    input  logic        rx_rst_n,

    // lane from the SerDes, rx_clk
    input  logic [65:0] rx_data,

    // read commands from the release unit, core_clk
    input  logic        cmd_read,
    input  logic        cmd_tagged,
    input  logic        cmd_flush,

    // weight word for the current MAC cycle, core_clk
    input  logic [63:0] weight_data,

    // lane status to the release unit, core_clk
    output logic        status_up,
    output logic        status_locked,
    output logic [4:0]  status_words,
    output logic        status_sos,
    output logic        status_flushing,
    output logic        status_overflow,
    output logic        status_underflow,

    // partial sums, one beam a cycle, core_clk
    output logic [51:0] psum_data,
    output logic        psum_valid
);

    logic        rx_clk_muxed;
    logic        read_valid;
    logic        read_second;
    logic        read_tagged;
    logic [63:0] read_data;
    logic        word0_load;
    logic        word1_load;
    logic [1:0]  antenna;
    logic        unit_enable;
    logic        accumulate_first;
    logic        beams_done;
    logic [31:0] sample;
    logic [MAC_UNITS-1:0][51:0] beam_sum;

    // Scan chains are stitched after synthesis.
    assign scan_out = '0;

    // select scan_clk for the rx tree in test mode
    bfe_clock_mux u_rx_clock_mux (
        .func_clk    (rx_clk),
        .scan_clk    (scan_clk),
        .select_scan (test_mode),
        .clk         (rx_clk_muxed)
    );

    // block lock, deskew and elastic buffer
    bfe_lane_frontend u_frontend (
        .core_clk         (core_clk),
        .rx_clk           (rx_clk_muxed),
        .scan_en          (scan_en),
        .core_reset       (core_reset),
        .rx_rst_n         (rx_rst_n),
        .rx_data          (rx_data),
        .cmd_read         (cmd_read),
        .cmd_tagged       (cmd_tagged),
        .cmd_flush        (cmd_flush),
        .status_up        (status_up),
        .status_locked    (status_locked),
        .status_words     (status_words),
        .status_sos       (status_sos),
        .status_flushing  (status_flushing),
        .status_overflow  (status_overflow),
        .status_underflow (status_underflow),
        .read_valid       (read_valid),
        .read_second      (read_second),
        .read_tagged      (read_tagged),
        .read_data        (read_data)
    );

    // MAC sequencer
    bfe_mac_control u_mac_control (
        .clk              (core_clk),
        .reset            (core_reset),
        .read_valid       (read_valid),
        .read_second      (read_second),
        .read_tagged      (read_tagged),
        .word0_load       (word0_load),
        .word1_load       (word1_load),
        .antenna          (antenna),
        .unit_enable      (unit_enable),
        .accumulate_first (accumulate_first),
        .beams_done       (beams_done)
    );

    // both words of the tone, one antenna a cycle
    bfe_tone_register u_tone_register (
        .clk        (core_clk),
        .word0_load (word0_load),
        .word1_load (word1_load),
        .antenna    (antenna),
        .read_data  (read_data),
        .sample     (sample)
    );

    // complex multiply-accumulate units
    bfe_mac_array #(
        .UNITS (MAC_UNITS)
    ) u_mac_array (
        .clk              (core_clk),
        .scan_en          (scan_en),
        .unit_enable      (unit_enable),
        .sample           (sample),
        .weight_data      (weight_data),
        .accumulate_first (accumulate_first),
        .beam_sum         (beam_sum)
    );

    // partial sums, one beam a cycle
    bfe_psum_output #(
        .UNITS (MAC_UNITS)
    ) u_psum_output (
        .clk        (core_clk),
        .reset      (core_reset),
        .beams_done (beams_done),
        .beam_sum   (beam_sum),
        .psum_data  (psum_data),
        .psum_valid (psum_valid)
    );

endmodule
