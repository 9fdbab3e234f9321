# Run file reader

namespace eval ecofix::runfile {
    variable defaults {
        area_pct 3
        setup_margin_ps 10
        hold_margin_ps 0
        noise_ps 7
        hold_noise_ps 7
        search_radius_um 10
        nudge_window_um 5
        rounds 3
        candidates 4
        setup_sweeps 8
        setup_minutes 60
        route_retries 2
        widen_nets 50
        widen_wire_ps 3
        group_wire_ps -1
        repeater_wire_ps 20
        skew_levels 2
        hold_all_wires 1
    }

    # Option value checks as {type minimum maximum}, an empty bound open
    variable option_types {
        area_pct {double 0 {}}
        setup_margin_ps {double {} {}}
        hold_margin_ps {double {} {}}
        noise_ps {double 0 {}}
        hold_noise_ps {double 0 {}}
        search_radius_um {double 0 {}}
        nudge_window_um {double 0 {}}
        rounds {integer 1 {}}
        candidates {integer 1 {}}
        setup_sweeps {integer 1 {}}
        setup_minutes {double 0 {}}
        route_retries {integer 0 {}}
        widen_nets {integer 0 {}}
        widen_wire_ps {double 0 {}}
        group_wire_ps {double {} {}}
        repeater_wire_ps {double {} {}}
        skew_levels {integer 0 {}}
        hold_all_wires {integer 0 1}
    }

    variable state
}

proc ecofix::runfile::read {path} {
    variable defaults
    variable state

    if {![file isfile $path]} {
        ecofix::fail "run file $path does not exist"
    }
    set path [file normalize $path]
    set state [dict create folder [file dirname $path] options $defaults \
        corners {} modes {}]

    set channel [open $path r]
    set script [::read $channel]
    close $channel

    # Build a safe interpreter that holds only the run file's commands
    set interp [interp create -safe]
    foreach command [$interp eval {info commands}] {
        $interp hide $command
    }
    foreach command {design corner mode cells route option output clock_check} {
        $interp alias $command ecofix::runfile::cmd_$command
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
        ecofix::fail "[file tail $path] line $line: $message"
    }

    return [finish $path]
}

# Check the collected commands and build the configuration
proc ecofix::runfile::finish {path} {
    variable state
    set where [file tail $path]

    foreach command {design cells route output} {
        if {![dict exists $state $command]} {
            ecofix::fail "$where: the command $command is missing"
        }
    }
    if {[dict size [dict get $state modes]] == 0} {
        ecofix::fail "$where: no mode is defined"
    }
    foreach role {slow fast} {
        set found 0
        dict for {name corner} [dict get $state corners] {
            if {[dict get $corner role] eq $role} {
                set found 1
            }
        }
        if {!$found} {
            ecofix::fail "$where: no corner has the role $role"
        }
    }

    set scenes {}
    foreach mode [dict keys [dict get $state modes]] {
        foreach corner [dict keys [dict get $state corners]] {
            lappend scenes $mode/$corner
        }
    }

    return [dict create \
        design [dict get $state design] \
        corners [dict get $state corners] \
        modes [dict get $state modes] \
        scenes $scenes \
        cells [dict get $state cells] \
        route [dict get $state route] \
        options [dict get $state options] \
        output [dict get $state output] \
        clock_check [expr {[dict exists $state clock_check] ? [dict get $state clock_check] : {}}] \
        runfile $path]
}

# Parse -name value pairs against the options a command takes
proc ecofix::runfile::parse {command arguments names} {
    if {[llength $arguments] % 2 != 0} {
        error "$command: options must come in pairs of -name value"
    }
    set values {}
    foreach {name value} $arguments {
        if {[string index $name 0] ne "-" \
                || [string range $name 1 end] ni $names} {
            error "$command: unknown option $name (expected -[join $names {, -}])"
        }
        set key [string range $name 1 end]
        if {[dict exists $values $key]} {
            error "$command: option $name is given twice"
        }
        dict set values $key $value
    }
    foreach key $names {
        if {![dict exists $values $key]} {
            error "$command: option -$key is missing"
        }
    }
    return $values
}

proc ecofix::runfile::path {command option name} {
    variable state
    if {$name eq ""} {
        error "$command: option -$option is empty"
    }
    set full [file normalize [file join [dict get $state folder] $name]]
    if {![file isfile $full]} {
        error "$command: file $name of -$option does not exist"
    }
    return $full
}

proc ecofix::runfile::paths {command option names} {
    if {[catch {llength $names}] || [llength $names] == 0} {
        error "$command: option -$option needs at least one file"
    }
    set result {}
    foreach name $names {
        lappend result [path $command $option $name]
    }
    return $result
}

proc ecofix::runfile::check_name {command name} {
    if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $name]} {
        error "$command: name \"$name\" must be a letter followed by letters, digits or underscores"
    }
}

