# Lane clock trees

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top bfe_lane
set design_input $build/4_place.odb
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. place_checks.tcl]
source [file join [file dirname [info script]] .. stage_reports.tcl]

# Read the constraints with ideal clocks
read_constraints $::env(SDC_FILE) $build/logs/5_cts_sdc_ideal.log

# Build the trees
# core_clk and the muxed rx_clk each get a tree, and every clock gate's
# output gets its own subtree, which the builder balances against the free
# branches.
puts "cts: building the core_clk and rx_clk trees"
set clock_buffers {}
foreach size $::env(CTS_BUFFERS) {
    lappend clock_buffers BUF${size}_ASAP7_75t_$::env(CTS_FLAVOUR)
}
set root_buffer BUF$::env(CTS_ROOT_BUFFER)_ASAP7_75t_$::env(CTS_FLAVOUR)
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets

# Buffer the scan clock to the rx clock mux
# scan_clk is no clock in the functional SDC, so the tree builder leaves its
# 140 um run from the north edge to the mux bare. In shift that run made the
# rx tree 90 ps later than the core tree at FF. A buffer beside the pin and
# one halfway to the mux cut that to about 60 ps (L7). The tree builder moves
# the mux, so this follows the tree.
set block [ord::get_db_block]
set scan_pin [[$block findBTerm scan_clk] getBBox]
set mux [[[$block findBTerm rx_clk] getNet] getITerms]
if {[llength $mux] != 1} {
    error "cts: rx_clk drives [llength $mux] pins, not just the clock mux"
}
lassign [[lindex $mux 0] getAvgXY] found mux_x mux_y
set pin_x [ord::dbu_to_microns [$scan_pin xMin]]
set pin_y [expr {[ord::dbu_to_microns [$scan_pin yMin]] - 3.0}]
set mux_x [ord::dbu_to_microns $mux_x]
set mux_y [ord::dbu_to_microns $mux_y]
set scan_buffer BUF$::env(CTS_ROOT_BUFFER)_ASAP7_75t_$::env(CTS_FLAVOUR)
set near_buffer [insert_buffer -net [get_nets scan_clk] -buffer_cell $scan_buffer \
    -location [list $pin_x $pin_y] -buffer_name scan_clk_pin_buffer -net_name scan_clk_near]
set near_net [get_nets -of_objects [get_pins [get_full_name $near_buffer]/Y]]
insert_buffer -net $near_net -buffer_cell $scan_buffer \
    -location [list [expr {($pin_x + $mux_x) / 2}] [expr {($pin_y + $mux_y) / 2}]] \
    -buffer_name scan_clk_mid_buffer -net_name scan_clk_far
puts [format "cts: scan_clk buffered from (%.1f, %.1f) to the mux at (%.1f, %.1f)" $pin_x $pin_y $mux_x $mux_y]

# Order the scan chains by leaf buffer
source [file join [file dirname [info script]] .. scan_reorder.tcl]

# Legalize the clock buffers
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the SDC measures only once the tree exists and the clocks are propagated.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $build/logs/5_cts_sdc.log
file copy -force $::env(SDC_FILE) $build/5_cts.sdc
report_stage 5_cts_before_repair $reports

# Repair setup at SS and hold at FF
# scan_en is lifted here, so that the shift paths into the scan inputs get
# their hold repaired as well. The functional SDC holds it low, which leaves
# the scan inputs untimed.
puts "cts: repair"
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100

# Let hold repair use the HB delay cells (see shift_hold.tcl)
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
set_dont_use $delay_cells
puts [format "cts: hold %.1f ps at FF with scan_en free" [slack_ps FF min]]
set_case_analysis 0 [get_ports scan_en]

# Legalize the repairs
puts "cts: detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the new cells
global_connect
check_supplies

write_db $build/5_cts.odb
puts "cts: wrote $build/5_cts.odb"

report_stage 5_cts $reports
report_clock_skew -setup -scenes SS > $reports/5_cts_skew.txt
