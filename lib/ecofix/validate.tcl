# Checks of bad input

namespace eval ecofix::validate {
    variable shown 5
    variable verilog_timeout 1800

    # Runs in a plain OpenSTA process, which links the Verilog netlist
    # on its own, away from the database
    variable dump_script {
        proc clean {name} {
            return [string map {\\ {}} $name]
        }
        foreach file $liberty {
            read_liberty $file
        }
        read_verilog $verilog
        link_design $top
        set out [open $dump w]
        foreach cell [get_cells *] {
            puts $out "I [clean [get_full_name $cell]] [get_property $cell ref_name]"
        }
        foreach net [get_nets *] {
            set pins {}
            foreach pin [get_pins -quiet -of_objects $net] {
                lappend pins [clean [get_full_name $pin]]
            }
            foreach port [get_ports -quiet -of_objects $net] {
                lappend pins [clean [get_full_name $port]]
            }
            if {[llength $pins] > 1} {
                puts $out "N [lsort $pins]"
            }
        }
        close $out
        puts "ecofix: netlist written"
    }
}

proc ecofix::validate::output {config} {
    set folder [dict get $config output]
    if {[file exists $folder]} {
        if {![file isdirectory $folder]} {
            ecofix::fail "output $folder is a file, not a folder"
        }
        set entries [glob -nocomplain -tails -directory $folder * .*]
        if {[llength [lsearch -all -inline -not -regexp $entries {^\.\.?$}]] > 0} {
            ecofix::fail "output folder $folder is not empty"
        }
    }
}

# Checks of the loaded controller database
proc ecofix::validate::database {config} {
    unrouted
    verilog $config
}

# Every signal net with two or more pins must have wires
proc ecofix::validate::unrouted {} {
    variable shown
    set block [ord::get_db_block]
    set missing {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[signal_pin_count $net] > 1 && [$net getWire] eq "NULL"} {
            lappend missing [$net getName]
        }
    }
    if {[llength $missing] > 0} {
        ecofix::fail "the database has [count [llength $missing] {unrouted signal net}]\
            (first: [join [lrange $missing 0 [expr {$shown - 1}]] {, }])"
    }
}

proc ecofix::validate::signal_pin_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Instances whose masters have no signal pin, such as taps, fill and
# decaps, are physical only and are missing from a Verilog netlist
proc ecofix::validate::physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}

# The database and OpenSTA escape names differently, so both sides
# are compared without backslashes
proc ecofix::validate::clean {name} {
    return [string map {\\ {}} $name]
}

proc ecofix::validate::database_netlist {} {
    set block [ord::get_db_block]
    set instances {}
    set skip {}
    foreach inst [$block getInsts] {
        if {[physical_only [$inst getMaster]]} {
            dict set skip [$inst getName] 1
            continue
        }
        dict set instances [clean [$inst getName]] [[$inst getMaster] getName]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set inst [[$iterm getInst] getName]
            if {![dict exists $skip $inst]} {
                lappend pins [clean "$inst/[[$iterm getMTerm] getName]"]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend pins [clean [$bterm getName]]
        }
        if {[llength $pins] > 1} {
            dict set nets [lsort $pins] 1
        }
    }
    return [list $instances $nets]
}

