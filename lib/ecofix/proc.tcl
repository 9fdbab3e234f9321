# Timing workers, controller side

namespace eval ecofix::proc {
    variable server ""
    variable port 0
    variable workers {}
    variable arrived {}
    variable hello_timeout_s 300

    # Largest peak resident memory in kB, by round and process kind
    variable peaks {}
    variable peak_round 0
    variable kinds {controller worker clock apply access route pick check extract digest names}
    variable job_kinds {
        ecofix::route::access_job access
        ecofix::route::route_job route
        ecofix::route::release_job pick
        ecofix::route::audit_job check
        ecofix::route::net_names_job names
        ecofix::route::settings_job names
        ecofix::extract::job extract
    }
}

# Each frame is a decimal byte count, a newline and that many bytes of UTF-8

proc ecofix::proc::send {channel text} {
    set bytes [encoding convertto utf-8 $text]
    puts -nonewline $channel "[string length $bytes]\n"
    puts -nonewline $channel $bytes
    flush $channel
}

proc ecofix::proc::receive {channel} {
    if {[gets $channel line] < 0} {
        error "connection closed"
    }
    if {![string is digit -strict $line]} {
        error "bad frame header \"[string range $line 0 40]\""
    }
    set bytes [read $channel $line]
    if {[string length $bytes] != $line} {
        error "connection closed in a frame of $line bytes"
    }
    return [encoding convertfrom utf-8 $bytes]
}

proc ecofix::proc::log_name {scene} {
    return "worker_[string map {/ _} $scene].log"
}

proc ecofix::proc::running {} {
    variable workers
    return [expr {[dict size $workers] > 0}]
}

proc ecofix::proc::scenes {} {
    variable workers
    return [dict keys $workers]
}

proc ecofix::proc::alive {pid} {
    if {![file exists /proc/$pid/stat]} {
        return 0
    }
    set channel [open /proc/$pid/stat r]
    set stat [read $channel]
    close $channel
    return [expr {[lindex [regexp -inline {\)\s+(\S)} $stat] 1] ne "Z"}]
}

proc ecofix::proc::accept {channel address remote_port} {
    variable arrived
    fconfigure $channel -translation binary -blocking 1 -buffering full
    if {[catch {receive $channel} hello] || ![regexp {^hello (\S+)$} $hello -> scene]} {
        close $channel
        return
    }
    dict set arrived $scene $channel
}

# Start and load one worker for each scene
proc ecofix::proc::start {config} {
    variable server
    variable port
    variable workers
    variable arrived
    variable hello_timeout_s

    if {[running]} {
        error "the workers are running already"
    }
    set log_dir [file join [dict get $config output] log]
    file mkdir $log_dir
    set config_file [file join $log_dir config.tcl]
    set channel [open $config_file w]
    puts $channel $config
    close $channel

    set server [socket -server ecofix::proc::accept -myaddr 127.0.0.1 0]
    set port [lindex [fconfigure $server -sockname] 2]
    set arrived {}
    set main [file join $ecofix::lib_dir main.tcl]

    foreach scene [dict get $config scenes] {
        set log [file join $log_dir [log_name $scene]]
        set ::env(ECOFIX_ARGS) [join [list worker $config_file $scene $port] \n]
        set pipe [open |[list openroad -no_init -no_splash -exit $main >>& $log] w]
        dict set workers $scene [dict create pipe $pipe pid [pid $pipe] channel "" log $log]
    }
    unset ::env(ECOFIX_ARGS)

    # Wait for every hello, watching for workers that die first
    set deadline [expr {[clock seconds] + $hello_timeout_s}]
    while {[dict size $arrived] < [dict size $workers]} {
        dict for {scene worker} $workers {
            if {![dict exists $arrived $scene] && ![alive [dict get $worker pid]]} {
                set tail [ecofix::validate::log_tail [dict get $worker log]]
                kill
                error "worker $scene exited before it connected: $tail"
            }
        }
        if {[clock seconds] > $deadline} {
            kill
            error "workers did not connect within $hello_timeout_s s"
        }
        after 100 [list set ::ecofix::proc::tick 1]
        vwait ::ecofix::proc::tick
    }
    dict for {scene channel} $arrived {
        if {![dict exists $workers $scene]} {
            close $channel
            continue
        }
        dict set workers $scene channel $channel
    }

    # Load every scene in parallel and collect the input problems
    set problems {}
    dict for {scene result} [broadcast ecofix::worker::load] {
        foreach problem $result {
            lappend problems "$scene: $problem"
        }
    }
    if {[llength $problems] > 0} {
        stop
        ecofix::fail "[llength $problems] problems in the inputs:\n  [join [lsort -unique $problems] "\n  "]"
    }

    share_protection
    ecofix::log "workers ready: [join [dict keys $workers] {, }]"
}

