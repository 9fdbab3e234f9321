# Placed cells of a database by kind

read_db $::env(CELL_DB)
set kinds {macro tap fill tie buffer inverter register logic}
set counts [dict create]
foreach kind $kinds {
    dict set counts $kind 0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name]} {
        set kind tap
    } elseif {[$master getType] eq "CORE_SPACER" || [string match -nocase *DECAP* $name] || [string match FILLER* $name]} {
        set kind fill
    } elseif {[string match TIE* $name]} {
        set kind tie
    } elseif {[string match BUF* $name]} {
        set kind buffer
    } elseif {[string match INV* $name]} {
        set kind inverter
    } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name] || [string match ICG* $name]} {
        set kind register
    } else {
        set kind logic
    }
    dict incr counts $kind
}

# Print each kind and the placed total without fill
set placed 0
foreach kind $kinds {
    puts [format "cell_mix: %-9s %7d" $kind [dict get $counts $kind]]
    if {$kind ne "fill"} {
        incr placed [dict get $counts $kind]
    }
}
puts [format "cell_mix: placed    %7d (fill and decaps left out)" $placed]
