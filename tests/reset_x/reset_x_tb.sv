// Four-state reset testbench
`timescale 1ns / 100fs

module reset_x_tb;

    localparam real CORE_PERIOD       = 0.8888;
    localparam real RX_PERIOD         = 5.12;
    localparam int  CORE_RESET_CYCLES = 8;
    localparam int  RX_RESET_CYCLES   = 8;
    localparam int  SETTLE_CYCLES     = 64;
    localparam int  RUN_CYCLES        = 400;
    localparam int  REPORT_LIMIT      = 10;
    localparam int  CONTROLS          = 9;

    // clocks and resets
    logic        core_clk   = 1'b0;
    logic        scan_clk   = 1'b0;
    logic [7:0]  rx_clk     = '0;
    logic        core_rst_n = 1'b0;
    logic        axi_rst_n  = 1'b0;
    logic [7:0]  rx_rst_n   = '0;

    // idle inputs
    logic        test_mode      = 1'b0;
    logic        scan_en        = 1'b0;
    logic [35:0] scan_in        = '0;
    logic        symbol_strobe  = 1'b0;
    logic [7:0][65:0] rx_data   = '0;
    logic [13:0] s_axil_awaddr  = '0;
    logic        s_axil_awvalid = 1'b0;
    logic [31:0] s_axil_wdata   = '0;
    logic [3:0]  s_axil_wstrb   = '0;
    logic        s_axil_wvalid  = 1'b0;
    logic        s_axil_bready  = 1'b1;
    logic [13:0] s_axil_araddr  = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_rready  = 1'b1;

    // outputs
    wire  [35:0] scan_out;
    wire         axi_phase;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_bvalid;
    wire         s_axil_arready;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_rvalid;
    wire  [63:0] beam_tdata;
    wire  [23:0] beam_tuser;
    wire         beam_tvalid;
    wire         beam_tlast;

    // bench state
    int          cycle         = 0;
    int          core_release  = -1;
    int          check_from    = -1;
    int          failures      = 0;
    int          samples       = 0;
    string       first_failure = "";
    int          last_unknown [CONTROLS];
    logic [CONTROLS-1:0] control_unknown;

    tourmaline_bfe dut (
        .core_clk       (core_clk),
        .scan_clk       (scan_clk),
        .core_rst_n     (core_rst_n),
        .axi_rst_n      (axi_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .symbol_strobe  (symbol_strobe),
        .axi_phase      (axi_phase),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .rx_clk0        (rx_clk[0]),
        .rx_clk1        (rx_clk[1]),
        .rx_clk2        (rx_clk[2]),
        .rx_clk3        (rx_clk[3]),
        .rx_clk4        (rx_clk[4]),
        .rx_clk5        (rx_clk[5]),
        .rx_clk6        (rx_clk[6]),
        .rx_clk7        (rx_clk[7]),
        .rx_rst_n0      (rx_rst_n[0]),
        .rx_rst_n1      (rx_rst_n[1]),
        .rx_rst_n2      (rx_rst_n[2]),
        .rx_rst_n3      (rx_rst_n[3]),
        .rx_rst_n4      (rx_rst_n[4]),
        .rx_rst_n5      (rx_rst_n[5]),
        .rx_rst_n6      (rx_rst_n[6]),
        .rx_rst_n7      (rx_rst_n[7]),
        .rx_data0       (rx_data[0]),
        .rx_data1       (rx_data[1]),
        .rx_data2       (rx_data[2]),
        .rx_data3       (rx_data[3]),
        .rx_data4       (rx_data[4]),
        .rx_data5       (rx_data[5]),
        .rx_data6       (rx_data[6]),
        .rx_data7       (rx_data[7]),
        .beam_tdata     (beam_tdata),
        .beam_tuser     (beam_tuser),
        .beam_tvalid    (beam_tvalid),
        .beam_tlast     (beam_tlast)
    );

    // run the core clock from power-up
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    always @(posedge core_clk) cycle <= cycle + 1;

    // give each lane its own clock phase and hold its reset for 8 rx_clk cycles
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        initial begin
            #(0.17 + 0.61 * lane);
            forever #(RX_PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
        end

        initial begin
            repeat (RX_RESET_CYCLES) @(posedge rx_clk[lane]);
            @(negedge rx_clk[lane]);
            rx_rst_n[lane] = 1'b1;
            $display("reset_x: rx_rst_n%0d released at %0.3f ns", lane, $realtime);
        end
    end

    // Flag any unknown or floating bit. Icarus 13 gets $isunknown wrong on a
    // concatenation, so the reduction XOR is used instead.
    function automatic logic unknown(input logic [127:0] value);
        return (^value) === 1'bx;
    endfunction

    // name the control outputs
    function automatic string control_name(input int index);
        case (index)
            0: return "beam_tvalid";
            1: return "beam_tlast";
            2: return "axi_phase";
            3: return "s_axil_awready";
            4: return "s_axil_wready";
            5: return "s_axil_bvalid";
            6: return "s_axil_arready";
            7: return "s_axil_rvalid";
            default: return "scan_out";
        endcase
    endfunction

    assign control_unknown = {
        unknown(scan_out),
        unknown(s_axil_rvalid),
        unknown(s_axil_arready),
        unknown(s_axil_bvalid),
        unknown(s_axil_wready),
        unknown(s_axil_awready),
        unknown(axi_phase),
        unknown(beam_tlast),
        unknown(beam_tvalid)
    };

    // record a failure, printing only the first few
    task automatic fail(input string what);
        failures++;
        if (failures == 1) begin
            first_failure = $sformatf("%s at %0.3f ns (core cycle %0d)", what, $realtime, cycle);
        end
        if (failures <= REPORT_LIMIT) begin
            $display("reset_x: %s at %0.3f ns (core cycle %0d)", what, $realtime, cycle);
        end
    endtask

    // Sample in the middle of each core cycle, where every output launched by
    // the rising edge before it has settled.
    always @(negedge core_clk) begin
        for (int index = 0; index < CONTROLS; index++) begin
            if (control_unknown[index]) begin
                last_unknown[index] = cycle;
            end
        end

        if (check_from >= 0 && cycle >= check_from) begin
            samples++;
            for (int index = 0; index < CONTROLS; index++) begin
                if (control_unknown[index]) begin
                    fail($sformatf("%s unknown", control_name(index)));
                end
            end
            if (beam_tvalid === 1'b1 && unknown({beam_tdata, beam_tuser})) begin
                fail("beam_tdata or beam_tuser unknown with beam_tvalid high");
            end
            if (s_axil_bvalid === 1'b1 && unknown(s_axil_bresp)) begin
                fail("s_axil_bresp unknown with s_axil_bvalid high");
            end
            if (s_axil_rvalid === 1'b1 && unknown({s_axil_rdata, s_axil_rresp})) begin
                fail("s_axil_rdata or s_axil_rresp unknown with s_axil_rvalid high");
            end
        end
    end

    // wait for a core edge that is also an axi_clk edge
    task automatic axi_edge;
        do begin
            @(posedge core_clk);
        end while (axi_phase !== 1'b1);
    endtask

    // write one register, each valid held until its ready is seen
    task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
        int edges;

        axi_edge();
        s_axil_awaddr  <= address;
        s_axil_awvalid <= 1'b1;
        s_axil_wdata   <= data;
        s_axil_wstrb   <= 4'hF;
        s_axil_wvalid  <= 1'b1;
        edges = 0;
        do begin
            axi_edge();
            edges++;
            if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
            if (s_axil_wready === 1'b1) s_axil_wvalid <= 1'b0;
        end while (s_axil_bvalid !== 1'b1 && edges < 64);
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid  <= 1'b0;
        if (s_axil_bvalid !== 1'b1) begin
            fail($sformatf("no write response from 0x%04h", address));
        end else begin
            $display("reset_x: wrote 0x%04h, response %b", address, s_axil_bresp);
        end
    endtask

    // read one register
    task automatic axi_read(input logic [13:0] address);
        int edges;

        axi_edge();
        s_axil_araddr  <= address;
        s_axil_arvalid <= 1'b1;
        edges = 0;
        do begin
            axi_edge();
            edges++;
            if (s_axil_arready === 1'b1) s_axil_arvalid <= 1'b0;
        end while (s_axil_rvalid !== 1'b1 && edges < 64);
        s_axil_arvalid <= 1'b0;
        if (s_axil_rvalid !== 1'b1) begin
            fail($sformatf("no read response from 0x%04h", address));
        end else begin
            $display("reset_x: read 0x%04h = 0x%08h, response %b", address, s_axil_rdata, s_axil_rresp);
        end
    endtask

    // Assert every reset at power-up and release the core and AXI resets after
    // their minimum length.
    initial begin
        $display("reset_x: all resets asserted at power-up, flip-flops unknown");
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        core_release = cycle;
        $display("reset_x: core_rst_n and axi_rst_n released at %0.3f ns (core cycle %0d)", $realtime, cycle);

        // start checking once every domain has been out of reset for a while
        wait (&rx_rst_n);
        @(negedge core_clk);
        check_from = cycle + SETTLE_CYCLES;
        $display("reset_x: checking outputs from core cycle %0d", check_from);

        // exercise the register port once the check runs
        wait (cycle >= check_from + 64);
        axi_write(14'h0008, 32'h0000_00FF);
        axi_read(14'h0000);

        // report how long each control output stayed unknown
        wait (cycle >= core_release + RUN_CYCLES);
        @(negedge core_clk);
        for (int index = 0; index < CONTROLS; index++) begin
            if (last_unknown[index] < 0) begin
                $display("reset_x: %s never unknown", control_name(index));
            end else begin
                $display("reset_x: %s last unknown at core cycle %0d", control_name(index), last_unknown[index]);
            end
        end
        $display("reset_x: %0d samples checked from core cycle %0d to %0d", samples, check_from, cycle);

        if (failures == 0) begin
            $display("reset_x: PASS");
        end else begin
            $display("reset_x: FAIL %s, %0d failures in all", first_failure, failures);
        end
        $finish;
    end

    // mark every output as never unknown
    initial begin
        for (int index = 0; index < CONTROLS; index++) begin
            last_unknown[index] = -1;
        end
    end

endmodule
