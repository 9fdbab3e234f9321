# Threshold-voltage mix of a database

read_db $::env(VT_DB)
set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
    incr total
}

# Print the share of each flavour among the standard cells
puts [format "vt_mix: %d standard cells (fill, decaps and taps left out)" $total]
dict for {vt count} $counts {
    puts [format "vt_mix: %-5s %6d %5.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
