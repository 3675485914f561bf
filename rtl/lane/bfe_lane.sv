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

endmodule
