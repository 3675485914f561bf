# Liberty view with one pin removed

if {$argc != 3} {
    puts stderr "usage: tclsh remove_pin.tcl LIBERTY PIN OUTPUT"
    exit 2
}
lassign $argv input_file pin output_file

# Copy every line except the pin's group
set file [open $input_file r]
set lines [split [read $file] "\n"]
close $file
set output {}
set depth 0
set removed 0
foreach line $lines {
    if {$depth == 0 && [regexp "^\\s*pin\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $pin]\"?\\s*\\)" $line]} {
        set depth 1
        incr removed
        set line [string range $line [expr {[string first "\{" $line] + 1}] end]
    }
    if {$depth > 0} {
        incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
        continue
    }
    lappend output $line
}
if {$removed != 1} {
    puts stderr "remove_pin: found $removed groups of pin $pin in $input_file"
    exit 1
}
set file [open $output_file w]
puts -nonewline $file [join $output "\n"]
close $file
puts "remove_pin: wrote $output_file without pin $pin"
