include = "signoff/bfe_lane.limits.toml"
design = "designs/bfe_lane.json"
patience = 2

[files]
synth = "build/bfe_lane/1_synth.v"
odb = "build/bfe_lane/6_final.odb"
gds = "build/bfe_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the lane alone, for port behaviour that the top's bench cannot see
[[extra_bench]]
top = "bfe_lane_tb"
files = ["model/bfe_model_pkg.sv", "tb/bfe_tb_pkg.sv", "tb/bfe_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design"

# port budgets of the partition, split with the top's boundary registers
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.5, 2.35]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3555]
output_ns = [0.0, 0.3555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clock-domain crossings of the elastic buffer, between rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.u_write.write_gray_q[*]_reg", "u_frontend.u_read.read_gray_q[*]_reg", "u_frontend.u_align.locked_q_reg", "u_frontend.u_write.discarding_q_reg", "u_frontend.u_write.rx_ready_q_reg", "u_frontend.u_read.up_q_reg", "u_frontend.u_read.core_reset_q_reg"]
reason = "Gray-coded write and read pointers, and single-bit levels (block lock, discarding, ready on both sides, core reset held for the rx side), each into a two-flop bfe_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_frontend.u_store.entry_word[*]_reg"]
to = ["u_frontend.u_read.read_data_q[*]_reg", "u_frontend.u_read.sos_q_reg"]
reason = "buffer words written on rx_clk and read on core_clk only once the synchronized write pointer shows them written, so each word is stable for at least two core cycles before it is read"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_frontend.u_rx_reset_sync.stage1_q_reg"]
reason = "the asynchronous rx reset enters only the rx reset synchronizer"
