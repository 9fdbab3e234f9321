# Change list and replay

namespace eval ecofix::changelist {
    variable path ""
    variable channel ""
    variable round 0
    variable count 0

    variable edit_commands {
        eco::swap_vt eco::resize eco::insert_buffer eco::insert_delay
        eco::clone eco::swap_pins eco::move eco::widen
    }

    # Filled while a change list is parsed for replay
    variable parsed {}
}

# Writer

proc ecofix::changelist::start {config} {
    variable path
    variable channel
    variable round
    variable count
    if {$channel ne ""} {
        close $channel
    }
    set path [file join [dict get $config output] changes.tcl]
    set channel [open $path w]
    set round 0
    set count 0
    set start [ecofix::digest::netlist]
    set route [dict remove [dict get $config route] rcx_rules layer_rc]
    puts $channel [list eco::begin -design [[ord::get_db_block] getName] \
        -digest [dict get $start digest] -cells [dict get $start cells] \
        -nets [dict get $start nets] -route $route]
    flush $channel
    return [dict get $start digest]
}

proc ecofix::changelist::round {number} {
    variable channel
    variable round
    set round $number
    if {$channel ne ""} {
        puts $channel [list eco::round $number]
        flush $channel
    }
}

proc ecofix::changelist::record {command} {
    variable channel
    variable count
    incr count
    if {$channel eq ""} {
        return
    }
    set reason_at [lsearch -exact $command -reason]
    if {$reason_at > 0 && $reason_at == [llength $command] - 2} {
        puts $channel "[lrange $command 0 end-2] \\\n    -reason [list [lindex $command end]]"
    } else {
        puts $channel $command
    }
    flush $channel
}

# Record the nets whose wires round NUMBER destroyed.  RESULT is the
# route's result dict, whose marker count, kept hold and released nets go
# in for the replay.
proc ecofix::changelist::routed {number nets {result {}}} {
    variable channel
    if {$channel eq ""} {
        return
    }
    set line [list eco::route -round $number -nets [lsort $nets]]
    if {[dict exists $result markers]} {
        lappend line -markers [marker_count [dict get $result markers]]
    }
    if {[dict exists $result hold]} {
        lappend line -hold [dict get $result hold]
    }
    if {[dict exists $result released] && [dict get $result released] ne {}} {
        lappend line -released [lsort [dict get $result released]]
    }
    puts $channel $line
    flush $channel
}

proc ecofix::changelist::finish {} {
    variable channel
    if {$channel eq ""} {
        return ""
    }
    set digest [dict get [ecofix::digest::netlist] digest]
    puts $channel [list eco::end -digest $digest]
    close $channel
    set channel ""
    return $digest
}

# The route's result gives its markers as a list or a count
proc ecofix::changelist::marker_count {markers} {
    if {[string is integer -strict $markers]} {
        return $markers
    }
    return [llength $markers]
}

# Structure commands evaluated in a process that holds the database

proc ecofix::changelist::keys {command arguments required optional} {
    if {[llength $arguments] % 2 != 0} {
        error "$command: options must come in pairs"
    }
    set values {}
    foreach {name value} $arguments {
        set key [string range $name 1 end]
        if {[string index $name 0] ne "-" || $key ni [concat $required $optional]} {
            error "$command: unknown option $name"
        }
        dict set values $key $value
    }
    foreach key $required {
        if {![dict exists $values $key]} {
            error "$command: option -$key is missing"
        }
    }
    return $values
}

proc ecofix::changelist::on_begin {arguments} {
    set values [keys eco::begin $arguments {design digest cells nets} {route}]
    check_start $values
}

# Stop on a database that is not the change list's start
proc ecofix::changelist::check_start {values} {
    set block [ord::get_db_block]
    if {[$block getName] ne [dict get $values design]} {
        error "eco::begin: the database holds block [$block getName], not [dict get $values design]"
    }
    set start [ecofix::digest::netlist]
    foreach key {cells nets} {
        if {[dict get $start $key] != [dict get $values $key]} {
            error "eco::begin: the database has [dict get $start $key] $key and the change list\
                expects [dict get $values $key], so it was written for another database"
        }
    }
    if {[dict get $start digest] ne [dict get $values digest]} {
        error "eco::begin: the database's digest is [dict get $start digest] and the change list\
            expects [dict get $values digest], so it was written for another database"
    }
}

proc ecofix::changelist::on_round {arguments} {
    variable round
    if {[llength $arguments] != 1 || ![string is integer -strict [lindex $arguments 0]]} {
        error "eco::round: expected a round number"
    }
    set round [lindex $arguments 0]
}

proc ecofix::changelist::on_route {arguments} {
    route_values $arguments
    return
}

# The options of an eco::route line, with hold guarded and no released
# net when they are absent
proc ecofix::changelist::route_values {arguments} {
    set values [keys eco::route $arguments {round nets} {markers hold released}]
    if {![dict exists $values hold]} {
        dict set values hold guarded
    }
    if {[dict get $values hold] ni {all guarded}} {
        error "eco::route: -hold must be all or guarded, not \"[dict get $values hold]\""
    }
    if {![dict exists $values released]} {
        dict set values released {}
    }
    if {[catch {llength [dict get $values released]}]} {
        error "eco::route: -released must be a list of nets"
    }
    if {[dict get $values released] ne {} && [dict get $values hold] ne "all"} {
        error "eco::route: -released needs -hold all"
    }
    return $values
}

