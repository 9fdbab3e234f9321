# ECO route trial on a routed block

namespace eval ::ecofix { variable no_main 1 }
source [file join [file dirname [file dirname [file normalize [info script]]]] lib ecofix main.tcl]

set runfile $::env(TRIAL_RUN)
set out [file normalize $::env(TRIAL_OUT)]
file delete -force $out
file mkdir $out
set config [ecofix::runfile::read $runfile]
set start_db [dict get $config design db]
set failures 0

proc expect {name condition detail} {
    global failures
    if {$condition} {
        ecofix::log "trial: PASS $name: $detail"
    } else {
        ecofix::log "trial: FAIL $name: $detail"
        incr failures
    }
}

# A child script that defines a procedure of this file and calls it
proc job {name args} {
    set arguments {}
    foreach argument [info args $name] {
        lappend arguments $argument
    }
    return "[list proc $name $arguments [info body $name]]\n[list $name {*}$args]"
}

# Edit the start as the controller would: three upsizes and one buffer
proc edit_job {db_in buffer db_out nets_file} {
    read_db $db_in
    set block [ord::get_db_block]
    set db [ord::get_db]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $inst
        }
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }

    # Upsize cells of size x1 that have an x2 twin
    set changed {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[llength $changed] < 3 && [regsub {x1_} $name {x2_} bigger] \
                && [$db findMaster $bigger] ne "NULL" && ![$inst isDoNotTouch]
                && [string match *INV* $name]} {
            $inst swapMaster [$db findMaster $bigger]
            lappend changed $inst
        }
    }

    # Buffer two loads of a data net with four or more
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] >= 4 && [ecofix::route::guarded $net] eq ""} {
            break
        }
    }
    set inst [odb::dbInst_create $block [$db findMaster $buffer] trial_buffer]
    set new_net [odb::dbNet_create $block trial_net]
    set x 0
    set y 0
    foreach iterm [lrange $loads 0 1] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        $iterm disconnect
        $iterm connect $new_net
    }
    $inst setLocation [expr {$x / 2}] [expr {$y / 2}]
    $inst setPlacementStatus PLACED
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            [$inst findITerm [$mterm getName]] connect \
                [expr {[$mterm getIoType] eq "OUTPUT" ? $new_net : $net}]
        }
    }
    lappend changed $inst

    # Legalize with every other cell locked
    set locked {}
    foreach other [$block getInsts] {
        if {$other ni $changed && [$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend locked $other
        }
    }
    detailed_placement
    foreach other $locked {
        $other setPlacementStatus PLACED
    }

    # List the nets of every edited or moved cell
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$inst in $changed || ([dict exists $before $name] && [dict get $before $name] ne [$inst getLocation])} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [ecofix::route::is_signal $net]} {
                    lappend nets [$net getName]
                }
            }
        }
    }
    write_db $db_out
    ecofix::route::finish [lsort -unique $nets]
}

# Write a database from a session that extracted, as the controller must not
proc extract_and_write_job {db rules db_out} {
    read_db $db
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_db $db_out
    ecofix::route::finish {}
}

proc unroute_job {db net db_out} {
    read_db $db
    set wire [[[ord::get_db_block] findNet $net] getWire]
    odb::dbWire_destroy $wire
    write_db $db_out
    ecofix::route::finish {}
}

proc dont_touch_job {db net db_out} {
    read_db $db
    [[ord::get_db_block] findNet $net] setDoNotTouch 1
    write_db $db_out
    ecofix::route::finish {}
}

# Plan
set times {}
set clock [clock milliseconds]
set buffer [lindex [dict get $config cells buffers] 0]
set edited [file join $out edited.odb]
set nets [ecofix::route::child $config [file join $out edit.log] \
    [job edit_job $start_db $buffer $edited [file join $out nets.txt]] 30]
ecofix::log "trial: [llength $nets] nets to reroute: $nets"

# Start figures
set start_audit [ecofix::route::audit $config $start_db [file join $out start_audit.log]]
set start_markers [llength [dict get $start_audit markers]]
ecofix::log "trial: the start has $start_markers markers from the router's checker"

