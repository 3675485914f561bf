// AXI4-Lite slave
module bfe_axil_slave (
    input  logic         axi_clk,
    input  logic         axi_reset,
    input  logic         core_reset_for_axi,

    // AXI4-Lite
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

    // core registers, core_clk
    input  logic         commit_pending,
    input  logic [7:0]   read_lane_enable,
    input  logic [19:0]  read_status,
    input  logic [23:0]  read_lane_errors,
    input  logic [4:0]   read_block_errors,
    input  logic [12:0]  read_prach_status,
    input  logic [12:0]  read_prach_last,

    // shadow map
    output logic [511:0] map_shadow,

    // register writes to the core domain
    output logic [3:0]   reg_write,
    output logic [31:0]  reg_write_data,
    output logic [3:0]   reg_write_strb,
    output logic         shadow_write_error,

    // weight writes to the datapath
    output logic         wgt_wr_valid,
    output logic [2:0]   wgt_wr_lane,
    output logic [6:0]   wgt_wr_word,
    output logic         wgt_wr_high,
    output logic [31:0]  wgt_wr_data,
    output logic [3:0]   wgt_wr_strb
);

    localparam logic [1:0]  RESP_OKAY   = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;
    localparam logic [31:0] ID_VALUE    = 32'h4246_4531;

    // register word indices below 0x0020
    localparam logic [2:0] INDEX_ID           = 3'd0;
    localparam logic [2:0] INDEX_CONTROL      = 3'd1;
    localparam logic [2:0] INDEX_LANE_ENABLE  = 3'd2;
    localparam logic [2:0] INDEX_STATUS       = 3'd3;
    localparam logic [2:0] INDEX_LANE_ERRORS  = 3'd4;
    localparam logic [2:0] INDEX_BLOCK_ERRORS = 3'd5;
    localparam logic [2:0] INDEX_PRACH_STATUS = 3'd6;
    localparam logic [2:0] INDEX_PRACH_LAST   = 3'd7;

    // write channel state
    logic        aw_full_q;
    logic [13:0] aw_addr_q;
    logic        w_full_q;
    logic [31:0] w_data_q;
    logic [3:0]  w_strb_q;
    logic        awready_q;
    logic        wready_q;
    logic        bvalid_q;
    logic        write_done_q;
    logic [1:0]  bresp_q;

    // read channel state
    logic        arready_q;
    logic        rvalid_q;
    logic [31:0] rdata_q;
    logic [1:0]  rresp_q;

    // forwarded writes
    logic [3:0]  reg_write_q;
    logic [31:0] forward_data_q;
    logic [3:0]  forward_strb_q;
    logic        shadow_write_error_q;
    logic        wgt_wr_valid_q;
    logic [2:0]  wgt_wr_lane_q;
    logic [6:0]  wgt_wr_word_q;
    logic        wgt_wr_high_q;

    // shadow map: {VALID, KIND, TONE_COUNT, FIRST_TONE} and
    // {REPETITIONS, OCCASION, WEIGHT_SET}
    logic [25:0] shadow_word0_q [8];
    logic [15:0] shadow_word1_q [8];
    logic        shadow_write_q;

    // write decode
    logic        aw_take;
    logic        w_take;
    logic        aw_have;
    logic        w_have;
    logic        write_exec;
    logic [13:0] write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strb;
    logic        write_is_register;
    logic        write_is_map;
    logic        write_is_weight;
    logic [2:0]  write_index;
    logic [3:0]  write_core_select;
    logic        write_read_only;
    logic        write_refused;
    logic [1:0]  write_resp;
    logic [25:0] write_mask0;
    logic [15:0] write_mask1;
    logic [25:0] write_bits0;
    logic [15:0] write_bits1;
    logic        bvalid_next;
    logic        aw_full_next;
    logic        w_full_next;

    // read decode
    logic        ar_take;
    logic        read_is_register;
    logic        read_is_map;
    logic [2:0]  read_index;
    logic [2:0]  read_entry;
    logic        read_word;
    logic [31:0] read_register_data;
    logic [31:0] read_map_data;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    logic        rvalid_next;

    // accept each half of a write once, in either order
    assign aw_take = s_axil_awvalid & s_axil_awready;
    assign w_take  = s_axil_wvalid & s_axil_wready;
    assign aw_have = aw_full_q | aw_take;
    assign w_have  = w_full_q | w_take;

    // Execute a write on the edge that completes it, so the core sees it
    // one core cycle later.
    assign write_exec = aw_have & w_have;
    assign write_addr = aw_full_q ? aw_addr_q : s_axil_awaddr;
    assign write_data = w_full_q ? w_data_q : s_axil_wdata;
    assign write_strb = w_full_q ? w_strb_q : s_axil_wstrb;

    // decode the write address
    assign write_is_register = (write_addr[13:5] == 9'd0);
    assign write_is_map      = (write_addr[13:6] == 8'h04);
    assign write_is_weight   = write_addr[13];
    assign write_index       = write_addr[4:2];

    always_comb begin
        write_core_select = 4'b0000;
        write_read_only   = 1'b0;
        if (write_is_register) begin
            case (write_index)
                INDEX_CONTROL:      write_core_select = 4'b0001;
                INDEX_LANE_ENABLE:  write_core_select = 4'b0010;
                INDEX_LANE_ERRORS:  write_core_select = 4'b0100;
                INDEX_BLOCK_ERRORS: write_core_select = 4'b1000;
                INDEX_ID:           write_read_only = 1'b1;
                INDEX_STATUS:       write_read_only = 1'b1;
                INDEX_PRACH_STATUS: write_read_only = 1'b1;
                INDEX_PRACH_LAST:   write_read_only = 1'b1;
            endcase
        end
    end

    // refuse shadow writes while a commit is pending
    assign write_refused = write_is_map & commit_pending;

    always_comb begin
        if (write_refused) begin
            write_resp = RESP_SLVERR;
        end else if (write_is_map | write_is_weight | (write_core_select != 4'b0000) | write_read_only) begin
            write_resp = RESP_OKAY;
        end else begin
            write_resp = RESP_SLVERR;
        end
    end

    // build byte masks for the two shadow words from the held write
    assign write_mask0 = {{2{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
    assign write_mask1 = {{8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
    assign write_bits0 = {w_data_q[31], w_data_q[24], w_data_q[23:0]};
    assign write_bits1 = w_data_q[15:0];

    // Respond one axi cycle after the write, when the shadow and the core
    // registers hold it.
    assign aw_full_next = aw_have & ~w_have;
    assign w_full_next  = w_have & ~aw_have;
    assign bvalid_next  = write_done_q | (s_axil_bvalid & ~s_axil_bready);

    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            aw_full_q    <= 1'b0;
            w_full_q     <= 1'b0;
            awready_q    <= 1'b0;
            wready_q     <= 1'b0;
            bvalid_q     <= 1'b0;
            write_done_q <= 1'b0;
            bresp_q      <= RESP_OKAY;
        end else begin
            aw_full_q    <= aw_full_next;
            w_full_q     <= w_full_next;
            awready_q    <= ~core_reset_for_axi & ~aw_full_next & ~write_exec & ~bvalid_next;
            wready_q     <= ~core_reset_for_axi & ~w_full_next & ~write_exec & ~bvalid_next;
            write_done_q <= write_exec;
            bvalid_q     <= bvalid_next;
            if (write_exec) begin
                bresp_q <= write_resp;
            end
        end
    end

    // hold the half that arrived first
    always_ff @(posedge axi_clk) begin
        if (aw_take) begin
            aw_addr_q <= s_axil_awaddr;
        end
        if (w_take) begin
            w_data_q <= s_axil_wdata;
            w_strb_q <= s_axil_wstrb;
        end
    end

    // Write the shadow one axi cycle after the handshake, from the held
    // address and data, to keep the port paths short. No read is accepted
    // on that edge, so a later read still sees the write.
    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            shadow_write_q <= 1'b0;
        end else begin
            shadow_write_q <= write_exec & write_is_map & ~write_refused;
        end
    end

    always_ff @(posedge axi_clk) begin
        for (int entry = 0; entry < 8; entry++) begin
            if (axi_reset) begin
                shadow_word0_q[entry] <= '0;
                shadow_word1_q[entry] <= '0;
            end else if (shadow_write_q & (aw_addr_q[5:3] == entry[2:0])) begin
                if (~aw_addr_q[2]) begin
                    shadow_word0_q[entry] <= (shadow_word0_q[entry] & ~write_mask0) | (write_bits0 & write_mask0);
                end else begin
                    shadow_word1_q[entry] <= (shadow_word1_q[entry] & ~write_mask1) | (write_bits1 & write_mask1);
                end
            end
        end
    end

    // place the shadow in register layout
    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            map_shadow[64*entry +: 32]      = {shadow_word0_q[entry][25], 6'd0, shadow_word0_q[entry][24:0]};
            map_shadow[64*entry + 32 +: 32] = {16'd0, shadow_word1_q[entry]};
        end
    end

    // forward register and weight writes
    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            reg_write_q          <= 4'b0000;
            shadow_write_error_q <= 1'b0;
            wgt_wr_valid_q       <= 1'b0;
        end else begin
            reg_write_q          <= write_exec ? write_core_select : 4'b0000;
            shadow_write_error_q <= write_exec & write_refused;
            wgt_wr_valid_q       <= write_exec & write_is_weight;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (write_exec) begin
            forward_data_q <= write_data;
            forward_strb_q <= write_strb;
            wgt_wr_lane_q  <= write_addr[12:10];
            wgt_wr_word_q  <= write_addr[9:3];
            wgt_wr_high_q  <= write_addr[2];
        end
    end

    assign reg_write          = reg_write_q;
    assign reg_write_data     = forward_data_q;
    assign reg_write_strb     = forward_strb_q;
    assign shadow_write_error = shadow_write_error_q;
    assign wgt_wr_valid       = wgt_wr_valid_q;
    assign wgt_wr_lane        = wgt_wr_lane_q;
    assign wgt_wr_word        = wgt_wr_word_q;
    assign wgt_wr_high        = wgt_wr_high_q;
    assign wgt_wr_data        = forward_data_q;
    assign wgt_wr_strb        = forward_strb_q;

    // Capture read data on the address handshake, before a write accepted
    // on the same edge can change it, which orders the read first.
    assign ar_take          = s_axil_arvalid & s_axil_arready;
    assign read_is_register = (s_axil_araddr[13:5] == 9'd0);
    assign read_is_map      = (s_axil_araddr[13:6] == 8'h04);
    assign read_index       = s_axil_araddr[4:2];
    assign read_entry       = s_axil_araddr[5:3];
    assign read_word        = s_axil_araddr[2];

    // select a register
    always_comb begin
        case (read_index)
            INDEX_ID:           read_register_data = ID_VALUE;
            INDEX_CONTROL:      read_register_data = {31'd0, commit_pending};
            INDEX_LANE_ENABLE:  read_register_data = {24'd0, read_lane_enable};
            INDEX_STATUS:       read_register_data = {12'd0, read_status};
            INDEX_LANE_ERRORS:  read_register_data = {8'd0, read_lane_errors};
            INDEX_BLOCK_ERRORS: read_register_data = {27'd0, read_block_errors};
            INDEX_PRACH_STATUS: read_register_data = {19'd0, read_prach_status};
            INDEX_PRACH_LAST:   read_register_data = {19'd0, read_prach_last};
        endcase
    end

    // select a shadow word
    assign read_map_data = map_shadow[{read_entry, read_word, 5'd0} +: 32];

    always_comb begin
        if (read_is_register) begin
            read_data = read_register_data;
            read_resp = RESP_OKAY;
        end else if (read_is_map) begin
            read_data = read_map_data;
            read_resp = RESP_OKAY;
        end else begin
            read_data = 32'd0;
            read_resp = RESP_SLVERR;
        end
    end

    // track the read channel
    assign rvalid_next = ar_take | (s_axil_rvalid & ~s_axil_rready);

    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            arready_q <= 1'b0;
            rvalid_q  <= 1'b0;
            rdata_q   <= 32'd0;
            rresp_q   <= RESP_OKAY;
        end else begin
            arready_q <= ~core_reset_for_axi & ~rvalid_next & ~(write_exec & write_is_map);
            rvalid_q  <= rvalid_next;
            if (ar_take) begin
                rdata_q <= read_data;
                rresp_q <= read_resp;
            end
        end
    end

    // Mask the handshake outputs with the AXI reset itself, so none is high
    // in the first cycle of the reset, before the flops have cleared.
    assign s_axil_awready = awready_q & ~axi_reset;
    assign s_axil_wready  = wready_q & ~axi_reset;
    assign s_axil_arready = arready_q & ~axi_reset;
    assign s_axil_bvalid  = bvalid_q & ~axi_reset;
    assign s_axil_rvalid  = rvalid_q & ~axi_reset;
    assign s_axil_bresp   = bresp_q;
    assign s_axil_rdata   = rdata_q;
    assign s_axil_rresp   = rresp_q;

endmodule
