# Every cell in SLVT

# swap every cell that has an SLVT twin, which takes the share to nearly all
set swapped 0
set database [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_(L|R)$} $name _SL twin]} continue
    set master [$database findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "all_slvt: $swapped cells swapped to SLVT"
