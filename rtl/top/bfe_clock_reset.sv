// Clocks and resets
module bfe_clock_reset (
    input  logic       core_clk,
    input  logic       scan_clk,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       core_rst_n,
    input  logic       axi_rst_n,

    output logic       core_clk_root,
    output logic       axi_clk,
    output logic       axi_phase_q,
    output logic       core_reset,
    output logic [7:0] lane_core_reset,
    output logic       axi_reset,
    output logic       core_reset_for_axi
);

    logic       axi_reset_core;
    logic       core_reset_sync;
    logic       core_reset_axi_q;
    logic       core_reset_q;
    logic       divider_q;
    logic       gate_enable;
    logic       axi_reset_q;

    // select the scan clock at the root in test mode
    bfe_clock_mux u_core_mux (
        .func_clk    (core_clk),
        .scan_clk    (scan_clk),
        .select_scan (test_mode),
        .clk         (core_clk_root)
    );

    // synchronize both raw resets on the core root
    bfe_reset_sync u_core_reset_sync (
        .clk   (core_clk_root),
        .rst_n (core_rst_n),
        .reset (core_reset_sync)
    );

    bfe_reset_sync u_axi_reset_sync (
        .clk   (core_clk_root),
        .rst_n (axi_rst_n),
        .reset (axi_reset_core)
    );

    // Hold the divider high in the AXI reset, so axi_clk runs at the core
    // rate and the AXI domain sees its reset on every core edge.
    always_ff @(posedge core_clk_root) begin
        if (axi_reset_core) begin
            divider_q <= 1'b1;
        end else begin
            divider_q <= ~divider_q;
        end
    end

    // gate every second pulse, every pulse in test mode
    assign gate_enable = divider_q | test_mode;

    bfe_clock_gate u_axi_gate (
        .clk         (core_clk_root),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (axi_clk)
    );

    // The divider is high in the cycle that ends on an axi_clk edge, so it
    // drives axi_phase directly.
    assign axi_phase_q = divider_q;

    // retime the AXI reset onto axi_clk
    always_ff @(posedge axi_clk) begin
        axi_reset_q <= axi_reset_core;
    end

    assign axi_reset = axi_reset_q;

    // Reset the core logic two core cycles after the AXI slave stops. The
    // slave's READY registers and core_reset_axi_q sample the synchronized
    // reset at the same axi_clk edge, so every transfer that the slave has
    // accepted lands in the core registers before they are reset.
    always_ff @(posedge axi_clk) begin
        core_reset_axi_q <= core_reset_sync;
    end

    always_ff @(posedge core_clk_root) begin
        core_reset_q <= core_reset_axi_q;
    end

    assign core_reset = core_reset_q;

    // Delay the core reset by two stages for each lane. The chain of a lane
    // is placed in its column, so synthesis must keep the eight identical
    // chains apart (keep attribute on the cells of g_lane_reset).
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane_reset
        logic stage1_q;
        logic stage2_q;

        always_ff @(posedge core_clk_root) begin
            stage1_q <= core_reset;
            stage2_q <= stage1_q;
        end

        assign lane_core_reset[lane] = stage2_q;
    end

    assign core_reset_for_axi = core_reset_sync;

endmodule
