# Scan flip-flop replacement

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Find the scan enable net
set scan_en_port [$scan_block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    error "scan: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

# Collect the flip-flops and their scan twins
# DFFHQNxN of each flavour has the twin SDFHxN, with the same CLK, D and QN
# and the scan pins SE and SI added.
set scan_flops {}
foreach inst [$scan_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
        set twin [$scan_db findMaster SDFH${drive}_$flavour]
        if {$twin eq "NULL"} {
            error "scan: $master has no scan twin SDFH${drive}_$flavour"
        }
        lappend scan_flops [list [$inst getName] $inst $twin]
    }
}
if {![llength $scan_flops]} {
    error "scan: no DFFHQN flip-flop found"
}
puts "scan: replacing [llength $scan_flops] flip-flops"

# Replace each flip-flop under its own name
# The constraints find registers by instance name, so the scan cell takes
# over the name and every connection of the cell it replaces.
set scan_flops [lsort -dictionary -index 0 $scan_flops]
foreach flop $scan_flops {
    lassign $flop name inst twin
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $scan_block $twin $name]
    dict for {pin net} $connections {
        set iterm [$scan findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan: [$twin getName] has no pin $pin for $name"
        }
        $iterm connect $net
    }
    [$scan findITerm SE] connect $scan_en_net
}

# Tie the scan inputs low
# The chains are stitched in a later stage, which reconnects every SI to the
# QN of the flip-flop before it and removes these ties. Until then each tie
# serves at most 16 flip-flops of one module, so that it lands among them.
lassign $::env(TIELO_CELL) tie_cell tie_pin
set tie_master [$scan_db findMaster $tie_cell]
if {$tie_master eq "NULL"} {
    error "scan: tie cell $tie_cell not found"
}
set loads_per_tie 16
set ties 0
set group ""
set loads $loads_per_tie
foreach flop $scan_flops {
    set name [lindex $flop 0]
    set module [join [lrange [split $name .] 0 end-1] .]
    if {$module ne $group || $loads == $loads_per_tie} {
        set tie [odb::dbInst_create $scan_block $tie_master scan_tie_$ties]
        # name the net apart from its cell: a Verilog reader rejects a net and
        # an instance of the same name
        set tie_net [odb::dbNet_create $scan_block scan_tie_${ties}_low]
        [$tie findITerm $tie_pin] connect $tie_net
        incr ties
        set group $module
        set loads 0
    }
    [[$scan_block findInst $name] findITerm SI] connect $tie_net
    incr loads
}

# Report the scan cells and the synchronizer stages
# A chain must never end on a synchronizer's first stage (stage1_q in an
# instance named *_sync). Synthesis names the second stage after the
# synchronizer's output, so it appears as q_reg, q[N]_reg or reset_reg.
set first_stages [lsearch -all -inline -glob [lmap flop $scan_flops {lindex $flop 0}] *_sync.stage1_q*]
set file [open $::env(REPORTS_DIR)/2_scan.txt w]
puts $file [format "scan_flip_flops %d" [llength $scan_flops]]
puts $file [format "scan_enable_loads %d" [llength [$scan_en_net getITerms]]]
puts $file [format "scan_input_ties %d" $ties]
puts $file [format "synchronizer_first_stages %d" [llength $first_stages]]
foreach name $first_stages {
    puts $file "  $name"
}
close $file
puts "scan: [llength $scan_flops] scan flip-flops on scan_en, their SI tied low by $ties cells"
puts "scan: [llength $first_stages] synchronizer first stages listed in $::env(REPORTS_DIR)/2_scan.txt"
