// Beam-domain PRACH and SRS extractor
module tourmaline_bfe (
    // clocks, resets and test, west and north
    input  logic         core_clk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         axi_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [35:0]  scan_in,
    output logic [35:0]  scan_out,

    // symbol timing, west
    input  logic         symbol_strobe,
    output logic         axi_phase,

    // AXI4-Lite slave, west, axi_clk
    input  logic [13:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [13:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    // lanes, south
    input  logic         rx_clk0,
    input  logic         rx_clk1,
    input  logic         rx_clk2,
    input  logic         rx_clk3,
    input  logic         rx_clk4,
    input  logic         rx_clk5,
    input  logic         rx_clk6,
    input  logic         rx_clk7,
    input  logic         rx_rst_n0,
    input  logic         rx_rst_n1,
    input  logic         rx_rst_n2,
    input  logic         rx_rst_n3,
    input  logic         rx_rst_n4,
    input  logic         rx_rst_n5,
    input  logic         rx_rst_n6,
    input  logic         rx_rst_n7,
    input  logic [65:0]  rx_data0,
    input  logic [65:0]  rx_data1,
    input  logic [65:0]  rx_data2,
    input  logic [65:0]  rx_data3,
    input  logic [65:0]  rx_data4,
    input  logic [65:0]  rx_data5,
    input  logic [65:0]  rx_data6,
    input  logic [65:0]  rx_data7,

    // beam stream, north, core_clk
    output logic [63:0]  beam_tdata,
    output logic [23:0]  beam_tuser,
    output logic         beam_tvalid,
    output logic         beam_tlast
);

endmodule
