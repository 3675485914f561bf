# Release 1.2: the functional ECO on release 1.1's routed top
include = "signoff/tourmaline_bfe.shared.toml"
# make eco-bench-release points the design at release 1.1's RTL with the
# ECO's bench, on which prach_loss must fail
design = "$eco_design"
patience = 4

[vars]
eco_design = "build/eco/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[frozen]
start = "build/tourmaline_bfe/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER*", "*eco12_*", "u_occasion_map.written_q*", "u_occasion_map.reached_q*",
    "u_occasion_map.end_q*", "u_occasion_map.last_*", "u_registers.read_block_errors?4?_reg"]
reason = "The ECO removes the fillers to legalize its new cells and fills the rows again; it adds the gates of the changed registers' cones (named eco12_) and the new registers of the lost-repetition count and PRACH_LAST"
