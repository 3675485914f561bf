# Lane power grid

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top bfe_lane
set design_input $build/2_floorplan.odb
source [file join [file dirname [info script]] .. common.tcl]
set block [ord::get_db_block]

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
# Rails on M1 and M2, straps on M5 and M6 with the kit's widths and pitches.
# The M6 straps are the block's supply pins, which the top reaches from M7.
puts "pdn: rails on M1 and M2, straps on M5 and M6"
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Check that no signal pin sits under an M5 strap
set clashes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            foreach bterm [$block getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach pin_box [$bpin getBoxes] {
                        if {[[$pin_box getTechLayer] getName] ne "M5"} continue
                        if {[$pin_box xMax] > [$box xMin] && [$pin_box xMin] < [$box xMax]} {
                            puts "pdn: pin [$bterm getName] lies in line with an M5 strap of [$net getName]"
                            incr clashes
                        }
                    }
                }
            }
        }
    }
}
if {$clashes} {
    error "pdn: $clashes signal pins in line with M5 straps"
}

# Report the grid
set file [open $reports/3_pdn.txt w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set counts {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict incr counts [[$box getTechLayer] getName]
        }
    }
    dict for {layer count} $counts {
        puts $file "$net_name $layer shapes $count"
    }
    puts $file "$net_name pins [llength [[$block findBTerm $net_name] getBPins]]"
}
close $file

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
