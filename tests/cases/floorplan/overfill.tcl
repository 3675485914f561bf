# Outline overfilled with buffers

# find the region, the band north of the partition row or a partition's core
set block [ord::get_db_block]
set core [$block getCoreArea]
set bottom [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bfe_lane"} {
        set bottom [expr {max($bottom, [[$inst getBBox] yMax])}]
    }
}
set region_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [expr {[$core yMax] - $bottom}]]}]

# find the supplies and the region's rows, lowest first
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER {set power $net}
        GROUND {set ground $net}
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom} {
        lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
    }
}
set rows [lsort -integer -index 0 $rows]

# place buffers worth 5% of the region in its lowest rows
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set width [$master getWidth]
set cell_area [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns [$master getHeight]]}]
set count [expr {int(ceil(0.05 * $region_area / $cell_area))}]
set added 0
foreach row $rows {
    lassign $row y west east
    for {set x $west} {$x + $width <= $east && $added < $count} {incr x $width} {
        set inst [odb::dbInst_create $block $master overfill_$added]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER {$iterm connect $power}
                GROUND {$iterm connect $ground}
            }
        }
        incr added
    }
}
puts [format "overfill: %d buffers placed, %.1f um2 in a region of %.1f um2" $added \
    [expr {$added * $cell_area}] $region_area]
