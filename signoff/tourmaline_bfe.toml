include = "signoff/tourmaline_bfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tourmaline_bfe/1_synth.v"
odb = "build/tourmaline_bfe/6_final.odb"
gds = "build/tourmaline_bfe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tourmaline_bfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tourmaline_bfe.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "bfe_lane"
lef = "build/bfe_lane/views/bfe_lane.lef"
gds = "build/bfe_lane/6_final.gds"
lib = { slow = "build/bfe_lane/views/bfe_lane_SS.lib", typical = "build/bfe_lane/views/bfe_lane_TT.lib", fast = "build/bfe_lane/views/bfe_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design"

# budgets of the ports that the specification leaves open (resets, scan)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# static drop fed from the bumps over the band (Tourmaline-BFE integration,
# Hand-off views): 12 columns at a 35 um pitch in two rows, alternating supply
[power]
mode = "func"
sources.VDD = [["M9", 12.5, 150.7], ["M9", 12.5, 184.24], ["M9", 82.5, 150.7], ["M9", 82.5, 184.24], ["M9", 152.5, 150.7], ["M9", 152.5, 184.24], ["M9", 222.5, 150.7], ["M9", 222.5, 184.24], ["M9", 292.5, 150.7], ["M9", 292.5, 184.24], ["M9", 362.5, 150.7], ["M9", 362.5, 184.24]]
sources.VSS = [["M9", 47.5, 150.7], ["M9", 47.5, 184.24], ["M9", 117.5, 150.7], ["M9", 117.5, 184.24], ["M9", 187.5, 150.7], ["M9", 187.5, 184.24], ["M9", 257.5, 150.7], ["M9", 257.5, 184.24], ["M9", 327.5, 150.7], ["M9", 327.5, 184.24], ["M9", 397.5, 150.7], ["M9", 397.5, 184.24]]

# asynchronous resets into their reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage1_q_reg"]
reason = "the asynchronous core reset enters only the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_clock_reset.u_axi_reset_sync.stage1_q_reg"]
reason = "the asynchronous AXI reset enters only its reset synchronizer on the core_clk root"

# The lanes' rx resets
# The reset scheme wants a flip-flop at the end, and here the raw reset ends at
# a partition pin, so the entry is of scheme other.
[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "each lane's asynchronous rx reset goes straight to its partition pin, where the partition's own rx reset synchronizer takes it (a reset crossing of the partition's sign-off)"

# AXI4-Lite bits that the register map never uses
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, whose low response bit is zero"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[26]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]"]
reason = "no register defines read data bits 29 to 26, and unused bits read as zero"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is ignored"
