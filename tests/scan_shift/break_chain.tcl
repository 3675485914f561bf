# Chain break for the scan shift selftest

if {[llength $argv] != 3} {
    puts "usage: break_chain.tcl NETLIST INSTANCE OUTPUT"
    exit 1
}
lassign $argv netlist instance output

set channel [open $netlist r]
set text [read $channel]
close $channel

# find the instance, escaped or plain
set name [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $instance] ? $instance : "\\$instance"}]
set pattern "(?n)^\\s*\[A-Za-z_\]\[A-Za-z0-9_\]*\\s+[regsub -all {[][\\.$*+?(){}|^]} $name {\\&}]\\s*\\("
if {![regexp -indices $pattern $text found]} {
    puts "break_chain: no instance $instance in $netlist"
    exit 1
}
set start [lindex $found 0]
set stop [string first ";" $text $start]

# tie its scan input low
set cell [string range $text $start $stop]
set count [regsub {\.SI\s*\([^)]*\)} $cell {.SI(1'b0)} cell]
if {$count != 1} {
    puts "break_chain: $instance has $count SI pins"
    exit 1
}
set channel [open $output w]
puts -nonewline $channel [string replace $text $start $stop $cell]
close $channel
puts "break_chain: SI of $instance tied low in $output"
