# Lane constraints, functional mode

# Clocks
set core_period 888.8
set rx_period 5120.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# test_mode low makes the rx clock mux pass rx_clk, so scan_clk reaches no tree.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional operation, so every scan flip-flop takes its D
# input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside shift, so it clocks nothing here.
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, core_clk
# Each side of the boundary gets 40% of the period, counted from the mean
# clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_budget [expr {0.4 * $core_period}]
set core_inputs [get_ports {core_reset cmd_read cmd_tagged cmd_flush weight_data*}]
set core_outputs [get_ports {status_* psum_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Port budgets, rx_clk
# rx_data is timed against the rx_clk pin, as the SerDes launches it.
set_input_delay -clock rx_clk -max 2350 [get_ports rx_data*]
set_input_delay -clock rx_clk -min 500 [get_ports rx_data*]

# Scan ports
# The chains hold still in this mode, but each port keeps the budget of its
# chain's functional clock. Chain 0 runs on rx_clk, chains 1 to 3 on core_clk.
set_input_delay {*}$outside -max $core_budget [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max $core_budget [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set rx_budget [expr {0.4 * $rx_period}]
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max $rx_budget [get_ports {scan_in[0]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_outside -max $rx_budget [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[0]}]

# Synchronizer first stages
# Every two-stage synchronizer has its first flip-flop named stage1_q. Its
# clock decides the side of the crossing it stands on. Only the D pin takes
# the crossing, because SI and SE of the scan flip-flop carry scan paths.
set core_first_stages {}
foreach pin [all_registers -clock core_clk -data_pins] {
    if {[string match *.stage1_q*/D [get_full_name $pin]]} {
        lappend core_first_stages $pin
    }
}
set rx_first_stages {}
foreach pin [all_registers -clock rx_clk -data_pins] {
    if {[string match *.stage1_q*/D [get_full_name $pin]]} {
        lappend rx_first_stages $pin
    }
}
# Stop if the RTL names have moved, since an empty list would widen the bound
if {![llength $core_first_stages] || ![llength $rx_first_stages]} {
    error "bfe_lane.func.sdc: no synchronizer first stage found on one of the clocks"
}

# Crossings into core_clk synchronizers
# The write pointer crosses in Gray code, so each bit must arrive within 700 ps
# to keep the bus skew inside one core cycle. The single-bit handshake and
# status flags into core_clk get the same bound.
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk] -to $core_first_stages
# The synchronizer resolves a late bit, so the crossing has no hold check.
set_false_path -hold -from [get_clocks rx_clk] -to $core_first_stages

# Crossings into rx_clk synchronizers
# The read pointer crosses in Gray code like the write pointer. core_ready and
# the registered core reset get the same bound.
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_first_stages
# The synchronizer resolves a late bit, so the crossing has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to $rx_first_stages

# Buffer storage read in core_clk
# An entry is announced by the write pointer, which passes a two-stage
# synchronizer after the write, so the entry is stable when the core read
# register takes it. The path must still settle within 1.3 ns.
set storage {}
foreach cell [all_registers -clock rx_clk -cells] {
    if {[string match *.u_store.* [get_full_name $cell]]} {
        lappend storage $cell
    }
}
# Stop if the RTL names have moved
if {![llength $storage]} {
    error "bfe_lane.func.sdc: no buffer storage register found"
}
set_max_delay 1300 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
# The entry is held for many core cycles after the read, so there is no hold check.
set_false_path -hold -from $storage -to [get_clocks core_clk]

# Asynchronous rx reset
# rx_rst_n has no clock of its own. It is launched on rx_clk only to give its
# path into the rx reset synchronizer a start, which the bound below times.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
# rx_rst_n enters the rx reset synchronizer with no clock, so it gets the
# synchronizer bound and no hold check.
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n]
# The reset synchronizer resolves a late edge, so there is no hold check.
set_false_path -hold -from [get_ports rx_rst_n]