proc ecofix::runfile::cmd_design {args} {
    variable state
    if {[dict exists $state design]} {
        error "design: given twice"
    }
    set values [parse design $args {db verilog top}]
    if {![regexp {^\S+$} [dict get $values top]]} {
        error "design: -top must be a module name"
    }
    dict set state design [dict create \
        db [path design db [dict get $values db]] \
        verilog [path design verilog [dict get $values verilog]] \
        top [dict get $values top]]
    return
}

proc ecofix::runfile::cmd_corner {args} {
    variable state
    if {[llength $args] < 1} {
        error "corner: a name is missing"
    }
    set name [lindex $args 0]
    check_name corner $name
    if {[dict exists $state corners $name]} {
        error "corner: $name is defined twice"
    }
    set values [parse "corner $name" [lrange $args 1 end] {role liberty spef}]
    set role [dict get $values role]
    if {$role ni {slow fast}} {
        error "corner $name: -role must be slow or fast, not \"$role\""
    }
    dict set state corners $name [dict create \
        role $role \
        liberty [paths "corner $name" liberty [dict get $values liberty]] \
        spef [path "corner $name" spef [dict get $values spef]]]
    return
}

proc ecofix::runfile::cmd_mode {args} {
    variable state
    if {[llength $args] < 1} {
        error "mode: a name is missing"
    }
    set name [lindex $args 0]
    check_name mode $name
    if {[dict exists $state modes $name]} {
        error "mode: $name is defined twice"
    }
    set values [parse "mode $name" [lrange $args 1 end] {sdc}]
    dict set state modes $name [dict create \
        sdc [paths "mode $name" sdc [dict get $values sdc]]]
    return
}

proc ecofix::runfile::cmd_cells {args} {
    variable state
    if {[dict exists $state cells]} {
        error "cells: given twice"
    }
    set values [parse cells $args {allow dont_use buffers delays}]
    foreach key {allow dont_use buffers delays} {
        if {[catch {llength [dict get $values $key]}]} {
            error "cells: -$key must be a list"
        }
    }
    foreach key {allow buffers delays} {
        if {[llength [dict get $values $key]] == 0} {
            error "cells: -$key needs at least one entry"
        }
    }

    # Keep lists on one line, since the change list and child processes
    # carry them as single arguments
    foreach key {allow dont_use buffers delays} {
        dict set values $key [list {*}[dict get $values $key]]
    }
    dict set state cells $values
    return
}

proc ecofix::runfile::cmd_route {args} {
    variable state
    if {[dict exists $state route]} {
        error "route: given twice"
    }
    set values [parse route $args \
        {min_layer max_layer clock_min_layer rcx_rules layer_rc fill}]
    foreach key {min_layer max_layer clock_min_layer} {
        if {![regexp {^\S+$} [dict get $values $key]]} {
            error "route: -$key must be a layer name"
        }
    }
    if {[catch {llength [dict get $values fill]}] \
            || [llength [dict get $values fill]] == 0} {
        error "route: -fill needs at least one cell"
    }
    dict set values fill [list {*}[dict get $values fill]]
    dict set values rcx_rules [path route rcx_rules [dict get $values rcx_rules]]
    dict set values layer_rc [path route layer_rc [dict get $values layer_rc]]
    dict set state route $values
    return
}

proc ecofix::runfile::cmd_option {args} {
    variable state
    variable option_types
    if {[llength $args] != 2} {
        error "option: expected a name and a value"
    }
    lassign $args name value
    if {![dict exists $option_types $name]} {
        error "option: unknown option $name (expected one of [join [lsort [dict keys $option_types]] {, }])"
    }
    lassign [dict get $option_types $name] type minimum maximum
    if {![string is $type -strict $value]} {
        error "option $name: \"$value\" is not [expr {$type eq "integer" ? "an integer" : "a number"}]"
    }
    if {$minimum ne "" && $value < $minimum} {
        error "option $name: $value is below $minimum"
    }
    if {$maximum ne "" && $value > $maximum} {
        error "option $name: $value is above $maximum"
    }
    dict set state options $name $value
    return
}

proc ecofix::runfile::cmd_output {args} {
    variable state
    if {[dict exists $state output]} {
        error "output: given twice"
    }
    if {[llength $args] != 1 || [lindex $args 0] eq ""} {
        error "output: expected one folder"
    }
    dict set state output [file normalize \
        [file join [dict get $state folder] [lindex $args 0]]]
    return
}

# The typical Liberty and the clock-pin slew limit that the clock check of
# useful skew times with
proc ecofix::runfile::cmd_clock_check {args} {
    variable state
    if {[dict exists $state clock_check]} {
        error "clock_check: given twice"
    }
    set values [parse clock_check $args {liberty slew_ps}]
    set limit [dict get $values slew_ps]
    if {![string is double -strict $limit] || $limit <= 0} {
        error "clock_check: -slew_ps must be a number above 0, not \"$limit\""
    }
    dict set state clock_check [dict create \
        liberty [paths clock_check liberty [dict get $values liberty]] \
        slew_ps $limit]
    return
}