# Give every process the union of the modes' clock and dont-touch objects
proc ecofix::proc::share_protection {} {
    set clock_nets {}
    set insts {}
    set nets {}
    dict for {scene result} [broadcast ecofix::worker::protected] {
        lappend clock_nets {*}[dict get $result clock_nets]
        lappend insts {*}[dict get $result dont_touch_insts]
        lappend nets {*}[dict get $result dont_touch_nets]
    }
    set clock_nets [lsort -unique $clock_nets]
    set insts [lsort -unique $insts]
    set nets [lsort -unique $nets]
    ecofix::worker::protect $clock_nets $insts $nets
    broadcast [list ecofix::worker::protect $clock_nets $insts $nets]
}

proc ecofix::proc::reply {scene channel} {
    if {[catch {receive $channel} text]} {
        variable workers
        set tail [ecofix::validate::log_tail [dict get $workers $scene log]]
        return [list error "worker $scene failed ($text): $tail"]
    }
    if {[catch {llength $text} length] || $length != 2 || [lindex $text 0] ni {ok error}} {
        return [list error "worker $scene sent a bad reply"]
    }
    return $text
}

# Send a script to every worker before reading any reply
proc ecofix::proc::broadcast {script} {
    variable workers
    if {![running]} {
        error "no workers are running"
    }
    dict for {scene worker} $workers {
        if {[catch {send [dict get $worker channel] $script} message]} {
            error "worker $scene: $message"
        }
    }
    set results {}
    set errors {}
    dict for {scene worker} $workers {
        lassign [reply $scene [dict get $worker channel]] status value
        if {$status eq "ok"} {
            dict set results $scene $value
        } else {
            lappend errors "$scene: $value"
        }
    }
    if {[llength $errors] > 0} {
        error [join $errors "; "]
    }
    return $results
}

proc ecofix::proc::ask {scene script} {
    variable workers
    if {![dict exists $workers $scene]} {
        error "no worker for scene $scene"
    }
    set channel [dict get $workers $scene channel]
    send $channel $script
    lassign [reply $scene $channel] status value
    if {$status ne "ok"} {
        error "$scene: $value"
    }
    return $value
}

# Tell every worker to exit and wait for it
proc ecofix::proc::stop {} {
    variable workers
    variable server
    ask_peaks
    dict for {scene worker} $workers {
        catch {send [dict get $worker channel] ecofix::worker::exit}
    }
    set failures {}
    dict for {scene worker} $workers {
        catch {reply $scene [dict get $worker channel]}
        catch {close [dict get $worker channel]}
        if {[catch {close [dict get $worker pipe]} message]} {
            lappend failures "$scene: $message"
        }
    }
    set workers {}
    if {$server ne ""} {
        close $server
        set server ""
    }
    if {[llength $failures] > 0} {
        error "workers ended badly: [join $failures {; }]"
    }
}

# End the workers at once, by their own process ids
proc ecofix::proc::kill {} {
    variable workers
    variable server
    dict for {scene worker} $workers {
        catch {exec kill [dict get $worker pid]}
        catch {close [dict get $worker channel]}
        catch {close [dict get $worker pipe]}
    }
    set workers {}
    if {$server ne ""} {
        catch {close $server}
        set server ""
    }
}

# Compare every worker's netlist digest with the controller's, and the
# parasitics digests of workers that share a corner
proc ecofix::proc::check_digests {} {
    set own [dict get [ecofix::digest::netlist] digest]
    set by_corner {}
    set errors {}
    dict for {scene result} [broadcast ecofix::worker::digest] {
        if {[dict get $result netlist] ne $own} {
            lappend errors "$scene holds another netlist ([dict get $result netlist], controller $own)"
        }
        dict lappend by_corner [dict get $result corner] $scene [dict get $result parasitics]
    }
    dict for {corner pairs} $by_corner {
        set first ""
        foreach {scene digest} $pairs {
            if {$first eq ""} {
                set first $digest
                set first_scene $scene
            } elseif {$digest ne $first} {
                lappend errors "$scene and $first_scene differ in the parasitics of edited nets"
            }
        }
    }
    if {[llength $errors] > 0} {
        error "digests differ: [join $errors {; }]"
    }
    return $own
}

