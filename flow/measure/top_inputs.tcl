# Top netlist and estimated parasitics before detailed routing

set design_top tourmaline_bfe
set design_input $::env(MEASURE_TOP_DB)
source [file join [file dirname [info script]] .. common.tcl]

# Write the netlist for the flat reading
write_verilog $::env(MEASURE_TOP_NETLIST)
puts "top inputs: wrote $::env(MEASURE_TOP_NETLIST)"

# Estimate the wires
# The top has no routing to extract yet, so the flow's estimate from the
# placement or from the global routes stands in until the routed top is
# measured. Both corners share one RC set.
set spef $::env(MEASURE_TOP_SPEF)
set base [file rootname $spef]
if {![string match *_SS $base]} {
    error "top inputs: $spef must end in _SS.spef"
}
switch $::env(MEASURE_TOP_WIRES) {
    placement {}
    global_routing {
        set_routing_layers -signal M2-M7 -clock M4-M7
        foreach {layers adjustment} $::env(GROUTE_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layers $adjustment
        }
    }
    default { error "top inputs: no estimate from $::env(MEASURE_TOP_WIRES)" }
}
estimate_parasitics -$::env(MEASURE_TOP_WIRES) -spef_file [string range $base 0 end-3].spef
puts "top inputs: wrote $spef from the $::env(MEASURE_TOP_WIRES) estimate"