# Route, extract and check
set routed [file join $out routed.odb]
set result [ecofix::route::eco_route $config $edited $nets $routed [file join $out route.log]]
dict set times route [dict get $result seconds]
expect route [expr {[dict get $result status] eq "routed" && [dict get $result unrouted] eq {}}] \
    "status [dict get $result status], [llength [dict get $result markers]] router markers, changed [dict get $result changed]"
set clock [clock milliseconds]
set spef_dir [file join $out spef]
ecofix::extract::spef $config $routed $spef_dir
dict set times extract [expr {([clock milliseconds] - $clock) / 1000.0}]
set clock [clock milliseconds]
set check [ecofix::route::check $config $routed $spef_dir $start_markers $nets]
dict set times check [expr {([clock milliseconds] - $clock) / 1000.0}]
expect check [dict get $check ok] [dict get $check problems]

# Markers before and after an extract-and-reload cycle
set again [ecofix::route::audit $config $routed [file join $out reload_audit.log]]
expect reload [expr {[llength [dict get $again markers]] == [llength [dict get $check markers]]}] \
    "[llength [dict get $check markers]] markers before extraction, [llength [dict get $again markers]] after"

# The check must fail on a database written after extraction
set spoiled [file join $out extracted_and_written.odb]
ecofix::route::child $config [file join $out spoil.log] \
    [job extract_and_write_job $routed [dict get $config route rcx_rules] $spoiled] 30
set bad [ecofix::route::check $config $spoiled $spef_dir $start_markers $nets]
expect check_patches [expr {![dict get $bad ok]}] [dict get $bad problems]

# The check must fail on a SPEF that lacks a net
set holed [file join $out holed]
file mkdir $holed
foreach corner [dict keys [dict get $config corners]] {
    set channel [open [file join $spef_dir $corner.spef]]
    set text [read $channel]
    close $channel
    set first [string first "\n*D_NET " $text]
    set end [expr {[string first "*END" $text $first] + 4}]
    set channel [open [file join $holed $corner.spef] w]
    puts -nonewline $channel [string replace $text $first $end ""]
    close $channel
}
set bad [ecofix::route::check $config $routed $holed $start_markers $nets]
expect check_spef [expr {![dict get $bad ok] && [dict get $bad missing] ne {}}] [dict get $bad problems]

# The check must fail on an unrouted net
set open_db [file join $out unrouted.odb]
ecofix::route::child $config [file join $out unroute.log] \
    [job unroute_job $routed [lindex $nets 0] $open_db] 30
set bad [ecofix::route::check $config $open_db $spef_dir $start_markers $nets]
expect check_unrouted [expr {![dict get $bad ok] && [dict get $bad unrouted] ne {}}] [dict get $bad problems]

# A dont-touch net is never rerouted
set guarded_db [file join $out dont_touch.odb]
ecofix::route::child $config [file join $out dont_touch.log] \
    [job dont_touch_job $edited [lindex $nets 0] $guarded_db] 30
set blocked [ecofix::route::eco_route $config $guarded_db $nets [file join $out blocked.odb] \
    [file join $out blocked.log]]
expect dont_touch [expr {[dict get $blocked status] eq "blocked"}] \
    "status [dict get $blocked status], blocked [dict get $blocked blocked]"

# The noise run over the same nets
set changes [file join $out changes.tcl]
set channel [open $changes w]
puts $channel "eco::begin -design trial -digest 0 -cells 0 -nets 0"
puts $channel "eco::round 1"
puts $channel [list eco::route -round 1 -nets $nets]
puts $channel "eco::end -digest 0"
close $channel
set clock [clock milliseconds]
set noise [ecofix::route::noise [list -db $start_db -changes $changes -out [file join $out noise.odb] -run $runfile]]
dict set times noise [expr {([clock milliseconds] - $clock) / 1000.0}]
expect noise [expr {[dict get $noise unrouted] eq {}}] \
    "[dict get $noise markers] markers, round figures [dict get $noise rounds]"

dict for {step seconds} $times {
    ecofix::log [format "trial: %-8s %6.1f s" $step $seconds]
}
ecofix::log "trial: $failures failures"
exit [expr {$failures > 0}]
