# OpenROAD set-up for ASAP7

set_thread_count $::env(THREADS)
puts "set-up: $::env(THREADS) threads, design $design_top from $design_input"

# Read Liberty for each corner
# STA-1212 flags output-pin timing groups in the kit's SIMPLE views, which the
# kit suppresses as well.
# FLOW_CORNERS can name one corner alone. With both corners in one session,
# a generated clock's source latency mixes the corners (axi_clk read 25 ps
# early at SS and 30 ps late at FF), so its crossings are timed in sessions
# of one corner.
suppress_message STA 1212
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {SS FF}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(${corner}_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# The SRAMs have a typical view only, so it stands in at every corner and
# the SDC gives them a 10% derate.
foreach lib $::env(MACRO_LIBS) {
    foreach corner $corners {
        read_liberty -corner $corner $lib
    }
}

# Read the design
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $design_input
    link_design $design_top
}

# Set wire parasitics for estimates
# Values from the kit's setRC.tcl, its correlation with extraction.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01

# The kit's clock estimate of 51 ohm/um is for thin layers. Clock trees are
# routed on M4 and M5 here, so M5 is estimated.
set_wire_rc -clock -layer M5

# Keep barred cells out of repair
# DFFHQx4 has no scan twin, and the rest is the kit's own barred set.
set_dont_use $::env(DONT_USE_CELLS)
