# Top constraints, functional mode

# Times in ps, capacitances in fF

# core_clk
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk
set axi_gate_out [get_pins -hierarchical *u_axi_gate*/GCLK]
if {[llength $axi_gate_out] != 1} {
    error "tourmaline_bfe.func.sdc: expected one axi_clk gate output, found [llength $axi_gate_out]"
}
# The clock gate after the core_clk root passes every second pulse, so the
# clock is generated on the gate's output with the core edges 1, 2 and 5.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} $axi_gate_out
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# rx_clk0 to rx_clk7
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rx_clk$lane -period 5120 [get_ports rx_clk$lane]
    set_clock_uncertainty -setup 150 [get_clocks rx_clk$lane]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$lane]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode
# test_mode low selects core_clk and each rx_clk at the clock muxes.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input and every clock
# gate on its functional enable.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside shift, so it clocks nothing here.
set_case_analysis 0 [get_ports scan_clk]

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
# Budgets count from the mean clock arrival at the registers, except rx_data,
# which the SerDes times against the rx_clk pin.
source /opt/signoff/sdc.tcl

# Lanes, south
for {set lane 0} {$lane < 8} {incr lane} {
    set rx_data [get_ports rx_data$lane*]
    set_input_delay -clock rx_clk$lane -max 2300 $rx_data
    set_input_delay -clock rx_clk$lane -min 500 $rx_data
}

# Symbol timing, west
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 355 [get_ports symbol_strobe]
set_input_delay {*}$core_outside -min 0 [get_ports symbol_strobe]
set_output_delay {*}$core_outside -max 489 [get_ports axi_phase]
set_output_delay {*}$core_outside -min 0 [get_ports axi_phase]

# Beam stream, north
set_output_delay {*}$core_outside -max 400 [get_ports beam_*]
set_output_delay {*}$core_outside -min 0 [get_ports beam_*]

# AXI4-Lite, west, on axi_clk
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports s_axil_* -filter {direction == input}]
set axi_outputs [get_ports s_axil_* -filter {direction == output}]
set_input_delay {*}$axi_outside -max 980 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 980 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Asynchronous resets
set core_resets [get_ports {core_rst_n axi_rst_n}]
set_input_delay -clock core_clk 0 $core_resets
for {set lane 0} {$lane < 8} {incr lane} {
    set_input_delay -clock rx_clk$lane 0 [get_ports rx_rst_n$lane]
}
set resets [get_ports {core_rst_n axi_rst_n rx_rst_n*}]
# Each raw reset enters a two-flop synchronizer in its own domain, so its
# path is bounded to one core period instead of timed to a clock.
set_max_delay -ignore_clock_latency 888.8 -from $resets
# The synchronizer resolves a late or early edge, so there is no hold check.
set_false_path -hold -from $resets

# Scan ports, west
# The chains hold still in this mode, but each port keeps the budget of its
# chain's functional clock, 40% of the period outside. Chain 4L runs on lane
# L's rx_clk, the other chains of a lane and the top's four on core_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain < 32 && $chain % 4 == 0} {
        set lane [expr {$chain / 4}]
        set rx_outside [at_mean_arrival rx_clk$lane]
        set_input_delay {*}$rx_outside -max 2048 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$rx_outside -min 0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$rx_outside -max 2048 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$rx_outside -min 0 [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$core_outside -max 355 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 355 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan inputs reach only SI pins, which scan_en held low deselects in this
# mode, so their setup paths are false here (the own flat timing check proves
# it on the routed netlists). Shift times them, and their hold checks stay.
set_false_path -setup -from [get_ports scan_in*]