proc ecofix::changelist::on_end {arguments} {
    set values [keys eco::end $arguments {digest} {}]
    set digest [dict get [ecofix::digest::netlist] digest]
    if {$digest ne [dict get $values digest]} {
        error "eco::end: the netlist digest is $digest, not [dict get $values digest]"
    }
}

# Replay

# Read a change list into its start, rounds and end without a database
proc ecofix::changelist::parse {file} {
    variable parsed
    variable edit_commands
    set channel [open $file r]
    set script [read $channel]
    close $channel

    set parsed [dict create begin {} rounds {} end {} state start]
    set interp [interp create -safe]
    $interp eval {namespace eval eco {}}
    foreach command [$interp eval {info commands}] {
        $interp hide $command
    }
    foreach command {begin round route end} {
        $interp alias eco::$command ecofix::changelist::parse_$command
    }
    foreach command $edit_commands {
        $interp alias $command ecofix::changelist::parse_edit $command
    }
    set failed [catch {$interp invokehidden eval $script} message options]
    interp delete $interp
    if {$failed} {
        # Take the line from the trace, because -errorline counts from the eval
        set line ?
        regexp {\("eval" body line ([0-9]+)\)} [dict get $options -errorinfo] -> line
        if {[regexp {^invalid command name "(.*)"$} $message -> name]} {
            set message "unknown command $name"
        }
        ecofix::fail "change list [file tail $file] line $line: $message"
    }
    if {[dict get $parsed state] ne "ended"} {
        ecofix::fail "change list [file tail $file] does not end with eco::end"
    }
    return $parsed
}

proc ecofix::changelist::parse_begin {args} {
    variable parsed
    if {[dict get $parsed state] ne "start"} {
        error "eco::begin must come first, and once"
    }
    dict set parsed begin [keys eco::begin $args {design digest cells nets} {route}]
    dict set parsed state begun
}

proc ecofix::changelist::parse_round {args} {
    variable parsed
    if {[dict get $parsed state] ni {begun routed}} {
        error "eco::round must follow eco::begin or the previous round's eco::route"
    }
    set expected [expr {[dict size [dict get $parsed rounds]] + 1}]
    if {$args ne $expected} {
        error "eco::round: expected round $expected"
    }
    dict set parsed rounds $expected [dict create commands {} route {}]
    dict set parsed state round
}

proc ecofix::changelist::parse_edit {command args} {
    variable parsed
    if {[dict get $parsed state] ne "round"} {
        error "$command must come inside a round"
    }
    set number [dict size [dict get $parsed rounds]]
    dict with parsed rounds $number {
        lappend commands [concat [list $command] $args]
    }
}

proc ecofix::changelist::parse_route {args} {
    variable parsed
    if {[dict get $parsed state] ne "round"} {
        error "eco::route must close a round"
    }
    set values [route_values $args]
    set number [dict size [dict get $parsed rounds]]
    if {[dict get $values round] != $number} {
        error "eco::route: round [dict get $values round] is not the open round $number"
    }
    dict set parsed rounds $number route $values
    dict set parsed state routed
}

proc ecofix::changelist::parse_end {args} {
    variable parsed
    if {[dict get $parsed state] ni {begun round routed}} {
        error "eco::end must come last, and once"
    }
    dict set parsed end [keys eco::end $args {digest} {}]
    dict set parsed state ended
}

# Run one step of a replay in a fresh openroad process
proc ecofix::changelist::step {arguments log} {
    set main [file join $ecofix::lib_dir main.tcl]
    set ::env(ECOFIX_ARGS) [join $arguments \n]
    set failed [catch {exec openroad -no_init -no_splash -exit $main >& $log} message]
    unset ::env(ECOFIX_ARGS)
    ecofix::proc::job_peak [expr {[lindex $arguments 0] eq "replay_round" ? "apply" : "digest"}] $log
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set errors [regexp -all -inline -line {^ecofix: (?:internal )?error: .*$} $text]
    if {$failed || [llength $errors] > 0} {
        if {[llength $errors] > 0} {
            return -code error [regsub {^ecofix: (internal )?error: } [lindex $errors 0] {}]
        }
        return -code error "[lindex $arguments 0] failed ($message), see $log"
    }
    set results [regexp -all -inline -line {^ecofix: result: .*$} $text]
    return [string range [lindex $results end] 16 end]
}

