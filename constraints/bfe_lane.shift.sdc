# Lane constraints, scan shift mode

# Clocks
# In shift, scan_clk drives every tree. The top's clock mux puts it on the
# core_clk pin, and the lane's own mux passes the scan_clk pin to the rx tree.
set scan_period 10000.0
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# test_mode high makes the rx clock mux pass scan_clk.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high through the whole shift, which selects the scan inputs and
# keeps every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# rx_clk is deselected at the rx clock mux in shift and held low, so that it
# reaches no timing check.
set_case_analysis 0 [get_ports rx_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, scan_clk
# Each side of the boundary gets 40% of the period, counted from the mean
# clock arrival at the registers.
source /opt/signoff/sdc.tcl
set scan_budget [expr {0.4 * $scan_period}]
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {scan_clk core_clk rx_clk test_mode scan_en rx_rst_n}} {
        lappend inputs $port
    }
}
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $scan_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $scan_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Asynchronous rx reset
# rx_rst_n has no clock of its own. It is launched on scan_clk only to give its
# path into the rx reset synchronizer a start, which the bound below times.
set_input_delay -clock scan_clk 0 [get_ports rx_rst_n]
# rx_rst_n enters the rx reset synchronizer with no clock, so it gets the
# synchronizer bound and no hold check.
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n]
# The reset synchronizer resolves a late edge, so there is no hold check.
set_false_path -hold -from [get_ports rx_rst_n]