# Compare the Verilog netlist with the database by instances, masters
# and the pins that each net joins, so that net names do not matter
proc ecofix::validate::verilog {config} {
    variable dump_script
    variable verilog_timeout
    variable shown

    if {[auto_execok sta] eq ""} {
        ecofix::fail "the Verilog netlist can't be compared: the sta program is not on PATH"
    }
    set log_dir [file join [dict get $config output] log]
    file mkdir $log_dir
    set script [file join $log_dir verilog_check.tcl]
    set dump [file join $log_dir verilog_netlist.txt]
    set log [file join $log_dir verilog_check.log]
    set liberty [dict get $config corners [ecofix::load::slow_corner $config] liberty]

    set channel [open $script w]
    puts $channel [list set liberty $liberty]
    puts $channel [list set verilog [dict get $config design verilog]]
    puts $channel [list set top [dict get $config design top]]
    puts $channel [list set dump $dump]
    puts $channel $dump_script
    close $channel

    set command [list sta -no_splash -exit $script]
    if {[auto_execok timeout] ne ""} {
        set command [concat [list timeout $verilog_timeout] $command]
    }
    if {[catch {exec {*}$command >& $log} message] || ![file exists $dump]} {
        set tail [log_tail $log]
        ecofix::fail "Verilog netlist [dict get $config design verilog] could not be read\
            or linked (see $log): $tail"
    }

    set verilog_instances {}
    set verilog_nets {}
    set channel [open $dump r]
    while {[gets $channel line] >= 0} {
        switch -- [string index $line 0] {
            I {
                dict set verilog_instances [lindex $line 1] [lindex $line 2]
            }
            N {
                dict set verilog_nets [lsort [lrange $line 1 end]] 1
            }
            default {
                close $channel
                ecofix::fail "unreadable line in $dump: $line"
            }
        }
    }
    close $channel

    lassign [database_netlist] db_instances db_nets
    set differences {}
    dict for {name master} $db_instances {
        if {![dict exists $verilog_instances $name]} {
            lappend differences "instance $name ($master) is missing from the Verilog"
        } elseif {[dict get $verilog_instances $name] ne $master} {
            lappend differences "instance $name is $master in the database and\
                [dict get $verilog_instances $name] in the Verilog"
        }
    }
    dict for {name master} $verilog_instances {
        if {![dict exists $db_instances $name]} {
            lappend differences "instance $name ($master) is missing from the database"
        }
    }
    dict for {pins dummy} $db_nets {
        if {![dict exists $verilog_nets $pins]} {
            lappend differences "the database's net joining [short_list $pins] has other pins in the Verilog"
        }
    }
    dict for {pins dummy} $verilog_nets {
        if {![dict exists $db_nets $pins]} {
            lappend differences "the Verilog's net joining [short_list $pins] has other pins in the database"
        }
    }
    if {[llength $differences] > 0} {
        ecofix::fail "the Verilog netlist differs from the database in\
            [count [llength $differences] place], first:\n  [join [lrange $differences 0 [expr {$shown - 1}]] "\n  "]"
    }
    ecofix::log "Verilog netlist matches the database: [dict size $db_instances] instances,\
        [dict size $db_nets] nets"
}

proc ecofix::validate::count {number noun} {
    if {$number == 1} {
        return "1 $noun"
    }
    return "$number ${noun}s"
}

proc ecofix::validate::short_list {pins} {
    if {[llength $pins] > 4} {
        return "[join [lrange $pins 0 3] {, }] and [expr {[llength $pins] - 4}] more"
    }
    return [join $pins {, }]
}

proc ecofix::validate::log_tail {log} {
    if {![file exists $log]} {
        return "no log"
    }
    set channel [open $log r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set errors [lsearch -all -inline -regexp $lines {[Ee]rror}]
    if {[llength $errors] > 0} {
        return [join [lrange $errors 0 2] " / "]
    }
    return [join [lrange $lines end-2 end] " / "]
}

# Read one SDC file and return its errors and warnings as problems
proc ecofix::validate::read_sdc {file} {
    # Read the constraints as after the clock tree, as sign-off does, since
    # the start is always routed
    set ::clock_tree_built 1
    utl::redirectStringBegin
    set failed [catch {::read_sdc $file} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    set problems {}
    if {$failed} {
        lappend problems "SDC $file: $message"
    }
    foreach line [split $output "\n"] {
        if {[regexp {\[(WARNING|ERROR)[^\]]*\]\s*(.*)} $line -> kind text]} {
            lappend problems "SDC $file: [string tolower $kind]: $text"
        }
    }
    return $problems
}

# The SPEF's nets must be the database's nets, and every net with two or
# more pins must be in it
proc ecofix::validate::spef_nets {spef} {
    variable shown
    set block [ord::get_db_block]
    set problems {}
    set db_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        dict set db_nets [ecofix::parasitics::key [$net getName]] [signal_pin_count $net]
    }
    set unknown {}
    set spef_nets {}
    foreach name [ecofix::parasitics::net_names] {
        dict set spef_nets $name 1
        if {![dict exists $db_nets $name]} {
            lappend unknown $name
        }
    }
    if {[llength $unknown] > 0} {
        lappend problems "SPEF $spef has [count [llength $unknown] net] that the database lacks\
            (first: [join [lrange $unknown 0 [expr {$shown - 1}]] {, }])"
    }
    set missing {}
    dict for {name pins} $db_nets {
        if {$pins > 1 && ![dict exists $spef_nets $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        lappend problems "SPEF $spef lacks [count [llength $missing] net] of the database\
            (first: [join [lrange $missing 0 [expr {$shown - 1}]] {, }])"
    }
    return $problems
}
