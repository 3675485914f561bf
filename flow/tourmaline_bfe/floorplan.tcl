# Top floorplan

set build $::env(BUILD_DIR)
set reports $::env(REPORTS_DIR)
set design_top tourmaline_bfe
set design_input $build/1_synth.v
source [file join [file dirname [info script]] .. common.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Split tie cells so that each load has its own
# There is no core yet, so repair_tie_fanout puts every new tie at the die
# origin, off the rails. They are left unplaced for the placer instead.
foreach tie [list $::env(TIEHI_CELL) $::env(TIELO_CELL)] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$pin
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        $inst setPlacementStatus NONE
    }
}

# Swap in the scan flip-flops
# Both steps come before the band is sized, so that it counts the scan cells.
# The tie split must come first, or every scan input would get a tie of its
# own.
source [file join [file dirname [info script]] .. scan_replace.tcl]

# Find the lanes and SRAMs by master
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Each copy carries exactly one index, from 0 to 7, in its hierarchical name
# (the lane for a weight SRAM, the beam for an accumulation SRAM).
proc index_of {inst} {
    set name [$inst getName]
    set indices [lsort -unique -integer [regexp -all -inline -- {[0-9]+} $name]]
    if {[llength $indices] != 1 || [lindex $indices 0] > 7} {
        error "floorplan: cannot tell the column of [$inst getName]"
    }
    return [lindex $indices 0]
}

proc by_index {master_name} {
    set table {}
    foreach inst [instances_of $master_name] {
        set index [index_of $inst]
        if {[dict exists $table $index]} {
            error "floorplan: two $master_name instances in column $index"
        }
        dict set table $index $inst
    }
    if {[dict size $table] != 8} {
        error "floorplan: found [dict size $table] $master_name instances, expected 8"
    }
    return $table
}

set lanes [by_index bfe_lane]
set weight_srams [by_index fakeregfile_128x64]
set accum_srams [by_index fakeram_256x64]
puts "floorplan: found 8 lanes, 8 weight SRAMs and 8 accumulation SRAMs"

# Grids
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
# Lane origins sit on the site grid and on the M1, M3 and M5 track grids, so
# that the lane's pins line up with the top's tracks.
set lane_grid 0.432
set m4_pitch 0.048
set sram_halo 1.08

