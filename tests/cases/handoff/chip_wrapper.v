// Chip wrapper around the block
module chip_wrapper (
    core_clk,
    rx_clk0,
    strobe_in,
    awvalid_in,
    rx_bit_in,
    beam_valid_out,
    phase_out,
    awready_out
);
    input core_clk;
    input rx_clk0;
    input strobe_in;
    input awvalid_in;
    input rx_bit_in;
    output beam_valid_out;
    output phase_out;
    output awready_out;

    wire strobe;
    wire awvalid;
    wire [65:0] rx_word;
    wire beam_valid;
    wire phase;
    wire awready;

    // launch into the block
    DFFHQNx1_ASAP7_75t_R strobe_reg (.CLK(core_clk), .D(strobe_in), .QN(strobe));
    DFFHQNx1_ASAP7_75t_R awvalid_reg (.CLK(core_clk), .D(awvalid_in), .QN(awvalid));
    DFFHQNx1_ASAP7_75t_R rx_word_reg (.CLK(rx_clk0), .D(rx_bit_in), .QN(rx_word[0]));

    // capture from the block
    DFFHQNx1_ASAP7_75t_R beam_valid_reg (.CLK(core_clk), .D(beam_valid), .QN(beam_valid_out));
    DFFHQNx1_ASAP7_75t_R phase_reg (.CLK(core_clk), .D(phase), .QN(phase_out));
    DFFHQNx1_ASAP7_75t_R awready_reg (.CLK(core_clk), .D(awready), .QN(awready_out));

    tourmaline_bfe u_bfe (
        .core_clk(core_clk),
        .rx_clk0(rx_clk0),
        .symbol_strobe(strobe),
        .s_axil_awvalid(awvalid),
        .rx_data0(rx_word),
        .beam_tvalid(beam_valid),
        .axi_phase(phase),
        .s_axil_awready(awready)
    );
endmodule
