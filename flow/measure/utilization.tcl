# Utilization, partition channels and SLVT share

set measure_name utilization
source [file join [file dirname [info script]] common.tcl]
set database $::env([expr {$measure_level eq "bfe_lane" ? "MEASURE_LANE_DB" : "MEASURE_TOP_DB"}])
require_inputs $database
puts "utilization: reading $database"
read_db $database
foreach extra $::env(MEASURE_EXTRA) {
    require_inputs $extra
    puts "utilization: reading $extra"
    source $extra
}
set block [ord::get_db_block]
set core [$block getCoreArea]

proc area_um2 {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Sort the instances
# Fillers count nowhere. Taps and end caps count in the area but are no
# logic cells for the SLVT share. Lanes and SRAMs are blocks.
set lanes {}
set unplaced 0
set cells 0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master getName] eq "bfe_lane"} {
        lappend lanes [list [[$inst getBBox] xMin] $inst]
        continue
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    regexp {_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
}
limit [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"

# Measure the utilization
# In the partition it is every cell, taps included, over the core. At the top
# it is the top's cells and the SRAMs over the band north of the partition
# row, because the channels and end strips are blocked and hold no cells.
if {$measure_level eq "bfe_lane"} {
    set target 58
    set bottom [$core yMin]
    set region "core"
} else {
    set target 53
    if {![llength $lanes]} {
        limit 0 "partition row found"
        finish
    }
    set bottom [[[lindex $lanes 0 1] getBBox] yMax]
    set region "band"
}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_SPACER" || [$master getName] eq "bfe_lane"} continue
    if {[$inst isPlaced] && [[$inst getBBox] yMin] >= $bottom} {
        set area [expr {$area + [area_um2 $master]}]
    }
}
set height [ord::dbu_to_microns [expr {[$core yMax] - $bottom}]]
set region_area [expr {[ord::dbu_to_microns [$core dx]] * $height}]
set utilization [expr {100.0 * $area / $region_area}]
puts [format "utilization: %.1f um2 of cells in a %s of %.1f um2" $area $region $region_area]

# Judge the requirement's target on the measured database
# MEASURE_UTILIZATION is judged for the database that ships and reported for
# an earlier stage, where the figure only shows the growth still to come.
set figure [format "%s utilization %.2f%% (target %d%%)" $measure_level $utilization $target]
switch $::env(MEASURE_UTILIZATION) {
    judged { limit [expr {$utilization <= $target}] $figure }
    reported { puts "utilization: reported, not judged: $figure" }
    default { error "utilization: MEASURE_UTILIZATION must be judged or reported" }
}

# Measure the channels between neighbouring partitions
if {$measure_level eq "tourmaline_bfe"} {
    set lanes [lsort -integer -index 0 $lanes]
    set names [lmap entry $lanes {[lindex $entry 1] getName}]
    limit [expr {$names eq {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}}] \
        "partitions u_lane0 to u_lane7 from west to east ([llength $names] found)"
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        set west [[lindex $lanes [expr {$index - 1}] 1] getBBox]
        set east [[lindex $lanes $index 1] getBBox]
        set width [ord::dbu_to_microns [expr {[$east xMin] - [$west xMax]}]]
        limit [expr {$width > 0 && $width <= 10.0}] \
            [format "channel between %s and %s %.3f um (at most 10)" \
                [lindex $names [expr {$index - 1}]] [lindex $names $index] $width]
    }
}

# Count the SLVT share
set shares {}
dict for {flavour count} $flavours {
    lappend shares [format "%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts "utilization: $cells logic cells by flavour: [join $shares {, }]"
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
limit [expr {$cells > 0 && 100.0 * $slvt <= 28.0 * $cells}] \
    [format "%s SLVT share %.1f%% of %d cells (at most 28%%)" $measure_level [expr {$cells ? 100.0 * $slvt / $cells : 0}] $cells]

finish
