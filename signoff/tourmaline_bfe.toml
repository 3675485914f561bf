include = "signoff/tourmaline_bfe.shared.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tourmaline_bfe/1_synth.v"
odb = "build/tourmaline_bfe/6_final.odb"
gds = "build/tourmaline_bfe/6_final.gds"

