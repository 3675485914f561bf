# Routing clean-up around violations

# Give the layer itself, or for a cut layer the layers on either side, within
# the signal layers M2 to M7.
proc routing_layers_of {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "route: no layer $name in the technology"
    }
    switch [$layer getType] {
        ROUTING {set layers [list $name]}
        CUT {set layers [list [[$layer getLowerLayer] getName] [[$layer getUpperLayer] getName]]}
        default {set layers {}}
    }
    return [lmap layer $layers {expr {$layer in {M2 M3 M4 M5 M6 M7} ? $layer : [continue]}}]
}

# Hold back part of each violation's signal layers within a margin of it, for
# the global router, and print each region held back after the prefix.
proc hold_back_violations {boxes margin adjustment prefix} {
    foreach {_ x0 y0 x1 y1 layer} $boxes {
        set region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        foreach layer [routing_layers_of $layer] {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
            puts "$prefix holds back $adjustment of $layer in $region"
        }
    }
}
