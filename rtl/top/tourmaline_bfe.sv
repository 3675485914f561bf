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

    // clocks and resets
    logic                   core_clk_root;
    logic                   axi_clk;
    logic                   core_reset;
    logic [7:0]             lane_core_reset;
    logic                   axi_reset;
    logic                   core_reset_for_axi;

    // weight writes, axi_clk
    logic                   wgt_wr_valid;
    logic [2:0]             wgt_wr_lane;
    logic [6:0]             wgt_wr_word;
    logic                   wgt_wr_high;
    logic [31:0]            wgt_wr_data;
    logic [3:0]             wgt_wr_strb;

    // register access and occasion map
    logic                   axi_phase_q;
    logic [511:0]           map_shadow;
    logic [3:0]             reg_write;
    logic [31:0]            reg_write_data;
    logic [3:0]             reg_write_strb;
    logic                   shadow_write_error;
    logic [7:0]             read_lane_enable;
    logic [19:0]            read_status;
    logic [23:0]            read_lane_errors;
    logic [4:0]             read_block_errors;
    logic [12:0]            read_prach_status;
    logic [12:0]            read_prach_last;
    logic [7:0]             lane_enable;
    logic                   commit_request;
    logic                   commit_pending;
    logic                   commit_error;
    logic                   prach_running;
    logic [7:0]             prach_occasion;
    logic [3:0]             prach_repetitions;
    logic [7:0]             last_occasion;
    logic [3:0]             last_reached;
    logic                   last_lost;
    logic                   prach_lost;

    // symbol state and the tag of the next tone
    logic                   symbol_active;
    logic                   symbol_start;
    logic                   symbol_end;
    logic [11:0]            next_tone;
    logic                   next_tagged;
    logic                   next_kind;
    logic [7:0]             next_occasion;
    logic [3:0]             next_set;
    logic [7:0]             next_offset;
    logic                   next_rep_first;
    logic                   next_rep_last;
    logic                   next_tone_last;
    logic [7:0]             release_set;
    logic                   flush_active;
    logic                   strobe_error;
    logic                   flush_seen;

    // release unit
    logic                   rel_valid;
    logic                   rel_tagged;
    logic [7:0]             rel_lanes;
    logic [11:0]            rel_tone;
    logic                   rel_kind;
    logic [7:0]             rel_occasion;
    logic [3:0]             rel_set;
    logic [7:0]             rel_offset;
    logic                   rel_rep_first;
    logic                   rel_rep_last;
    logic                   rel_tone_last;
    logic                   rel_read;
    logic                   rel_unread;
    logic                   srs_tone_last;
    logic [2:0]             next_entry;
    logic [2:0]             rel_entry;
    logic [7:0]             lane_cmd_flush;

    // lane status after the column register
    logic [7:0]             col_status_up;
    logic [7:0]             col_status_locked;
    logic [7:0]             col_status_sos;
    logic [7:0]             col_status_flushing;
    logic [7:0]             col_status_overflow;
    logic [7:0]             col_status_underflow;
    logic [8*5-1:0]         col_status_words;

    // lane ports
    logic [7:0]             cmd_read;
    logic [7:0]             cmd_tagged;
    logic [7:0]             cmd_flush;
    logic [7:0][63:0]       weight_data;
    logic [7:0]             status_up;
    logic [7:0]             status_locked;
    logic [7:0][4:0]        status_words;
    logic [7:0]             status_sos;
    logic [7:0]             status_flushing;
    logic [7:0]             status_overflow;
    logic [7:0]             status_underflow;
    logic [7:0][51:0]       psum_data;

    // The top times partial sums by the tag delay line, so the lanes' own
    // valid bits are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]             psum_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    // beam datapath
    logic [7:0][51:0]       col_psum;
    logic [28:0]            root_i;
    logic [28:0]            root_q;
    logic [7:0]             beam_read;
    logic [7:1]             beam_ready;
    logic [7:0]             beam_write;
    logic                   combine_start;
    logic [7:0]             tag_offset;
    logic                   tag_read_old;
    logic                   tag_write_back;
    logic                   format_start;
    logic [11:0]            tag_tone;
    logic [7:0]             tag_occasion;
    logic                   tag_kind;
    logic                   tag_tone_last;
    logic                   tag_send;
    logic [63:0]            beam_total;

    // Scan chains are stitched after synthesis.
    assign scan_out[35:32] = '0;

    // clocks and resets
    bfe_clock_reset u_clock_reset (
        .core_clk           (core_clk),
        .scan_clk           (scan_clk),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .core_rst_n         (core_rst_n),
        .axi_rst_n          (axi_rst_n),
        .core_clk_root      (core_clk_root),
        .axi_clk            (axi_clk),
        .axi_phase_q        (axi_phase_q),
        .core_reset         (core_reset),
        .lane_core_reset    (lane_core_reset),
        .axi_reset          (axi_reset),
        .core_reset_for_axi (core_reset_for_axi)
    );

    assign axi_phase = axi_phase_q;

    // AXI4-Lite slave and shadow map
    bfe_axil_slave u_axil_slave (
        .axi_clk            (axi_clk),
        .axi_reset          (axi_reset),
        .core_reset_for_axi (core_reset_for_axi),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .commit_pending     (commit_pending),
        .read_lane_enable   (read_lane_enable),
        .read_status        (read_status),
        .read_lane_errors   (read_lane_errors),
        .read_block_errors  (read_block_errors),
        .read_prach_status  (read_prach_status),
        .read_prach_last    (read_prach_last),
        .map_shadow         (map_shadow),
        .reg_write          (reg_write),
        .reg_write_data     (reg_write_data),
        .reg_write_strb     (reg_write_strb),
        .shadow_write_error (shadow_write_error),
        .wgt_wr_valid       (wgt_wr_valid),
        .wgt_wr_lane        (wgt_wr_lane),
        .wgt_wr_word        (wgt_wr_word),
        .wgt_wr_high        (wgt_wr_high),
        .wgt_wr_data        (wgt_wr_data),
        .wgt_wr_strb        (wgt_wr_strb)
    );

    // core domain registers
    bfe_registers u_registers (
        .clk                  (core_clk_root),
        .reset                (core_reset),
        .axi_phase_q          (axi_phase_q),
        .reg_write            (reg_write),
        .reg_write_data       (reg_write_data),
        .reg_write_strb       (reg_write_strb),
        .shadow_write_error   (shadow_write_error),
        .col_status_up        (col_status_up),
        .col_status_locked    (col_status_locked),
        .col_status_overflow  (col_status_overflow),
        .col_status_underflow (col_status_underflow),
        .release_set          (release_set),
        .symbol_active        (symbol_active),
        .flush_active         (flush_active),
        .strobe_error         (strobe_error),
        .flush_seen           (flush_seen),
        .commit_pending       (commit_pending),
        .commit_error         (commit_error),
        .prach_running        (prach_running),
        .prach_occasion       (prach_occasion),
        .prach_repetitions    (prach_repetitions),
        .last_occasion        (last_occasion),
        .last_reached         (last_reached),
        .last_lost            (last_lost),
        .prach_lost           (prach_lost),
        .lane_enable          (lane_enable),
        .commit_request       (commit_request),
        .read_lane_enable     (read_lane_enable),
        .read_status          (read_status),
        .read_lane_errors     (read_lane_errors),
        .read_block_errors    (read_block_errors),
        .read_prach_status    (read_prach_status),
        .read_prach_last      (read_prach_last)
    );

    // active occasion map
    bfe_occasion_map u_occasion_map (
        .clk               (core_clk_root),
        .reset             (core_reset),
        .axi_reset         (axi_reset),
        .map_shadow        (map_shadow),
        .commit_request    (commit_request),
        .symbol_active     (symbol_active),
        .symbol_start      (symbol_start),
        .symbol_end        (symbol_end),
        .next_tone         (next_tone),
        .rel_tagged        (rel_tagged),
        .rel_read          (rel_read),
        .rel_tone          (rel_tone),
        .rel_entry         (rel_entry),
        .rel_kind          (rel_kind),
        .rel_offset        (rel_offset),
        .rel_tone_last     (rel_tone_last),
        .commit_pending    (commit_pending),
        .commit_error      (commit_error),
        .prach_running     (prach_running),
        .prach_occasion    (prach_occasion),
        .prach_repetitions (prach_repetitions),
        .last_occasion     (last_occasion),
        .last_reached      (last_reached),
        .last_lost         (last_lost),
        .prach_lost        (prach_lost),
        .tag_tagged        (next_tagged),
        .tag_kind          (next_kind),
        .tag_occasion      (next_occasion),
        .tag_set           (next_set),
        .tag_offset        (next_offset),
        .tag_rep_first     (next_rep_first),
        .tag_rep_last      (next_rep_last),
        .tag_tone_last     (next_tone_last),
        .tag_entry         (next_entry),
        .srs_tone_last     (srs_tone_last)
    );

    // release unit
    bfe_release u_release (
        .clk                 (core_clk_root),
        .reset               (core_reset),
        .symbol_strobe       (symbol_strobe),
        .lane_enable         (lane_enable),
        .col_status_up       (col_status_up),
        .col_status_sos      (col_status_sos),
        .col_status_flushing (col_status_flushing),
        .col_status_overflow (col_status_overflow),
        .col_status_words    (col_status_words),
        .tag_tagged          (next_tagged),
        .tag_kind            (next_kind),
        .tag_occasion        (next_occasion),
        .tag_set             (next_set),
        .tag_offset          (next_offset),
        .tag_rep_first       (next_rep_first),
        .tag_rep_last        (next_rep_last),
        .tag_tone_last       (next_tone_last),
        .tag_entry           (next_entry),
        .rel_valid           (rel_valid),
        .rel_tagged          (rel_tagged),
        .rel_lanes           (rel_lanes),
        .rel_tone            (rel_tone),
        .rel_kind            (rel_kind),
        .rel_occasion        (rel_occasion),
        .rel_set             (rel_set),
        .rel_offset          (rel_offset),
        .rel_rep_first       (rel_rep_first),
        .rel_rep_last        (rel_rep_last),
        .rel_tone_last       (rel_tone_last),
        .rel_entry           (rel_entry),
        .lane_cmd_flush      (lane_cmd_flush),
        .rel_read            (rel_read),
        .rel_unread          (rel_unread),
        .symbol_active       (symbol_active),
        .symbol_start        (symbol_start),
        .symbol_end          (symbol_end),
        .next_tone           (next_tone),
        .release_set         (release_set),
        .flush_active        (flush_active),
        .strobe_error        (strobe_error),
        .flush_seen          (flush_seen)
    );

    // one column above each lane
    for (genvar lane = 0; lane < 8; lane++) begin : g_column
        bfe_column #(
            .LANE (lane)
        ) u_column (
            .core_clk             (core_clk_root),
            .axi_clk              (axi_clk),
            .core_reset           (core_reset),
            .rel_valid            (rel_valid),
            .rel_tagged           (rel_tagged),
            .rel_lane             (rel_lanes[lane]),
            .rel_set              (rel_set),
            .lane_cmd_flush       (lane_cmd_flush[lane]),
            .wgt_wr_valid         (wgt_wr_valid),
            .wgt_wr_lane          (wgt_wr_lane),
            .wgt_wr_word          (wgt_wr_word),
            .wgt_wr_high          (wgt_wr_high),
            .wgt_wr_data          (wgt_wr_data),
            .wgt_wr_strb          (wgt_wr_strb),
            .cmd_read             (cmd_read[lane]),
            .cmd_tagged           (cmd_tagged[lane]),
            .cmd_flush            (cmd_flush[lane]),
            .weight_data          (weight_data[lane]),
            .status_up            (status_up[lane]),
            .status_locked        (status_locked[lane]),
            .status_words         (status_words[lane]),
            .status_sos           (status_sos[lane]),
            .status_flushing      (status_flushing[lane]),
            .status_overflow      (status_overflow[lane]),
            .status_underflow     (status_underflow[lane]),
            .psum_data            (psum_data[lane]),
            .col_status_up        (col_status_up[lane]),
            .col_status_locked    (col_status_locked[lane]),
            .col_status_words     (col_status_words[5*lane +: 5]),
            .col_status_sos       (col_status_sos[lane]),
            .col_status_flushing  (col_status_flushing[lane]),
            .col_status_overflow  (col_status_overflow[lane]),
            .col_status_underflow (col_status_underflow[lane]),
            .col_psum             (col_psum[lane])
        );
    end

    // lane partitions
    bfe_lane u_lane0 (
        .core_clk         (core_clk_root),
        .rx_clk           (rx_clk0),
        .scan_clk         (scan_clk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0]),
        .core_reset       (lane_core_reset[0]),
        .rx_rst_n         (rx_rst_n0),
        .rx_data          (rx_data0),
        .cmd_read         (cmd_read[0]),
        .cmd_tagged       (cmd_tagged[0]),
        .cmd_flush        (cmd_flush[0]),
        .weight_data      (weight_data[0]),
        .status_up        (status_up[0]),
        .status_locked    (status_locked[0]),
        .status_words     (status_words[0]),
        .status_sos       (status_sos[0]),
        .status_flushing  (status_flushing[0]),
        .status_overflow  (status_overflow[0]),
        .status_underflow (status_underflow[0]),
        .psum_data        (psum_data[0]),
        .psum_valid       (psum_valid[0])
    );

    bfe_lane u_lane1 (
        .core_clk         (core_clk_root),
        .rx_clk           (rx_clk1),
        .scan_clk         (scan_clk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4]),
        .core_reset       (lane_core_reset[1]),
        .rx_rst_n         (rx_rst_n1),
        .rx_data          (rx_data1),
        .cmd_read         (cmd_read[1]),
        .cmd_tagged       (cmd_tagged[1]),
        .cmd_flush        (cmd_flush[1]),
        .weight_data      (weight_data[1]),
        .status_up        (status_up[1]),
        .status_locked    (status_locked[1]),
        .status_words     (status_words[1]),
        .status_sos       (status_sos[1]),
        .status_flushing  (status_flushing[1]),
        .status_overflow  (status_overflow[1]),
        .status_underflow (status_underflow[1]),
        .psum_data        (psum_data[1]),
        .psum_valid       (psum_valid[1])
    );

    bfe_lane u_lane2 (
        .core_clk         (core_clk_root),
        .rx_clk           (rx_clk2),
        .scan_clk         (scan_clk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8]),
        .core_reset       (lane_core_reset[2]),
        .rx_rst_n         (rx_rst_n2),
        .rx_data          (rx_data2),
        .cmd_read         (cmd_read[2]),
        .cmd_tagged       (cmd_tagged[2]),
        .cmd_flush        (cmd_flush[2]),
        .weight_data      (weight_data[2]),
        .status_up        (status_up[2]),
        .status_locked    (status_locked[2]),
        .status_words     (status_words[2]),
        .status_sos       (status_sos[2]),
        .status_flushing  (status_flushing[2]),
        .status_overflow  (status_overflow[2]),
        .status_underflow (status_underflow[2]),
        .psum_data        (psum_data[2]),
        .psum_valid       (psum_valid[2])
    );

    bfe_lane u_lane3 (
        .core_clk         (core_clk_root),
        .rx_clk           (rx_clk3),
        .scan_clk         (scan_clk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12]),
        .core_reset       (lane_core_reset[3]),
        .rx_rst_n         (rx_rst_n3),
        .rx_data          (rx_data3),
        .cmd_read         (cmd_read[3]),
        .cmd_tagged       (cmd_tagged[3]),
        .cmd_flush        (cmd_flush[3]),
        .weight_data      (weight_data[3]),
        .status_up        (status_up[3]),
        .status_locked    (status_locked[3]),
        .status_words     (status_words[3]),
        .status_sos       (status_sos[3]),
        .status_flushing  (status_flushing[3]),
        .status_overflow  (status_overflow[3]),
        .status_underflow (status_underflow[3]),
        .psum_data        (psum_data[3]),
        .psum_valid       (psum_valid[3])
    );

    bfe_lane u_lane4 (
        .core_clk         (core_clk_root),
        .rx_clk           (rx_clk4),
        .scan_clk         (scan_clk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[19:16]),
        .scan_out         (scan_out[19:16]),
        .core_reset       (lane_core_reset[4]),
        .rx_rst_n         (rx_rst_n4),
        .rx_data          (rx_data4),
        .cmd_read         (cmd_read[4]),
        .cmd_tagged       (cmd_tagged[4]),
        .cmd_flush        (cmd_flush[4]),
        .weight_data      (weight_data[4]),
        .status_up        (status_up[4]),
        .status_locked    (status_locked[4]),
        .status_words     (status_words[4]),
        .status_sos       (status_sos[4]),
        .status_flushing  (status_flushing[4]),
        .status_overflow  (status_overflow[4]),
        .status_underflow (status_underflow[4]),
        .psum_data        (psum_data[4]),
        .psum_valid       (psum_valid[4])
    );

    bfe_lane u_lane5 (
        .core_clk         (core_clk_root),
        .rx_clk           (rx_clk5),
        .scan_clk         (scan_clk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[23:20]),
        .scan_out         (scan_out[23:20]),
        .core_reset       (lane_core_reset[5]),
        .rx_rst_n         (rx_rst_n5),
        .rx_data          (rx_data5),
        .cmd_read         (cmd_read[5]),
        .cmd_tagged       (cmd_tagged[5]),
        .cmd_flush        (cmd_flush[5]),
        .weight_data      (weight_data[5]),
        .status_up        (status_up[5]),
        .status_locked    (status_locked[5]),
        .status_words     (status_words[5]),
        .status_sos       (status_sos[5]),
        .status_flushing  (status_flushing[5]),
        .status_overflow  (status_overflow[5]),
        .status_underflow (status_underflow[5]),
        .psum_data        (psum_data[5]),
        .psum_valid       (psum_valid[5])
    );

    bfe_lane u_lane6 (
        .core_clk         (core_clk_root),
        .rx_clk           (rx_clk6),
        .scan_clk         (scan_clk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[27:24]),
        .scan_out         (scan_out[27:24]),
        .core_reset       (lane_core_reset[6]),
        .rx_rst_n         (rx_rst_n6),
        .rx_data          (rx_data6),
        .cmd_read         (cmd_read[6]),
        .cmd_tagged       (cmd_tagged[6]),
        .cmd_flush        (cmd_flush[6]),
        .weight_data      (weight_data[6]),
        .status_up        (status_up[6]),
        .status_locked    (status_locked[6]),
        .status_words     (status_words[6]),
        .status_sos       (status_sos[6]),
        .status_flushing  (status_flushing[6]),
        .status_overflow  (status_overflow[6]),
        .status_underflow (status_underflow[6]),
        .psum_data        (psum_data[6]),
        .psum_valid       (psum_valid[6])
    );

    bfe_lane u_lane7 (
        .core_clk         (core_clk_root),
        .rx_clk           (rx_clk7),
        .scan_clk         (scan_clk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[31:28]),
        .scan_out         (scan_out[31:28]),
        .core_reset       (lane_core_reset[7]),
        .rx_rst_n         (rx_rst_n7),
        .rx_data          (rx_data7),
        .cmd_read         (cmd_read[7]),
        .cmd_tagged       (cmd_tagged[7]),
        .cmd_flush        (cmd_flush[7]),
        .weight_data      (weight_data[7]),
        .status_up        (status_up[7]),
        .status_locked    (status_locked[7]),
        .status_words     (status_words[7]),
        .status_sos       (status_sos[7]),
        .status_flushing  (status_flushing[7]),
        .status_overflow  (status_overflow[7]),
        .status_underflow (status_underflow[7]),
        .psum_data        (psum_data[7]),
        .psum_valid       (psum_valid[7])
    );

    // three-level tree across the lanes
    bfe_adder_tree u_adder_tree (
        .clk       (core_clk_root),
        .lane_psum (col_psum),
        .sum_i     (root_i),
        .sum_q     (root_q)
    );

    // tone tags alongside the beams
    bfe_dp_tag_delay u_tag_delay (
        .clk            (core_clk_root),
        .reset          (core_reset),
        .rel_valid      (rel_valid),
        .rel_tagged     (rel_tagged),
        .rel_tone       (rel_tone),
        .rel_kind       (rel_kind),
        .rel_occasion   (rel_occasion),
        .rel_offset     (rel_offset),
        .rel_rep_first  (rel_rep_first),
        .rel_rep_last   (rel_rep_last),
        .rel_tone_last  (rel_tone_last),
        .rel_unread     (rel_unread),
        .srs_tone_last  (srs_tone_last),
        .beam_read      (beam_read),
        .beam_ready     (beam_ready),
        .beam_write     (beam_write),
        .combine_start  (combine_start),
        .tag_offset     (tag_offset),
        .tag_read_old   (tag_read_old),
        .tag_write_back (tag_write_back),
        .format_start   (format_start),
        .tag_tone       (tag_tone),
        .tag_occasion   (tag_occasion),
        .tag_kind       (tag_kind),
        .tag_tone_last  (tag_tone_last),
        .tag_send       (tag_send)
    );

    // PRACH repetition combiner, one SRAM per beam
    bfe_combiner u_combiner (
        .clk            (core_clk_root),
        .reset          (core_reset),
        .beam_read      (beam_read),
        .beam_ready     (beam_ready),
        .beam_write     (beam_write),
        .combine_start  (combine_start),
        .tag_offset     (tag_offset),
        .tag_read_old   (tag_read_old),
        .tag_write_back (tag_write_back),
        .root_sum       ({root_q, root_i}),
        .beam_total     (beam_total)
    );

    // beam stream
    bfe_formatter u_formatter (
        .clk           (core_clk_root),
        .reset         (core_reset),
        .format_start  (format_start),
        .tag_tone      (tag_tone),
        .tag_occasion  (tag_occasion),
        .tag_kind      (tag_kind),
        .tag_tone_last (tag_tone_last),
        .tag_send      (tag_send),
        .beam_total    (beam_total),
        .beam_tdata    (beam_tdata),
        .beam_tuser    (beam_tuser),
        .beam_tvalid   (beam_tvalid),
        .beam_tlast    (beam_tlast)
    );

endmodule
