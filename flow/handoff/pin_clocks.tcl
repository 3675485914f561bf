# Pin order with each pin's clock

if {$argc != 4} {
    puts stderr "usage: tclsh pin_clocks.tcl PINS FUNC_PORTS SHIFT_PORTS OUTPUT"
    exit 2
}
lassign $argv pins_file func_file shift_file output_file

# Read a port table of one mode
proc read_ports {path} {
    set ports {}
    set file [open $path r]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 2} {
            puts stderr "pin_clocks: $path: line not understood: $line"
            exit 1
        }
        dict set ports {*}$line
    }
    close $file
    return $ports
}
set func [read_ports $func_file]
set shift [read_ports $shift_file]

# Give each pin the clock of the functional mode
# A pin that is a clock source in either mode is a clock pin, because
# scan_clk is held low in the functional mode.
set file [open $pins_file r]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set output {}
set missing {}
foreach line $lines {
    if {[string index $line 0] eq "#"} {
        lappend output [format "%s %s" $line clock]
        continue
    }
    set pin [lindex $line 0]
    if {![dict exists $func $pin] || ![dict exists $shift $pin]} {
        lappend missing $pin
        continue
    }
    set clock [dict get $func $pin]
    if {[dict get $shift $pin] eq "clock"} {
        set clock clock
    }
    if {$clock eq "untimed"} {
        lappend missing $pin
        continue
    }
    lappend output [format "%s %s" $line $clock]
}
if {[llength $missing]} {
    puts stderr "pin_clocks: [llength $missing] pins have no clock: [lrange $missing 0 9]"
    exit 1
}
set file [open $output_file w]
puts $file [join $output "\n"]
close $file
puts "pin_clocks: wrote $output_file with [expr {[llength $output] - 1}] pins"
