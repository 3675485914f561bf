# Top constraints, scan shift mode

# Times in ps, capacitances in fF

# scan_clk
# The tester holds every rx_clk port low in shift, and each lane's mux passes
# scan_clk from the lane's scan_clk pin to its rx tree. The lane views carry
# their rx-side arcs on the rx_clk pin only, as the functional mode has them,
# so scan_clk is also defined on the rx_clk ports as a stand-in that times the
# lanes' rx chains through the views. It misses the lanes' inner scan_clk
# path, which the own flat timing of the routed netlists follows.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk rx_clk*}]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# axi_clk
set axi_gate_out [get_pins -hierarchical *u_axi_gate*/GCLK]
if {[llength $axi_gate_out] != 1} {
    error "tourmaline_bfe.shift.sdc: expected one axi_clk gate output, found [llength $axi_gate_out]"
}
# test_mode holds the gate's enable high, and OpenSTA passes no edge through
# a clock gate whose enable is constant, so the gate's output is declared a
# copy of scan_clk to keep the AXI registers timed.
create_generated_clock -name axi_clk -source [get_ports scan_clk] -combinational $axi_gate_out
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode
# test_mode high selects scan_clk at every clock mux, so it drives every tree,
# and forces the axi_clk gate open.
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan flop on its scan input and opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports scan_en]
# core_clk is deselected at the root mux in shift and held low, so that it
# reaches no timing check.
set_case_analysis 0 [get_ports core_clk]

# Derates
# 5% on cells and nets, 10% on the SRAMs, which have a typical view only.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach sram {fakeregfile_128x64 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The tester drives and samples every port on scan_clk with 30% of the period
# on each side.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set resets [get_ports {core_rst_n axi_rst_n rx_rst_n*}]
set skipped {}
foreach port [get_ports {core_rst_n axi_rst_n rx_rst_n* core_clk scan_clk rx_clk* test_mode scan_en}] {
    lappend skipped [get_full_name $port]
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $skipped} {
        lappend inputs $port
    }
}
set_input_delay {*}$scan_outside -max 3000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Asynchronous resets
set_input_delay -clock scan_clk 0 $resets
# Each raw reset enters a two-flop synchronizer, so its path is bounded to
# one core period instead of timed to a clock, as in the functional mode.
set_max_delay -ignore_clock_latency 888.8 -from $resets
# The synchronizer resolves a late or early edge, so there is no hold check.
set_false_path -hold -from $resets
