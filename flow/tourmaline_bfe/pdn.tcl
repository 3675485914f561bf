# Top power grid

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set design_input $build/2_floorplan.odb
source [file join [file dirname [info script]] .. common.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the lanes and the partition row
set lanes {}
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "bfe_lane"} {
        lappend lanes $inst
    } elseif {[$master isBlock]} {
        dict set sram_masters [$master getName] 1
    }
}
if {[llength $lanes] != 8} {
    error "pdn: found [llength $lanes] lanes, expected 8"
}
set core [$block getCoreArea]
set row_top 0
foreach lane $lanes {
    set row_top [expr {max($row_top, [[$lane getBBox] yMax])}]
}

# Keep straps out of the partition row and clear of the lane pins
# The lanes carry their own M1 to M6, and the channels and end strips have no
# rows, so M5 and M6 straps are kept off them. M5 straps also stop short of
# the lanes' north and south edges, because the lanes' M5 pins must be reached
# straight along their tracks. The obstructions go again once the grid is
# built.
set row_bottom [[lindex $lanes 0] getBBox]
set row_bottom [$row_bottom yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edges [list [$core xMin] [$core xMax]]
foreach lane $lanes {
    lappend edges [[$lane getBBox] xMin] [[$lane getBBox] xMax]
}
set edges [lsort -integer $edges]
set keepouts {}
foreach {from to} $edges {
    if {$to > $from} {
        foreach layer {M5 M6} {
            lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
                $from $row_bottom $to $row_top]
        }
    }
}
set m5 [$tech findLayer M5]
lappend keepouts [odb::dbObstruction_create $block $m5 [$core xMin] \
    [expr {$row_bottom - 3 * $row_height / 2}] [$core xMax] $row_bottom]
lappend keepouts [odb::dbObstruction_create $block $m5 [$core xMin] \
    $row_top [$core xMax] [expr {$row_top + 2 * $row_height}]]

# Standard-cell grid of the band
# This is the kit's grid on M1, M2, M5 and M6. The M9 straps are the supply
# pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps over the whole core for the lanes and the bump mesh
# M7 straps cross every lane's M6 supply pins. M8 carries the current across
# between the bump columns of a rail, 70 um apart, so its straps are as wide
# as the layer allows (2 um) and little more than the 1 um spacing apart.
set m7_pitch 10.8
set m7_width 0.544
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset 2.7
set m8_pitch 6.48
set m8_width 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset 2.7

# Bump array over the whole die
# Pads of 16 um stand 35 um apart in columns that alternate between the
# rails. The deck limits M9 to 2 um, and pdngen dropped straps set 3.5 or
# 4 um apart, so each column has three straps 7 um apart under its pads.
set bump_pitch 35.0
set bump_columns 12
set pad_size 16.0
set m9_width 2.0
set m9_straps 3
set m9_strap_pitch 7.0
set die [$block getDieArea]
set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
set first_column [expr {$centre - ($bump_columns - 1) * $bump_pitch / 2}]
for {set strap 0} {$strap < $m9_straps} {incr strap} {
    set shift [expr {($strap - ($m9_straps - 1) / 2.0) * $m9_strap_pitch}]
    set m9_offset [expr {$first_column + $shift - [microns [$core xMin]]}]
    add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch [expr {2 * $bump_pitch}] \
        -spacing [expr {$bump_pitch - $m9_width}] -offset $m9_offset -starts_with POWER
}

# Connect the layers
# V6 and V7 arrays need a cut pitch of 78 nm and V8 arrays one of 114 nm to
# meet the deck's via spacing; the default arrays break it.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the lanes' M6 supply pins from the M7 straps
define_pdn_grid -name lanes -macro -cells bfe_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 supply pins from the M5 straps that cross them
define_pdn_grid -name srams -macro -cells [dict keys $sram_masters] -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Report the bumps and their feed points for the drop analysis
# Two rows stand over the band, flush with its edges, and the rows below
# continue at the bump pitch over the partition row as far as the die allows.
# Each pad lands on its column's straps over their whole length, so every
# strap under it gets feed points 2 um apart.
set core_top [microns [$core yMax]]
set band_bottom [microns $row_top]
set half_pad [expr {$pad_size / 2}]
set rows [list [expr {$core_top - $half_pad}]]
for {set bump_y [expr {$band_bottom + $half_pad}]} {$bump_y - $half_pad >= [microns [$die yMin]]} \
    {set bump_y [expr {$bump_y - $bump_pitch}]} {
    lappend rows $bump_y
}
set rows [lsort -real $rows]
set bumps {}
set points {}
foreach net_name {VDD VSS} {
    set columns {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set strap_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
            set column [expr {round(($strap_x - $first_column) / $bump_pitch)}]
            dict lappend columns $column $strap_x
        }
    }
    dict for {column straps} $columns {
        set bump_x [expr {$first_column + $column * $bump_pitch}]
        foreach bump_y $rows {
            lappend bumps [list $net_name $bump_x $bump_y]
            foreach strap_x $straps {
                for {set point [expr {-$half_pad + $m9_width / 2}]} {$point < $half_pad} {set point [expr {$point + $m9_width}]} {
                    lappend points [list $net_name $strap_x [expr {$bump_y + $point}] $bump_x $bump_y]
                }
            }
        }
    }
}
set expected [expr {$bump_columns * [llength $rows]}]
set expected_points [expr {$expected * $m9_straps * round($pad_size / $m9_width)}]
if {[llength $bumps] != $expected || [llength $points] != $expected_points} {
    error "pdn: found [llength $bumps] bumps and [llength $points] feed points, expected $expected and $expected_points"
}
set report [open $reports/bumps.rpt w]
puts $report "# bump net x y, then its feed points: net layer x y"
foreach bump [lsort -real -index 2 [lsort -real -index 1 $bumps]] {
    puts $report [format "bump %s %.3f %.3f" {*}$bump]
    foreach point $points {
        if {[lindex $point 0] eq [lindex $bump 0] && [lindex $point 3] == [lindex $bump 1] && [lindex $point 4] == [lindex $bump 2]} {
            puts $report [format "%s M9 %.3f %.3f" {*}[lrange $point 0 2]]
        }
    }
}
close $report
puts "pdn: [llength $bumps] bumps and [llength $points] feed points in $reports/bumps.rpt"

# Check each supply net
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
