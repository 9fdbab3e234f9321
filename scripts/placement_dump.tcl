# Placement dump for a picture

# Read the database named in the environment
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
# Mark the cells that a change list's commands name with -inst, and the
# driver of each widened net
set highlight [dict create]
if {[info exists ::env(PICTURE_CHANGES)] && $::env(PICTURE_CHANGES) ne ""} {
    set channel [open $::env(PICTURE_CHANGES)]
    foreach line [split [read $channel] \n] {
        if {![string match eco::* $line] || ![string is list $line]} {
            continue
        }
        set index [lsearch -exact $line -inst]
        if {$index >= 0} {
            dict set highlight [lindex $line [expr {$index + 1}]] 1
        }
        set index [lsearch -exact $line -net]
        if {[lindex $line 0] eq "eco::widen" && $index >= 0} {
            set net [$block findNet [lindex $line [expr {$index + 1}]]]
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        dict set highlight [[$iterm getInst] getName] 1
                    }
                }
            }
        }
    }
    close $channel
}

# Write the die, then one line a placed instance
set out [open $::env(PICTURE_OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match BLOCK* $type]} {
        set kind macro
    } elseif {$type eq "CORE_SPACER" || [string match *TAP* [$master getName]]} {
        continue
    } elseif {[dict exists $highlight [$inst getName]]} {
        set kind edit
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
