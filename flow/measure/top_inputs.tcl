# Top netlist and estimated parasitics from the placed database

set design_top tourmaline_bfe
set design_input $::env(MEASURE_TOP_DB)
source [file join [file dirname [info script]] .. common.tcl]

# Write the netlist for the flat reading
write_verilog $::env(MEASURE_TOP_NETLIST)
puts "top inputs: wrote $::env(MEASURE_TOP_NETLIST)"

# Estimate the wires from the placement
# The placed top has no routing to extract, so the flow's placement estimate
# stands in until the routed top is measured. Both corners share one RC set.
set spef $::env(MEASURE_TOP_SPEF)
set base [file rootname $spef]
if {![string match *_SS $base]} {
    error "top inputs: $spef must end in _SS.spef"
}
estimate_parasitics -placement -spef_file [string range $base 0 end-3].spef
puts "top inputs: wrote $spef"
