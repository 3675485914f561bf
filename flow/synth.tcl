# Synthesis for ASAP7
yosys -import

set top $::env(DESIGN_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(REPORTS_DIR)
puts "synth: $top from [llength $::env(RTL_FILES)] RTL files"

# Read cells and SRAMs as black boxes
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

# Read the RTL with its hierarchy
# Every cell is mapped inside its own module and the netlist is flattened only
# at the end, so that each cell name starts with its instance path, by which
# the placement reports, the floorplan check and the SDC find each unit.
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep one reset flop chain per lane
# The chains are equal, and merging them would leave one flop driving every
# lane's core reset across the whole band.
yosys proc
setattr -set keep 1 c:*g_lane_reset*

# Map to generic gates
# The kit's adder map and the generic ABC pass are left out, because ABC maps
# the adders faster on its own.
puts "synth: generic mapping"
set extra_maps {}
foreach map $::env(SYNTH_ADDER_MAP) {
    lappend extra_maps -extra-map $map
}
synth -top $top -noabc {*}$extra_maps
opt -purge

# Name flip-flops after their outputs
yosys rename -wire -suffix _reg t:*DFF*

# Map flip-flops
# Every flip-flop goes to a DFFHQN cell on the first flavour, which has the
# scan twin SDFH that the scan insertion swaps in.
puts "synth: flip-flop mapping"
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# Map logic with every flavour
set period $::env(CLOCK_PERIOD_PS)
set constraints $::env(BUILD_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
set liberty {}
foreach lib $::env(SS_LIBS) {
    lappend liberty -liberty $lib
}
puts "synth: logic mapping for $period ps"
abc {*}$liberty {*}$dont_use -constr $constraints -D $period

# Flatten, keeping each cell's instance path
yosys rename -enumerate -pattern g% c:\$*
flatten
opt_clean -purge

# Tie constants and split buses
setundef -undriven -zero
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
splitnets
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge
check -assert -mapped

# Report cells and the SLVT share
set stat_libs {}
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    lappend stat_libs -liberty $lib
}
tee -o $reports/1_synth_stat.txt stat {*}$stat_libs
set cells [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set slvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set flops [llength [tee -q -s result.string select -list t:DFF*]]
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set file [open $reports/1_synth_summary.txt w]
puts $file [format "cells %d" $cells]
puts $file [format "flip_flops %d" $flops]
puts $file [format "slvt_cells %d" $slvt]
puts $file [format "slvt_share_pct %.1f" $share]
close $file
puts [format "synth: %d cells, %d flip-flops, SLVT %.1f%%" $cells $flops $share]

# Drop the partition's parameter from its black-box instances
# OpenROAD's Verilog reader rejects the sized constant that Yosys writes.
foreach module $::env(SYNTH_BLACKBOXES) {
    setparam -unset MAC_UNITS t:$module
}

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $netlist
puts "synth: wrote $netlist"