# Size the core from the lane outline and the plan's die width
set lane_master [[lindex [dict values $lanes] 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set channel 5.0
set die_width 410.0
set margin [expr {4 * $row_height}]

set core_x0 [snap $margin $site_width]
set core_y0 $core_x0
set core_x1 [expr {$core_x0 + [snap_down [expr {$die_width - 2 * $margin}] $site_width]}]

# Keep a strip of rows under the lanes for the south port buffers
# Every switching port needs a buffer, and the lane ports would otherwise
# find rows only in the band, 140 um away. Two rows are left free between
# the strip and the lanes for the wires into the lanes' south pins.
set strip_rows 4
set strip_top [expr {$core_y0 + $strip_rows * $row_height}]
set lane_y [expr {$strip_top + 2 * $row_height}]
set lane_rows [expr {int(ceil($lane_height / $row_height - 1e-9))}]
set band_y0 [expr {$lane_y + $lane_rows * $row_height}]

# Size the band for the utilization target
# The band holds the top's cells and the SRAMs at 53% of its area, measured
# from the lanes' north edge. Only every eighth row count puts the north core
# edge on the M4 track grid, as SRAMs flush with it need for their pins, so
# the count nearest the target is taken. The cells' area grows by about 16%
# from here to the placed design (scan_en tree, port buffers, timing repair:
# 2,434 to 2,839 um2 in the run that first had scan), so the band is sized
# for the placed area. No count may take the die over the specification's
# die area, which then wins over the utilization target.
set utilization 0.53
set die_area_limit 79262.0
set placement_growth 1.16
set band_load 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] && [$master getName] ne "bfe_lane"} {
        set band_load [expr {$band_load + $area}]
    } elseif {![$master isBlock]} {
        set band_load [expr {$band_load + $placement_growth * $area}]
    }
    if {[$master isBlock] && [$master getName] ne "bfe_lane"} {
        set sram_height [expr {max($sram_height, [microns [$master getHeight]])}]
    }
}
set core_width [expr {$core_x1 - $core_x0}]
set lane_top [expr {$lane_y + $lane_height}]
set band_rows ""
set best ""
set minimum [expr {int(ceil(($sram_height + $sram_halo) / $row_height))}]
for {set rows $minimum} {$rows < $minimum + 200} {incr rows} {
    set top [expr {$band_y0 + $rows * $row_height}]
    if {abs($top - [snap $top $m4_pitch]) > 1e-6} continue
    if {$die_width * ($top + $margin) > $die_area_limit} break
    set fill [expr {$band_load / ($core_width * ($top - $lane_top))}]
    if {$best eq "" || abs($fill - $utilization) < $best} {
        set best [expr {abs($fill - $utilization)}]
        set band_rows $rows
    }
}
if {$band_rows eq ""} {
    error "floorplan: no band height fits the die area limit of $die_area_limit um2"
}
puts [format "floorplan: %.0f um2 of cells and SRAMs for the band, %d rows" $band_load $band_rows]
set core_y1 [expr {$band_y0 + $band_rows * $row_height}]
set die_height [expr {$core_y1 + $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set band_height [expr {$core_y1 - $lane_y - $lane_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, band %.3f um" \
    $die_width $die_height $core_width [expr {$core_y1 - $core_y0}] $band_height]

# Place the lanes in a row just above the port buffer strip
set lane_pitch [snap [expr {$lane_width + $channel}] $lane_grid]
set channel [expr {$lane_pitch - $lane_width}]
set row_width [expr {8 * $lane_pitch - $channel}]
set row_x0 [snap [expr {$core_x0 + ($core_width - $row_width) / 2}] $lane_grid]
if {$row_x0 < $core_x0 || $row_x0 + $row_width > $core_x1} {
    error "floorplan: the lane row ($row_width um) does not fit the core ($core_width um)"
}
for {set lane 0} {$lane < 8} {incr lane} {
    set x($lane) [expr {$row_x0 + $lane * $lane_pitch}]
    place_macro -macro_name [[dict get $lanes $lane] getName] \
        -location [list $x($lane) $lane_y] -orientation R0 -exact
}
puts [format "floorplan: lanes %.3f x %.3f um at a pitch of %.3f um, channels %.3f um" \
    $lane_width $lane_height $lane_pitch $channel]

# Find the pin edge of an SRAM master
proc pins_on_west {master} {
    set total 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    return [expr {$total / $count < [$master getWidth] / 2.0}]
}

# Place the SRAMs in the band, flush with the north core edge
# Each column has the lane's weight SRAM at its west side and the beam's
# accumulation SRAM at its east side, pins facing the logic channel between
# them. The SRAMs of neighbouring columns stand back to back over the lane
# channel with a gap that the row halo closes.
set back_gap 1.08
foreach {table side} [list $weight_srams west $accum_srams east] {
    set master [[lindex [dict values $table] 0] getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set west_pins [pins_on_west $master]
    # Pins must face east on the west SRAM and west on the east SRAM.
    if {($side eq "west") == $west_pins} {
        set orientation MY
    } else {
        set orientation R0
    }
    set y [expr {$core_y1 - $height}]
    dict for {lane inst} $table {
        if {$side eq "west"} {
            set sram_x [expr {$x($lane) - $channel / 2 + $back_gap / 2}]
            set sram_x [expr {$core_x0 + [snap [expr {$sram_x - $core_x0}] $site_width]}]
        } else {
            set sram_x [expr {$x($lane) + $lane_width + $channel / 2 - $back_gap / 2 - $width}]
            set sram_x [expr {$core_x0 + [snap_down [expr {$sram_x - $core_x0}] $site_width]}]
        }
        place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation $orientation -exact
    }
}

# Keep the partition row free of cells
# Rows are removed between the port buffer strip and the band's halo over the
# lanes, and hard blockages cover the channels and the strips beside the end
# lanes, so that no cell lands between partitions.
foreach row [$block getRows] {
    set row_y [microns [[$row getBBox] yMin]]
    if {$row_y >= $strip_top - 1e-6 && $row_y < $lane_top + $sram_halo - 1e-6} {
        odb::dbRow_destroy $row
    }
}
set keepouts [list [list $core_x0 $x(0)]]
for {set lane 0} {$lane < 7} {incr lane} {
    lappend keepouts [list [expr {$x($lane) + $lane_width}] $x([expr {$lane + 1}])]
}
lappend keepouts [list [expr {$x(7) + $lane_width}] $core_x1]
foreach keepout $keepouts {
    lassign $keepout from to
    create_blockage -region [list $from $lane_y $to $lane_top]
}

# Insert taps and cut rows around the macros
# Taps stand every 25 um in each row, the kit's spacing.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $sram_halo \
    -halo_width_y $sram_halo

# Place a port on a die edge
proc put_pin {name layer x y} {
    set layer_width [microns [[$::tech findLayer $layer] getWidth]]
    set length [expr {8 * $layer_width}]
    if {[lsearch {M4 M6 M8} $layer] >= 0} {
        set size [list $length $layer_width]
    } else {
        set size [list $layer_width $length]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc bits {pattern} {
    set names {}
    foreach term [$::block getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

# Place the lane ports under their lanes
# Each south port goes straight below the lane pin that its net reaches, on
# that pin's layer.
set south {}
foreach pattern {rx_clk* rx_rst_n* rx_data*} {
    lappend south {*}[bits $pattern]
}
foreach name $south {
    set net [[$block findBTerm $name] getNet]
    set target ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bfe_lane"} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        error "floorplan: port $name reaches no lane"
    }
    set box [$target getBBox]
    set inst [$target getInst]
    set lane_box [$inst getBBox]
    if {[$box yMin] - [$lane_box yMin] > [$box yMax] - [$box yMin]} {
        error "floorplan: lane pin [$inst getName]/[[$target getMTerm] getName] is not on the lane's south edge"
    }
    set layer ""
    foreach mpin [[$target getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [[$geometry getTechLayer] getName]
        }
    }
    put_pin $name $layer [microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0
}

# Find an M5 track clear of the band's M5 straps
# The straps come in pairs every 5.4 um, 0.312 um wide from 0.24 um into the
# core, as pdn.tcl draws them. A pin in line with one could not be reached
# straight along its track.
proc clear_track {x} {
    set phase [expr {fmod($x - $::core_x0, 5.4)}]
    while {$phase > 0.2 && $phase < 0.6} {
        set x [expr {$x + 0.048}]
        set phase [expr {fmod($x - $::core_x0, 5.4)}]
    }
    return $x
}

# Place the beam stream and core_clk at the centre of the north edge
set north [concat [bits beam_tdata*] [bits beam_tuser*] [bits beam_tvalid] [bits beam_tlast]]
set half [expr {[llength $north] / 2}]
set north [concat [lrange $north 0 [expr {$half - 1}]] core_clk [lrange $north $half end]]
set north_pitch [expr {4 * 0.048}]
set centre [expr {[snap [expr {$die_width / 2 - 0.012}] 0.048] + 0.012}]
set track [clear_track [expr {$centre - $half * $north_pitch}]]
foreach name $north {
    put_pin $name M5 $track $die_height
    set track [clear_track [expr {$track + $north_pitch}]]
}

# Place the control, AXI4-Lite and scan ports on the west edge beside the band
set west [concat [bits s_axil_*] axi_phase symbol_strobe core_rst_n axi_rst_n \
    test_mode scan_en scan_clk [bits scan_in*] [bits scan_out*]]
set west_pitch [expr {4 * $m4_pitch}]
set span [expr {[llength $west] * $west_pitch}]
if {$span > $band_height} {
    error "floorplan: [llength $west] west ports need $span um, the band has $band_height um"
}
set y [expr {[snap [expr {$core_y1 - ($band_height - $span) / 2 - 0.012}] $m4_pitch] + 0.012}]
foreach name $west {
    put_pin $name M4 0 $y
    set y [expr {$y - $west_pitch}]
}

# Check that every port is placed
set unplaced {}
foreach term [$block getBTerms] {
    set placed 0
    foreach bpin [$term getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}

# Report the floorplan
set report [open $reports/floorplan.rpt w]
proc say {channel text} {
    puts $channel $text
    puts $text
}
say $report [format "die_um %.3f %.3f" $die_width $die_height]
say $report [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
say $report [format "band_um %.3f %.3f %.3f %.3f" $core_x0 $lane_top $core_x1 $core_y1]
say $report [format "channel_um %.3f" $channel]
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set box [$inst getBBox]
    if {[$master getName] eq "bfe_lane"} {
        say $report [format "macro %s %s %s %.3f %.3f" [$inst getName] [$master getName] \
            [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        say $report [format "macro %s %s %s %.3f %.3f" [$inst getName] [$master getName] \
            [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set band_area [expr {$core_width * ($core_y1 - $lane_top)}]
say $report [format "band_utilization_pct %.1f (SRAMs %.0f um2, cells %.0f um2, band %.0f um2)" \
    [expr {100 * ($sram_area + $cell_area) / $band_area}] $sram_area $cell_area $band_area]
close $report

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