# Peak memory

proc ecofix::proc::peaks_begin {} {
    variable peaks
    variable peak_round
    set peaks {}
    set peak_round 0
}

proc ecofix::proc::note_peak {kind kb} {
    variable peaks
    variable peak_round
    if {![string is integer -strict $kb]} {
        return
    }
    if {![dict exists $peaks $peak_round $kind] || $kb > [dict get $peaks $peak_round $kind]} {
        dict set peaks $peak_round $kind $kb
    }
}

# Ask the controller, the workers and the clock checkers for their peaks
# so far. The checkers are asked here because they stop in a trace that
# runs after stop.
proc ecofix::proc::ask_peaks {} {
    note_peak controller [ecofix::peak_kb]
    if {[running]} {
        catch {
            dict for {scene kb} [broadcast ecofix::worker::memory] {
                note_peak worker $kb
            }
        }
    }
    if {[namespace which ecofix::skew::ask_checkers] ne "" && $ecofix::skew::checkers ne {}} {
        catch {
            dict for {scene kb} [ecofix::skew::ask_checkers ecofix::worker::memory] {
                note_peak clock $kb
            }
        }
    }
}

# The kind of a job, from the procedure that its script calls
proc ecofix::proc::job_kind {script} {
    variable job_kinds
    set name [lindex $script 0]
    if {[dict exists $job_kinds $name]} {
        return [dict get $job_kinds $name]
    }
    return [regsub {_job$} [namespace tail $name] {}]
}

# Take the peak that a job printed as it ended. Only the end of its log is
# read, because a route log can run to many megabytes.
proc ecofix::proc::job_peak {kind log} {
    if {[catch {open $log r} channel]} {
        return
    }
    catch {seek $channel -4096 end}
    set text [read $channel]
    close $channel
    set found [regexp -all -inline {ecofix: peak memory ([0-9]+) kB} $text]
    if {$found ne {}} {
        note_peak $kind [lindex $found end]
    }
}

# Close the current round's peaks and count what follows under ROUND
proc ecofix::proc::peaks_next {round} {
    variable peak_round
    if {$round == $peak_round} {
        return
    }
    ask_peaks
    log_peaks $peak_round
    set peak_round $round
}

# Close the last round's peaks and return every round's
proc ecofix::proc::peaks_end {} {
    variable peaks
    variable peak_round
    ask_peaks
    log_peaks $peak_round
    return $peaks
}

proc ecofix::proc::log_peaks {round} {
    variable peaks
    if {![dict exists $peaks $round]} {
        return
    }
    set parts {}
    foreach kind [peak_kinds $peaks] {
        if {[dict exists $peaks $round $kind]} {
            lappend parts "$kind [mb [dict get $peaks $round $kind]]"
        }
    }
    ecofix::log "memory: round $round peaks (MB): [join $parts {, }]"
}

# The kinds that PEAKS holds, in the order of the process list
proc ecofix::proc::peak_kinds {peaks} {
    variable kinds
    set found {}
    dict for {round values} $peaks {
        foreach kind [dict keys $values] {
            dict set found $kind 1
        }
    }
    set ordered {}
    foreach kind $kinds {
        if {[dict exists $found $kind]} {
            lappend ordered $kind
            dict unset found $kind
        }
    }
    return [concat $ordered [lsort [dict keys $found]]]
}

proc ecofix::proc::mb {kb} {
    return [expr {round($kb / 1024.0)}]
}

# A table of PEAKS in MB, one row a round
proc ecofix::proc::peak_table {peaks} {
    set kinds [peak_kinds $peaks]
    set line [format %-6s round]
    foreach kind $kinds {
        append line [format " %10s" $kind]
    }
    set lines [list $line]
    foreach round [lsort -integer [dict keys $peaks]] {
        set line [format %-6s $round]
        foreach kind $kinds {
            set value -
            if {[dict exists $peaks $round $kind]} {
                set value [mb [dict get $peaks $round $kind]]
            }
            append line [format " %10s" $value]
        }
        lappend lines $line
    }
    return $lines
}
