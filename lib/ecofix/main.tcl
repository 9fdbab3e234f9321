# ecofix entry point

namespace eval ecofix {
    variable lib_dir [file dirname [file normalize [info script]]]
    variable log_channel ""
    variable prepared 0
}

# Raise an error that main reports as bad input
proc ecofix::fail {message} {
    return -code error -errorcode {ECOFIX INPUT} $message
}

proc ecofix::log {message} {
    variable log_channel
    puts "ecofix: $message"
    flush stdout
    if {$log_channel ne ""} {
        puts $log_channel "ecofix: $message"
        flush $log_channel
    }
}

# Peak resident memory of this process in kB, or empty where /proc has none
proc ecofix::peak_kb {} {
    if {[catch {open /proc/self/status r} channel]} {
        return ""
    }
    set text [read $channel]
    close $channel
    if {[regexp -line {^VmHWM:\s+([0-9]+) kB} $text -> kb]} {
        return $kb
    }
    return ""
}

# Print the peak as the process ends, for the process that started it
proc ecofix::print_peak {} {
    ecofix::log "peak memory [ecofix::peak_kb] kB"
}

# Source the library
foreach ecofix::name {
    digest runfile validate load parasitics edits changelist proc worker
    query place area electrical setup repeater skew hold route extract run report
} {
    if {[file exists [file join $ecofix::lib_dir $ecofix::name.tcl]]} {
        source [file join $ecofix::lib_dir $ecofix::name.tcl]
    }
}

proc ecofix::usage {} {
    return "usage: ecofix run RUNFILE \[-no_route\] | ecofix report RUNFILE\
        | ecofix replay -db START -changes LIST -out DB\
        | ecofix noise -db START -changes LIST -out DB \[-run RUNFILE\]"
}

# Load the controller, check every input and start the workers.  It is
# safe to call twice, so a run or report procedure may call it itself.
proc ecofix::prepare {config} {
    variable prepared
    variable log_channel
    if {$prepared} {
        return
    }

    ecofix::validate::output $config
    set log_dir [file join [dict get $config output] log]
    file mkdir $log_dir
    set log_channel [open [file join $log_dir controller.log] a]

    ecofix::log "loading the controller"
    ecofix::load::controller $config [file join $log_dir controller.log]

    ecofix::log "checking the database and the Verilog netlist"
    ecofix::validate::database $config

    ecofix::log "starting [llength [dict get $config scenes]] timing workers"
    ecofix::proc::start $config
    set prepared 1
}

proc ecofix::main {arguments} {
    set command [lindex $arguments 0]
    set rest [lrange $arguments 1 end]

    switch -- $command {
        run {
            if {[llength $rest] == 1} {
                set no_route 0
            } elseif {[llength $rest] == 2 && [lindex $rest 1] eq "-no_route"} {
                set no_route 1
            } else {
                ecofix::fail [usage]
            }
            set config [ecofix::runfile::read [lindex $rest 0]]
            dict set config no_route $no_route
            if {[namespace which ecofix::run::main] eq ""} {
                ecofix::fail "the run command is not available in this build"
            }
            ecofix::prepare $config
            set status [ecofix::run::main $config]
            catch {ecofix::proc::stop}
            if {$status ni {0 1}} {
                error "the run ended with status $status, which is neither 0 nor 1"
            }
            return $status
        }
        report {
            if {[llength $rest] != 1} {
                ecofix::fail [usage]
            }
            set config [ecofix::runfile::read [lindex $rest 0]]
            dict set config no_route 1
            ecofix::prepare $config
            if {[namespace which ecofix::report::start] ne ""} {
                ecofix::report::start $config
            } else {
                print_start_figures $config
            }
            ecofix::proc::stop
            return 0
        }
        replay {
            set options [dict create]
            if {[llength $rest] != 6} {
                ecofix::fail [usage]
            }
            foreach {name value} $rest {
                if {$name ni {-db -changes -out} || [dict exists $options $name]} {
                    ecofix::fail [usage]
                }
                dict set options $name $value
            }
            return [ecofix::changelist::replay [dict get $options -db] \
                [dict get $options -changes] [dict get $options -out]]
        }
        noise {
            ecofix::route::noise $rest
            return 0
        }
        worker {
            ecofix::worker::main {*}$rest
            return 0
        }
        replay_check - replay_round - replay_digest {
            ecofix::changelist::$command {*}$rest
            return 0
        }
        default {
            ecofix::fail [usage]
        }
    }
}

# Print each scene's start figures when no report procedure is loaded
proc ecofix::print_start_figures {config} {
    set figures [ecofix::proc::broadcast ecofix::worker::figures]
    set keys {setup_wns setup_tns setup_count hold_wns hold_tns hold_count
        slew_count cap_count fanout_count}
    set line [format "%-12s" scene]
    foreach key $keys {
        append line [format " %11s" $key]
    }
    puts $line
    foreach scene [dict get $config scenes] {
        set line [format "%-12s" $scene]
        foreach key $keys {
            append line [format " %11s" [dict get $figures $scene $key]]
        }
        puts $line
    }
    flush stdout
}

# Run the command line, unless the file is only being sourced
if {[info exists ::env(ECOFIX_ARGS)] && ![info exists ::ecofix::no_main]} {
    set ecofix::arguments [split [string trimright $::env(ECOFIX_ARGS) "\n"] "\n"]
    if {[catch {ecofix::main $ecofix::arguments} ecofix::status ecofix::options]} {
        set ecofix::code [dict get $ecofix::options -errorcode]
        if {[lindex $ecofix::code 0] eq "ECOFIX" && [lindex $ecofix::code 1] eq "INPUT"} {
            puts stderr "ecofix: error: $ecofix::status"
            set ecofix::status 2
        } else {
            puts stderr "ecofix: internal error: $ecofix::status"
            puts stderr [dict get $ecofix::options -errorinfo]
            set ecofix::status 3
        }
        catch {ecofix::proc::kill}
    }
    ecofix::print_peak
    flush stdout
    flush stderr
    exit $ecofix::status
}
