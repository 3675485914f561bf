# One slow Gray bit

# Find the register that launches bit 2 of the write pointer
set target ""
foreach pin [all_registers -data_pins] {
    if {[regexp {write_gray_sync\.stage1_q(\[2\]_reg|_reg\[2\])/D$} [get_full_name $pin]]} {
        set target $pin
    }
}
if {$target eq ""} {
    error "slow_gray_bit: no first stage for bit 2 of the write pointer"
}
set start [get_property [lindex [find_timing_paths -to $target -path_delay max] 0] startpoint]
set cell [get_cells -of_objects $start]

# derate its clock-to-output delay five times, which spreads the bus beyond 150 ps
puts "slow_gray_bit: late cell delay of [get_full_name $cell] derated by 5"
set_timing_derate -late -cell_delay 5.0 $cell
