# Top fill and final database

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set design_input $::env(FINAL_INPUT)
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]

# Fill the gaps in the rows
# Only fillers go in here. Decap cells placed after routing can break the
# spacing to the wires above them.
puts "final: filler placement"
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Connect every supply pin, the fillers' too
global_connect
check_supplies
check_macros

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "final: wrote $build/6_final.odb, $build/6_final.def and $build/6_final.v"