proc ecofix::changelist::replay {start changes out} {
    if {![file isfile $start]} {
        ecofix::fail "start database $start does not exist"
    }
    if {![file isfile $changes]} {
        ecofix::fail "change list $changes does not exist"
    }
    set start [file normalize $start]
    set changes [file normalize $changes]
    set out [file normalize $out]
    if {[file exists $out]} {
        ecofix::fail "output database $out exists already"
    }
    if {![file isdirectory [file dirname $out]]} {
        ecofix::fail "the folder of output database $out does not exist"
    }
    set parsed [parse $changes]
    set begin [dict get $parsed begin]
    set rounds [dict get $parsed rounds]
    ecofix::proc::peaks_begin

    # Check the start before anything is written
    ecofix::log "checking $start against the change list's start digest"
    set check_log [file tempfile check_log ecofix_replay_check.log]
    close $check_log
    set failed [catch {step [list replay_check $start $begin] $check_log} message]
    file delete $check_log
    if {$failed} {
        ecofix::fail $message
    }

    set work [file rootname $out]_replay
    if {[file exists $work]} {
        ecofix::fail "replay folder $work exists already"
    }
    file mkdir $work
    ecofix::log "replay files go to $work"

    set current $start
    set table {}
    dict for {number round} $rounds {
        ecofix::proc::peaks_next $number
        set folder [file join $work round_$number]
        file mkdir $folder
        set script [file join $folder edits.tcl]
        set channel [open $script w]
        foreach command [dict get $round commands] {
            puts $channel $command
        }
        close $channel

        set edited [file join $folder edited.odb]
        ecofix::log "round $number: applying [llength [dict get $round commands]] edits"
        if {[catch {step [list replay_round $current $script $edited] \
                [file join $folder edits.log]} message]} {
            ecofix::fail "round $number: $message"
        }
        set row [dict create round $number edits [llength [dict get $round commands]] \
            nets - hold - released - run_markers - markers - unrouted -]
        set current $edited

        set route [dict get $round route]
        if {[dict size $route] > 0} {
            if {[namespace which ecofix::route::eco_route] eq ""} {
                ecofix::fail "round $number can't be routed: the ECO route is not in this build"
            }
            if {![dict exists $begin route]} {
                ecofix::fail "the change list records no route settings in eco::begin"
            }
            set config [dict create \
                design [dict create db $start verilog "" top [dict get $begin design]] \
                route [dict get $begin route] \
                options $ecofix::runfile::defaults \
                output $work]
            set routed [file join $folder routed.odb]
            set nets [dict get $route nets]
            set hold [dict get $route hold]
            set released [dict get $route released]
            ecofix::log "round $number: routing [llength $nets] nets with $hold hold and\
                [llength $released] released nets"
            set result [ecofix::route::eco_route $config $edited $nets $routed \
                [file join $folder route.log] {} $hold $released]
            dict set row nets [llength $nets]
            dict set row hold $hold
            dict set row released [llength $released]
            if {[dict exists $route markers]} {
                dict set row run_markers [dict get $route markers]
            }
            if {[dict exists $result markers]} {
                dict set row markers [marker_count [dict get $result markers]]
            }
            if {[dict exists $result unrouted]} {
                dict set row unrouted [llength [dict get $result unrouted]]
            }
            set current $routed
        }
        lappend table $row
    }

    set digest [step [list replay_digest $current] [file join $work digest.log]]
    file copy $current $out
    set expected [dict get $parsed end digest]

    set peaks [ecofix::proc::peaks_end]

    puts [format "%-6s %6s %8s %-8s %9s %12s %15s %9s" round edits nets hold released run_markers \
        replay_markers unrouted]
    foreach row $table {
        puts [format "%-6s %6s %8s %-8s %9s %12s %15s %9s" [dict get $row round] [dict get $row edits] \
            [dict get $row nets] [dict get $row hold] [dict get $row released] [dict get $row run_markers] \
            [dict get $row markers] [dict get $row unrouted]]
    }
    puts "end digest: run $expected"
    puts "            replay $digest"
    puts ""
    puts "Peak memory (MB)"
    puts [join [ecofix::proc::peak_table $peaks] \n]
    flush stdout
    if {$digest ne $expected} {
        ecofix::log "the replay's netlist and placement differ from the run's"
        return 1
    }
    ecofix::log "the replay matches the run; database written to $out"
    return 0
}

# Steps that run in their own process

proc ecofix::changelist::load_plain {db} {
    ecofix::load::database $db
    ecofix::load::remove_spacers
}

proc ecofix::changelist::replay_check {db begin} {
    load_plain $db
    if {[catch {check_start $begin} message]} {
        ecofix::fail $message
    }
    puts "ecofix: result: ok"
}

proc ecofix::changelist::replay_round {db script out} {
    load_plain $db
    set ecofix::edits::role replay
    set channel [open $script r]
    set commands [read $channel]
    close $channel
    set number 0
    set command ""
    foreach line [split $commands "\n"] {
        append command $line "\n"
        if {![info complete $command] || [string trim $command] eq ""} {
            continue
        }
        incr number
        if {[catch {namespace eval :: $command} message]} {
            ecofix::fail "edit $number: $message"
        }
        set command ""
    }
    write_db $out
    puts "ecofix: result: [dict get [ecofix::digest::netlist] digest]"
}

proc ecofix::changelist::replay_digest {db} {
    load_plain $db
    puts "ecofix: result: [dict get [ecofix::digest::netlist] digest]"
}
