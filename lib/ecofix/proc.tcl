# Timing workers, controller side

namespace eval ecofix::proc {
    variable server ""
    variable port 0
    variable workers {}
    variable arrived {}
    variable hello_timeout_s 300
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
