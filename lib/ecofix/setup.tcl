# Setup repair

namespace eval ecofix::setup {
    # Slack in ps that a trial may cost a figure without counting as worse
    variable tolerance_ps 0.05

    # Endpoints asked of each slow scene in a sweep
    variable endpoint_count 2000

    # Liberty figures of the controller's cells, by master and port
    variable families {}
    variable family_of
    variable port_drive
    variable port_intrinsic
    variable port_cap
    variable commutes
    variable sequential

    variable trial_count 0

    # End of the pass's share of the run's setup time, in ms of the clock
    variable deadline {}

    # Summed slow TNS in ps that a trial must gain when it brings no scene
    # closer to its target. The pass sets it to noise_ps.
    variable least_gain_ps 0.0

    # Nets that carry the widening rule, counted at the start of the pass
    variable widened 0

    # A widened net is ranked as two sites of area. It adds no cell, but it
    # takes routing tracks and forces a reroute, so at equal gain a Vt swap
    # or a pin swap (one site) goes first.
    variable widen_sites 2
}

# Scenes and names

proc ecofix::setup::scenes {config role} {
    set result {}
    foreach scene [dict get $config scenes] {
        set corner [lindex [split $scene /] 1]
        if {[dict get $config corners $corner role] eq $role} {
            lappend result $scene
        }
    }
    return $result
}

# Database name of an instance that a worker names in the timer's terms
proc ecofix::setup::db_inst {name} {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "ecofix::setup: no instance $name in the controller"
    }
    return [[sta::sta_to_db_inst $inst] getName]
}

proc ecofix::setup::db_pin {record} {
    return "[db_inst [dict get $record instance]]/[dict get $record port]"
}

proc ecofix::setup::fresh_name {state_var kind} {
    upvar 1 $state_var state
    set block [ord::get_db_block]
    while 1 {
        set serial [expr {[dict exists $state serial] ? [dict get $state serial] + 1 : 1}]
        dict set state serial $serial
        set round [dict get $state round]
        set inst "ecofix_r${round}_${kind}_$serial"
        set net "ecofix_r${round}_net_$serial"
        if {[$block findInst $inst] eq "NULL" && [$block findNet $net] eq "NULL"} {
            return [list $inst $net]
        }
    }
}

# Options and figures the passes share

proc ecofix::setup::option {config name} {
    return [dict get $config options $name]
}

# The slack error of the estimate measured at the last route, or zero
# before the first route.
proc ecofix::setup::estimate_error {state} {
    if {[dict exists $state estimate_error slack_ps]} {
        return [dict get $state estimate_error slack_ps]
    }
    return 0.0
}

proc ecofix::setup::allowed {config name} {
    set ok 0
    foreach pattern [dict get $config cells allow] {
        if {[string match $pattern $name]} {
            set ok 1
            break
        }
    }
    foreach pattern [dict get $config cells dont_use] {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    if {!$ok} {
        return 0
    }
    set master [[ord::get_db] findMaster $name]
    return [expr {$master ne "NULL" && $master ne ""}]
}

# Cell families

# Group the controller's Liberty cells by their pins and functions. Cells of
# one family and one library are sizes of each other.
proc ecofix::setup::learn_cells {} {
    variable families
    variable family_of
    variable port_drive
    variable port_intrinsic
    variable port_cap
    variable sequential
    if {$families ne {}} {
        return
    }
    foreach cell [get_lib_cells */*] {
        set name [get_name $cell]
        set ports {}
        set inputs {}
        set functions {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            set direction [sta::liberty_port_direction $port]
            set port_name [get_name $port]
            if {$direction eq "output"} {
                set port_drive($name,$port_name) [get_property $port drive_resistance]
                set port_intrinsic($name,$port_name) [get_property $port intrinsic_delay]
                lappend ports "$port_name:output:[$port function]"
                lappend functions [$port function]
            } elseif {$direction eq "input"} {
                set port_cap($name,$port_name) [get_property $port capacitance]
                lappend ports "$port_name:input"
                lappend inputs $port_name
            }
        }
        $iterator finish

        # Flag cells whose outputs follow an internal state
        set sequential($name) 0
        foreach function $functions {
            foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
                if {$word ni $inputs} {
                    set sequential($name) 1
                }
            }
        }
        set signature [lsort $ports]
        set family_of($name) [list [get_name [$cell liberty_library]] $signature]
        dict lappend families $signature $name
    }
}

# The platform names a cell by function and size, then its threshold
# voltage after the last underscore (NAND2x1_ASAP7_75t_R).
proc ecofix::setup::base_name {name} {
    return [string range $name 0 [string last _ $name]]
}

# The name without its drive strength (DFFHQ_ASAP7_75t_R for
# DFFHQx4_ASAP7_75t_R)
proc ecofix::setup::stem {name} {
    regsub {x[0-9p]+f?_} $name _ result
    return $result
}

proc ecofix::setup::width {name} {
    return [[[ord::get_db] findMaster $name] getWidth]
}

# Masters of the same family that differ from MASTER, with their library,
# width and drive at PORT
proc ecofix::setup::relatives {config master port} {
    variable families
    variable family_of
    variable port_drive
    variable sequential
    learn_cells
    if {![info exists family_of($master)] || ![info exists port_drive($master,$port)]} {
        return {}
    }
    lassign $family_of($master) library signature
    set result {}
    foreach name [dict get $families $signature] {
        if {$name eq $master || ![allowed $config $name]} {
            continue
        }

        # Flip-flops, latches and flops of the other clock edge share pins
        # and output functions, so a sequential cell keeps its own kind.
        if {$sequential($master) && [stem [base_name $name]] ne [stem [base_name $master]]} {
            continue
        }
        lappend result [dict create name $name same_library \
            [expr {[lindex $family_of($name) 0] eq $library}] \
            vt_variant [expr {[base_name $name] eq [base_name $master] && [width $name] == [width $master]}] \
            drive $port_drive($name,$port)]
    }
    return $result
}

# Variants for setup: the stronger Vt flavours of the same footprint, and
# every other size in the same library. A smaller size can win where its
# lower input load speeds up the stage before, so the gain estimate
# decides rather than the drive.
proc ecofix::setup::variants {config master port} {
    variable port_drive
    set swaps {}
    set sizes {}
    foreach item [relatives $config $master $port] {
        if {[dict get $item name] in [dict get $config cells delays]} {
            continue
        }
        if {[dict get $item vt_variant]} {
            if {[dict get $item drive] < $port_drive($master,$port)} {
                lappend swaps [list [dict get $item name] [dict get $item drive]]
            }
        } elseif {[dict get $item same_library]} {
            lappend sizes [list [dict get $item name] [dict get $item drive]]
        }
    }
    set swaps [lsort -real -decreasing -index 1 $swaps]
    set sizes [lsort -real -decreasing -index 1 $sizes]
    return [list [lmap item $swaps {lindex $item 0}] [lmap item $sizes {lindex $item 0}]]
}

# First output port of a master, for registers whose output is not on
# the path
proc ecofix::setup::output_port {master} {
    variable port_drive
    learn_cells
    foreach key [lsort [array names port_drive $master,*]] {
        return [lindex [split $key ,] end]
    }
    return ""
}

# Local delay estimate

# Stage delay at a load in ps from the Liberty port figures. The drive
# resistance is in kohm and the load in fF, so their product is in ps.
proc ecofix::setup::stage_delay {master port load} {
    variable port_drive
    variable port_intrinsic
    learn_cells
    if {![info exists port_drive($master,$port)]} {
        return {}
    }
    return [expr {$port_intrinsic($master,$port) + $port_drive($master,$port) * $load}]
}

proc ecofix::setup::input_cap {master port} {
    variable port_cap
    learn_cells
    if {![info exists port_cap($master,$port)]} {
        return 0.0
    }
    return $port_cap($master,$port)
}

proc ecofix::setup::drive {master port} {
    variable port_drive
    learn_cells
    if {$master eq "" || ![info exists port_drive($master,$port)]} {
        return 0.0
    }
    return $port_drive($master,$port)
}

# Gain in ps of changing the master of a stage: its own delay plus the
# change of load that the previous driver sees.
proc ecofix::setup::swap_gain {stage to} {
    set old [stage_delay [dict get $stage master] [dict get $stage out_port] [dict get $stage load]]
    set new [stage_delay $to [dict get $stage out_port] [dict get $stage load]]
    if {$old eq {} || $new eq {}} {
        return {}
    }
    set extra [expr {[input_cap $to [dict get $stage in_port]] - [input_cap [dict get $stage master] [dict get $stage in_port]]}]
    return [expr {$old - $new - [dict get $stage previous_drive] * $extra}]
}

# Commutative inputs

# True when exchanging inputs A and B leaves the function of every output
# unchanged, found from the truth table of the Liberty function.
proc ecofix::setup::commutative {master a b} {
    variable commutes
    if {[info exists commutes($master,$a,$b)]} {
        return $commutes($master,$a,$b)
    }
    set cell [get_lib_cells */$master]
    set functions {}
    set inputs {}
    set iterator [[lindex $cell 0] liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set direction [sta::liberty_port_direction $port]
        if {$direction eq "output"} {
            lappend functions [$port function]
        } elseif {$direction eq "input"} {
            lappend inputs [get_name $port]
        }
    }
    $iterator finish
    set result [expr {$a in $inputs && $b in $inputs && [llength $inputs] <= 8}]
    foreach function $functions {
        if {!$result} {
            break
        }
        if {$function eq ""} {
            set result 0
            break
        }
        set expression [liberty_expr $function]
        set count [llength $inputs]
        for {set row 0} {$row < (1 << $count) && $result} {incr row} {
            set values {}
            set swapped {}
            for {set bit 0} {$bit < $count} {incr bit} {
                dict set values [lindex $inputs $bit] [expr {($row >> $bit) & 1}]
            }
            set swapped $values
            dict set swapped $a [dict get $values $b]
            dict set swapped $b [dict get $values $a]
            if {[eval_function $expression $values] != [eval_function $expression $swapped]} {
                set result 0
            }
        }
    }
    set commutes($master,$a,$b) $result
    return $result
}

# Turn a Liberty function into a Tcl expression over $v(NAME)
proc ecofix::setup::liberty_expr {function} {
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$v(\1)} text
    return [string map {! ! * && + || ^ ^ & &&} $text]
}

proc ecofix::setup::eval_function {expression values} {
    array set v $values
    return [expr {!!([expr $expression])}]
}

# Candidates

# Split a path into stages of one input and one output pin on a cell
proc ecofix::setup::stages {path} {
    set result {}
    set previous_drive 0.0
    set count [llength $path]
    for {set index 0} {$index < $count} {incr index} {
        set record [lindex $path $index]
        if {![dict get $record driver]} {
            continue
        }
        set input {}
        if {$index > 0} {
            set before [lindex $path [expr {$index - 1}]]
            if {[dict get $before instance] eq [dict get $record instance] && [dict get $record instance] ne ""} {
                set input $before
            }
        }
        set next {}
        if {$index + 1 < $count} {
            set next [lindex $path [expr {$index + 1}]]
        }
        set load [expr {[dict exists $record load] ? [dict get $record load] : 0.0}]
        set stage [dict create instance [dict get $record instance] master [dict get $record master] \
            out_port [dict get $record port] in_port [expr {$input eq {} ? "" : [dict get $input port]}] \
            out $record in $input next $next load $load previous_drive $previous_drive \
            fanout [expr {[dict exists $record fanout] ? [dict get $record fanout] : 0}]]
        lappend result $stage
        set previous_drive [drive [dict get $record master] [dict get $record port]]
    }
    return $result
}

# Instances that no edit may change
proc ecofix::setup::touchable {state name} {
    if {$name eq "" || $name in [dict get $state barred]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return 0
    }
    return [expr {![catch {ecofix::edits::check_inst $inst}]}]
}

proc ecofix::setup::net_touchable {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {![catch {ecofix::edits::check_net $net}]}]
}

proc ecofix::setup::db_net_of {pin} {
    set net [[ecofix::edits::iterm $pin] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

# Every candidate on one path as a dict: kind, the estimated gain in ps,
# the added area and what placing it needs. Nothing is placed here.
proc ecofix::setup::candidates {config state scene path blocked_var} {
    upvar 1 $blocked_var blocked
    set result {}
    set buffers [dict get $config cells buffers]
    foreach stage [stages $path] {
        set name [dict get $stage instance]
        set combinational [expr {[dict get $stage in] ne {}}]
        if {$name eq ""} {
            set inst ""
        } else {
            set inst [db_inst $name]
        }
        set touch [expr {$inst ne "" && [touchable $state $inst]}]
        if {$combinational && !$touch} {
            dict incr blocked dont_touch
        }

        # Vt swaps and resizes of the stage
        set master [dict get $stage master]
        set port [dict get $stage out_port]
        set register [expr {!$combinational && $touch && [is_sequential $master]}]
        if {($combinational || $register) && $touch} {
            lassign [variants $config $master $port] swaps sizes
            if {$register} {
                set sizes {}
            }
            set stronger 0
            foreach to $sizes {
                if {[drive $to $port] < [drive $master $port]} {
                    set stronger 1
                }
            }
            if {$swaps eq {} && !$stronger} {
                dict incr blocked at_max_drive
            }
            foreach to $swaps {
                set gain [swap_gain $stage $to]
                if {$gain ne {} && $gain > 0} {
                    lappend result [dict create kind swap_vt inst $inst object $inst \
                        from $master to $to gain $gain area 0.0]
                }
            }
            foreach to $sizes {
                set gain [swap_gain $stage $to]
                if {$gain ne {} && $gain > 0} {
                    lappend result [dict create kind resize inst $inst object $inst \
                        from [dict get $stage master] to $to gain $gain area [expr {[ecofix::area::master_area $to] - [ecofix::area::master_area [dict get $stage master]]}]]
                }
            }
        }

        # Wider wire on the stage's net
        set next [dict get $stage next]
        set widen [widen_candidate $config $state $stage $inst]
        if {$widen ne {}} {
            lappend result $widen
        }

        # Repeater along a long single-load net
        set repeater [ecofix::repeater::candidate $config $state $stage]
        if {$repeater ne {}} {
            lappend result $repeater
        }

        # Off-path loads and clones of the driver
        if {$next eq {} || [dict get $stage fanout] < 2 || [dict get $next instance] eq ""} {
            continue
        }
        set on_path [db_pin $next]
        set net [db_net_of $on_path]
        if {![net_touchable $net]} {
            dict incr blocked dont_touch
            continue
        }
        lappend result [dict create kind split object $net stage $stage \
            on_path $on_path gain {} area 0.0 buffers $buffers]
        if {$combinational && $touch} {
            lappend result [dict create kind clone inst $inst object $inst master [dict get $stage master] \
                stage $stage on_path $on_path gain {} \
                area [ecofix::area::master_area [dict get $stage master]]]
        }

        # Groups of loads by location, the on-path load with them
        set threshold [option $config group_wire_ps]
        set wire [expr {[dict get $next arrival] - [dict get $stage out arrival]}]
        if {$threshold < 0 || $wire < $threshold} {
            continue
        }
        foreach count {2 4} {
            set groups [load_partition $net $count]
            if {$groups ne {}} {
                lappend result [dict create kind tree object $net net $net stage $stage group 1 \
                    on_path $on_path gain {} area 0.0 buffers $buffers groups $groups]
            }
        }
        foreach group [load_groups $net $on_path] {
            lappend result [dict create kind split object $net stage $stage group 1 \
                on_path $on_path gain {} area 0.0 buffers $buffers loads $group]
            if {$combinational && $touch} {
                lappend result [dict create kind clone inst $inst object $inst master [dict get $stage master] \
                    stage $stage on_path $on_path gain {} group 1 loads $group \
                    area [ecofix::area::master_area [dict get $stage master]]]
            }
        }
    }

    # Vt swap of the capturing register
    set capture [register_candidates $config $state $path]
    if {$capture ne {}} {
        lappend result {*}$capture
    }

    # Pin swaps of commutative inputs on the path
    foreach stage [stages $path] {
        set input [dict get $stage in]
        if {$input eq {}} {
            continue
        }
        set inst [db_inst [dict get $stage instance]]
        if {![touchable $state $inst]} {
            continue
        }
        lappend result [dict create kind swap_pins inst $inst object $inst sta_inst [dict get $stage instance] \
            master [dict get $stage master] port [dict get $stage in_port] \
            out_port [dict get $stage out_port] gain {} area 0.0]
    }
    return $result
}

# A widening candidate for the net from the stage's output to the next pin
# on the path, when its wire delay reaches widen_wire_ps and the run has
# widened fewer than widen_nets nets
proc ecofix::setup::widen_candidate {config state stage inst} {
    variable widened
    set next [dict get $stage next]
    if {$next eq {} || $widened >= [option $config widen_nets]} {
        return {}
    }

    # A step from one output of a cell to another, such as a full adder's
    # CON to SN, is a cell arc and has no wire
    if {[dict get $next driver]} {
        return {}
    }
    set wire [expr {[dict get $next arrival] - [dict get $stage out arrival]}]
    if {$wire < [option $config widen_wire_ps]} {
        return {}
    }
    if {$inst ne "" && $inst in [dict get $state barred]} {
        return {}
    }
    if {[dict get $next instance] eq ""} {
        set bterm [[ord::get_db_block] findBTerm [dict get $next pin]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            return {}
        }
        set net [[$bterm getNet] getName]
    } else {
        set net [db_net_of [db_pin $next]]
    }
    set object [[ord::get_db_block] findNet $net]
    if {$object eq "NULL" || [catch {ecofix::edits::check_net $object}]
            || [$object getSigType] ne "SIGNAL" || [ecofix::edits::rule_of $object] ne ""} {
        return {}
    }
    return [dict create kind widen object $net net $net load [dict get $next pin] \
        wire $wire stage $stage layers [widen_layers $config] gain {} area 0.0]
}

# Loads of NET grouped by location around the on-path pin: the half of a
# median cut along the longer side of their bounding box, then the quarter
# from the same cut of that half. Groups of one load are the plain clone.
proc ecofix::setup::load_groups {net on_path} {
    set topology [ecofix::electrical::topology $net]
    if {$topology eq {}} {
        return {}
    }
    set loads {}
    foreach load [dict get $topology loads] {
        lassign $load pin location
        lappend loads [list $pin {*}$location]
    }
    set result {}
    set group $loads
    while {[llength $group] >= 4 && [llength $result] < 2} {
        set group [median_half $group $on_path]
        if {[llength $group] < 2} {
            break
        }
        lappend result [lmap item $group {lindex $item 0}]
    }
    return $result
}

# Every load of NET in COUNT groups (2 or 4) by median cuts, each group
# cut along its own longer side. Empty when the net has fewer than two
# loads a group.
proc ecofix::setup::load_partition {net count} {
    set topology [ecofix::electrical::topology $net]
    if {$topology eq {} || [llength [dict get $topology loads]] < 2 * $count} {
        return {}
    }
    set loads {}
    foreach load [dict get $topology loads] {
        lassign $load pin location
        lappend loads [list $pin {*}$location]
    }
    set groups [list $loads]
    while {[llength $groups] < $count} {
        set next {}
        foreach group $groups {
            lassign [median_cut $group] lower upper
            lappend next $lower $upper
        }
        set groups $next
    }
    return [lmap group $groups {lmap item $group {lindex $item 0}}]
}

# LOADS ({pin x y} each) cut at the median along the longer side of their
# bounding box, as {lower upper}. The lower half takes the smaller count.
proc ecofix::setup::median_cut {loads} {
    set xs [lmap item $loads {lindex $item 1}]
    set ys [lmap item $loads {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -index 0 $loads]]
    set cut [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# The half of LOADS ({pin x y} each) that holds ON_PATH, cut at the median
# along the longer side of their bounding box. The lower half takes the
# smaller count.
proc ecofix::setup::median_half {loads on_path} {
    lassign [median_cut $loads] lower upper
    foreach item $lower {
        if {[lindex $item 0] eq $on_path} {
            return $lower
        }
    }
    return $upper
}

proc ecofix::setup::is_sequential {master} {
    variable sequential
    learn_cells
    return [expr {[info exists sequential($master)] && $sequential($master)}]
}

# A faster Vt of the register at the end of the path lowers its setup time.
# Liberty gives no setup figure to the estimate, so the gain is taken as
# the intrinsic delay saved at its output, less the load added to the last
# stage.
proc ecofix::setup::register_candidates {config state path} {
    set end [lindex $path end]
    if {$end eq {} || [dict get $end instance] eq "" || [dict get $end driver]} {
        return {}
    }
    set master [dict get $end master]
    if {![is_sequential $master]} {
        return {}
    }
    set inst [db_inst [dict get $end instance]]
    if {![touchable $state $inst]} {
        return {}
    }
    set output [output_port $master]
    if {$output eq ""} {
        return {}
    }
    set previous 0.0
    foreach record [lreverse [lrange $path 0 end-1]] {
        if {[dict get $record driver]} {
            set previous [drive [dict get $record master] [dict get $record port]]
            break
        }
    }
    set stage [dict create master $master out_port $output in_port [dict get $end port] \
        load 0.0 previous_drive $previous]
    set result {}
    lassign [variants $config $master $output] swaps
    foreach to $swaps {
        set gain [swap_gain $stage $to]
        if {$gain ne {} && $gain > 0} {
            lappend result [dict create kind swap_vt inst $inst object $inst \
                from $master to $to gain $gain area 0.0]
        }
    }
    return $result
}

# Fill in the gain of split, clone and pin-swap candidates, which need the
# slow scene's view of the loads and arcs, and drop those that cannot gain
proc ecofix::setup::estimate {config scene candidates} {
    set result {}
    foreach candidate $candidates {
        switch -- [dict get $candidate kind] {
            swap_vt - resize {
                lappend result $candidate
            }
            tree {
                set candidate [estimate_tree $config $scene $candidate]
                if {$candidate ne {}} {
                    lappend result $candidate
                }
            }
            split - clone {
                if {[dict exists $candidate group]} {
                    set candidate [estimate_group $config $scene $candidate]
                } else {
                    set candidate [estimate_split $config $scene $candidate]
                }
                if {$candidate ne {}} {
                    lappend result $candidate
                }
            }
            swap_pins {
                foreach candidate [estimate_pin_swap $scene $candidate] {
                    lappend result $candidate
                }
            }
            widen {
                set candidate [estimate_widen $config $scene $candidate]
                if {$candidate ne {}} {
                    lappend result $candidate
                }
            }
            repeater {
                set candidate [ecofix::repeater::estimate $config $scene $candidate]
                if {$candidate ne {}} {
                    lappend result $candidate
                }
            }
        }
    }
    return $result
}

# The Elmore delay that widening saves to the on-path load, plus the
# driver's delay on the capacitance it removes
proc ecofix::setup::estimate_widen {config scene candidate} {
    lassign [dict get $candidate layers] bottom top
    set effect [ecofix::proc::ask $scene [list ecofix::parasitics::widen_effect \
        [dict get $candidate net] [dict get $candidate load] $bottom $top]]
    if {$effect eq {}} {
        return {}
    }
    set stage [dict get $candidate stage]
    set drive [drive [dict get $stage master] [dict get $stage out_port]]
    set gain [expr {[dict get $effect before_ps] - [dict get $effect after_ps]
        + $drive * ([dict get $effect before_ff] - [dict get $effect after_ff])}]
    if {$gain <= 0} {
        return {}
    }
    return [dict replace $candidate gain $gain]
}

# The rule widens the run's signal routing layers
proc ecofix::setup::widen_layers {config} {
    return [list [dict get $config route min_layer] [dict get $config route max_layer]]
}

proc ecofix::setup::estimate_split {config scene candidate} {
    set stage [dict get $candidate stage]
    set driver [dict get $stage out]
    set loads [ecofix::proc::ask $scene [list ecofix::query::loads [dict get $driver pin]]]
    set on_path [dict get $candidate on_path]
    set pins_total 0.0
    foreach load $loads {
        set pins_total [expr {$pins_total + [dict get $load cap]}]
    }
    set wire [expr {max(0.0, [dict get $stage load] - $pins_total)}]
    set wire_share [expr {[llength $loads] > 0 ? $wire / [llength $loads] : 0.0}]
    set drive [drive [dict get $stage master] [dict get $stage out_port]]
    if {$drive <= 0} {
        set drive [drive [dict get $driver master] [dict get $driver port]]
    }

    # Loads that can take a buffer's delay
    set moved {}
    set moved_cap 0.0
    set path_slack {}
    foreach load $loads {
        set name [dict get $load pin]
        if {[string first / $name] < 0} {
            continue
        }
        set slash [string last / $name]
        set db_name "[db_inst [string range $name 0 [expr {$slash - 1}]]]/[string range $name [expr {$slash + 1}] end]"
        if {$db_name eq $on_path} {
            set path_slack [dict get $load setup]
            continue
        }
        if {[[[ecofix::edits::iterm $db_name] getInst] isDoNotTouch]} {
            continue
        }
        lappend moved [list $db_name [dict get $load setup] [dict get $load cap]]
    }
    if {$moved eq {} || $path_slack eq {}} {
        return {}
    }

    if {[dict get $candidate kind] eq "split"} {
        set best {}
        foreach buffer [dict get $candidate buffers] {
            if {![allowed $config $buffer]} {
                continue
            }
            set ports [ecofix::edits::signal_mterms [[ord::get_db] findMaster $buffer]]
            lassign $ports inputs outputs
            set cin [input_cap $buffer [lindex $inputs 0]]
            set chosen {}
            set cap 0.0
            foreach item $moved {
                lassign $item pin slack pin_cap
                set delay [stage_delay $buffer [lindex $outputs 0] [expr {$cap + $pin_cap + $wire_share}]]
                if {$delay ne {} && $slack - $delay > max(0.0, $path_slack)} {
                    lappend chosen $pin
                    set cap [expr {$cap + $pin_cap + $wire_share}]
                }
            }
            if {$chosen eq {}} {
                continue
            }
            set gain [expr {$drive * ($cap - $cin)}]
            if {$gain > 0 && ($best eq {} || $gain > [dict get $best gain])} {
                set best [dict create gain $gain master $buffer loads $chosen \
                    area [ecofix::area::master_area $buffer]]
            }
        }
        if {$best eq {}} {
            return {}
        }
        return [dict merge $candidate $best [dict create net [dict get $candidate object]]]
    }

    # A clone takes the on-path load alone, so the driver keeps the rest
    set cap 0.0
    foreach item $moved {
        set cap [expr {$cap + [lindex $item 2] + $wire_share}]
    }
    set previous [dict get $stage previous_drive]
    set cin [input_cap [dict get $stage master] [dict get $stage in_port]]
    set gain [expr {$drive * $cap - $previous * $cin}]
    if {$gain <= 0} {
        return {}
    }
    return [dict merge $candidate [dict create gain $gain loads [list $on_path]]]
}

# A group of loads, the on-path load among them, taken by a clone or a
# buffer. The score leaves out the wire resistance that the split removes,
# so it only ranks group candidates among themselves.
proc ecofix::setup::estimate_group {config scene candidate} {
    set stage [dict get $candidate stage]
    set driver [dict get $stage out]
    set loads [ecofix::proc::ask $scene [list ecofix::query::loads [dict get $driver pin]]]
    set pins_total 0.0
    foreach load $loads {
        set pins_total [expr {$pins_total + [dict get $load cap]}]
    }
    set wire [expr {max(0.0, [dict get $stage load] - $pins_total)}]
    set wire_share [expr {[llength $loads] > 0 ? $wire / [llength $loads] : 0.0}]
    set drive [drive [dict get $stage master] [dict get $stage out_port]]
    if {$drive <= 0} {
        set drive [drive [dict get $driver master] [dict get $driver port]]
    }

    # Capacitance that leaves the driver's net
    set group [dict get $candidate loads]
    set cap 0.0
    set found 0
    foreach load $loads {
        set name [dict get $load pin]
        set slash [string last / $name]
        if {$slash < 0} {
            continue
        }
        set db_name "[db_inst [string range $name 0 [expr {$slash - 1}]]]/[string range $name [expr {$slash + 1}] end]"
        if {$db_name in $group} {
            set cap [expr {$cap + [dict get $load cap] + $wire_share}]
            incr found
        }
    }
    if {$found != [llength $group]} {
        return {}
    }

    if {[dict get $candidate kind] eq "clone"} {
        set cin [input_cap [dict get $stage master] [dict get $stage in_port]]
        set gain [expr {$drive * $cap - [dict get $stage previous_drive] * $cin}]
        return [dict replace $candidate gain $gain]
    }

    set best {}
    foreach buffer [dict get $candidate buffers] {
        if {![allowed $config $buffer]} {
            continue
        }
        lassign [ecofix::edits::signal_mterms [[ord::get_db] findMaster $buffer]] inputs outputs
        set delay [stage_delay $buffer [lindex $outputs 0] $cap]
        if {$delay eq {}} {
            continue
        }
        set gain [expr {$drive * ($cap - [input_cap $buffer [lindex $inputs 0]]) - $delay}]
        if {$best eq {} || $gain > [dict get $best gain]} {
            set best [dict create gain $gain master $buffer area [ecofix::area::master_area $buffer]]
        }
    }
    if {$best eq {}} {
        return {}
    }
    return [dict merge $candidate $best [dict create net [dict get $candidate object]]]
}

# Every load of the net behind one buffer a group. Each group gets the
# buffer of least delay at its load plus the delay its input adds to the
# driver. Scored like a group candidate.
proc ecofix::setup::estimate_tree {config scene candidate} {
    set stage [dict get $candidate stage]
    set driver [dict get $stage out]
    set loads [ecofix::proc::ask $scene [list ecofix::query::loads [dict get $driver pin]]]
    set pins_total 0.0
    foreach load $loads {
        set pins_total [expr {$pins_total + [dict get $load cap]}]
    }
    set wire [expr {max(0.0, [dict get $stage load] - $pins_total)}]
    set wire_share [expr {[llength $loads] > 0 ? $wire / [llength $loads] : 0.0}]
    set drive [drive [dict get $stage master] [dict get $stage out_port]]
    if {$drive <= 0} {
        set drive [drive [dict get $driver master] [dict get $driver port]]
    }
    set caps {}
    foreach load $loads {
        set name [dict get $load pin]
        set slash [string last / $name]
        if {$slash < 0} {
            continue
        }
        set db_name "[db_inst [string range $name 0 [expr {$slash - 1}]]]/[string range $name [expr {$slash + 1}] end]"
        dict set caps $db_name [expr {[dict get $load cap] + $wire_share}]
    }

    set masters {}
    set area 0.0
    set moved 0.0
    set inputs_cap 0.0
    set slowest 0.0
    foreach group [dict get $candidate groups] {
        set cap 0.0
        foreach pin $group {
            if {![dict exists $caps $pin]} {
                return {}
            }
            set cap [expr {$cap + [dict get $caps $pin]}]
        }
        set best {}
        foreach buffer [dict get $candidate buffers] {
            if {![allowed $config $buffer]} {
                continue
            }
            lassign [ecofix::edits::signal_mterms [[ord::get_db] findMaster $buffer]] inputs outputs
            set delay [stage_delay $buffer [lindex $outputs 0] $cap]
            if {$delay eq {}} {
                continue
            }
            set cin [input_cap $buffer [lindex $inputs 0]]
            set cost [expr {$delay + $drive * $cin}]
            if {$best eq {} || $cost < [lindex $best 1]} {
                set best [list $buffer $cost $delay $cin]
            }
        }
        if {$best eq {}} {
            return {}
        }
        lassign $best buffer - delay cin
        lappend masters $buffer
        set area [expr {$area + [ecofix::area::master_area $buffer]}]
        set moved [expr {$moved + $cap}]
        set inputs_cap [expr {$inputs_cap + $cin}]
        set slowest [expr {max($slowest, $delay)}]
    }
    set gain [expr {$drive * ($moved - $inputs_cap) - $slowest}]
    return [dict merge $candidate [dict create gain $gain masters $masters area $area]]
}

proc ecofix::setup::estimate_pin_swap {scene candidate} {
    set master [dict get $candidate master]
    set port [dict get $candidate port]
    set arcs [ecofix::proc::ask $scene [list ecofix::query::arcs [dict get $candidate sta_inst] [dict get $candidate out_port]]]
    set mine {}
    foreach arc $arcs {
        if {[dict get $arc port] eq $port} {
            set mine $arc
        }
    }
    if {$mine eq {}} {
        return {}
    }
    set result {}
    foreach arc $arcs {
        set other [dict get $arc port]
        if {$other eq $port || ![commutative $master $port $other]} {
            continue
        }
        set before [expr {[dict get $mine arrival] + [dict get $mine delay]}]
        set after [expr {max([dict get $mine arrival] + [dict get $arc delay], [dict get $arc arrival] + [dict get $mine delay])}]
        set gain [expr {$before - $after}]
        if {$gain > 0} {
            lappend result [dict merge $candidate [dict create pins [list $port $other] gain $gain]]
        }
    }
    return $result
}

# Commands of a candidate, placed. Returns {} with the no_room evidence
# in NO_ROOM_VAR when no legal place was found.
proc ecofix::setup::commands {state_var candidate reason no_room_var} {
    upvar 1 $state_var state
    upvar 1 $no_room_var no_room
    set block [ord::get_db_block]
    set object [dict get $reason object]
    switch -- [dict get $candidate kind] {
        repeater {
            return [ecofix::repeater::commands state $candidate $reason no_room]
        }
        widen {
            return [list [list eco::widen -net [dict get $candidate net] \
                -rule $ecofix::edits::wide_rule -layers [dict get $candidate layers] -reason $reason]]
        }
        swap_vt {
            return [list [list eco::swap_vt -inst [dict get $candidate inst] \
                -from [dict get $candidate from] -to [dict get $candidate to] -reason $reason]]
        }
        swap_pins {
            return [list [list eco::swap_pins -inst [dict get $candidate inst] \
                -pins [dict get $candidate pins] -reason $reason]]
        }
        resize {
            set inst [$block findInst [dict get $candidate inst]]
            lassign [$inst getLocation] x y
            set found [ecofix::place::find_site [dict get $candidate to] $x $y -inst [dict get $candidate inst]]
            if {[dict get $found status] ne "ok"} {
                set no_room $found
                return {}
            }
            set result [ecofix::place::move_commands $found $reason $object]
            lappend result [list eco::resize -inst [dict get $candidate inst] \
                -from [dict get $candidate from] -to [dict get $candidate to] \
                -loc [dict get $found loc] -orient [dict get $found orient] -reason $reason]
            return $result
        }
        tree {
            set result {}
            set held {}
            foreach group [dict get $candidate groups] master [dict get $candidate masters] {
                lassign [centroid $group] x y
                set found [ecofix::place::find_site $master $x $y -pins $group]
                if {[dict get $found status] ne "ok" || [dict get $found moves] ne {}} {
                    foreach key $held {
                        ecofix::place::release $key
                    }
                    set no_room $found
                    return {}
                }
                lassign [dict get $found loc] left bottom
                set cell [[ord::get_db] findMaster $master]
                set key "tree [llength $held]"
                ecofix::place::occupy $key $left $bottom [expr {$left + [$cell getWidth]}] [expr {$bottom + [$cell getHeight]}]
                lappend held $key
                lassign [fresh_name state buf] inst net
                lappend result [list eco::insert_buffer -net [dict get $candidate net] -master $master \
                    -inst $inst -new_net $net -loads $group -loc [dict get $found loc] \
                    -orient [dict get $found orient] -reason $reason]
            }
            foreach key $held {
                ecofix::place::release $key
            }
            return $result
        }
        split - clone {
            set pins [dict get $candidate loads]
            lassign [centroid $pins] x y
            set master [dict get $candidate master]
            set found [ecofix::place::find_site $master $x $y -pins $pins]
            if {[dict get $found status] ne "ok"} {
                set no_room $found
                return {}
            }
            set result [ecofix::place::move_commands $found $reason $object]
            if {[dict get $candidate kind] eq "split"} {
                lassign [fresh_name state buf] inst net
                lappend result [list eco::insert_buffer -net [dict get $candidate net] -master $master \
                    -inst $inst -new_net $net -loads $pins -loc [dict get $found loc] \
                    -orient [dict get $found orient] -reason $reason]
            } else {
                lassign [fresh_name state clone] inst net
                lappend result [list eco::clone -inst [dict get $candidate inst] -master $master \
                    -new_inst $inst -new_net $net -loads $pins -loc [dict get $found loc] \
                    -orient [dict get $found orient] -reason $reason]
            }
            return $result
        }
    }
    error "ecofix::setup: unknown candidate kind [dict get $candidate kind]"
}

proc ecofix::setup::centroid {pins} {
    set sx 0
    set sy 0
    foreach pin $pins {
        lassign [[ecofix::edits::iterm $pin] getAvgXY] found x y
        incr sx $x
        incr sy $y
    }
    set count [llength $pins]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Nets whose slew or load the commands can change, as database names
proc ecofix::setup::touched_nets {commands} {
    set block [ord::get_db_block]
    set nets {}
    foreach command $commands {
        set options [dict create {*}[lrange $command 1 end]]
        foreach key {-net -new_net} {
            if {[dict exists $options $key]} {
                lappend nets [dict get $options $key]
            }
        }
        if {[dict exists $options -inst]} {
            set inst [$block findInst [dict get $options -inst]]
            if {$inst ne "NULL"} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend nets [$net getName]
                    }
                }
            }
        }
    }
    return [lsort -unique $nets]
}

# Judging a trial

# Current figures of every scene, with a fresh baseline for judge
proc ecofix::setup::baseline {config} {
    ecofix::proc::broadcast [list ecofix::query::baseline [option $config hold_margin_ps]]
    return [ecofix::proc::broadcast [list ecofix::query::judge {} {}]]
}

# Per-scene targets. Each slow scene's TNS target is 40% of its own start
# TNS raised by a margin for the reroute, and never above zero. Its worst
# endpoint must end better than at the start by the reroute noise plus the
# estimate error.
proc ecofix::setup::targets {config state} {
    set noise [option $config noise_ps]
    set error [estimate_error $state]
    set result {}
    foreach scene [scenes $config slow] {
        set start [dict get $state start $scene]
        set start_tns [dict get $start setup_tns]
        set start_wns [dict get $start setup_wns]
        set margin [expr {$noise + [route_tns_loss $state $scene]}]
        set goal [expr {$start_wns < 0 ? $start_wns + $noise + $error : {}}]
        dict set result $scene [dict create start_tns $start_tns start_wns $start_wns \
            tns [expr {min(0.0, 0.4 * $start_tns + $margin)}] margin $margin wns $goal]
    }
    return $result
}

# TNS that the last route lost in SCENE against the prediction, or zero
# before the first route
proc ecofix::setup::route_tns_loss {state scene} {
    if {[dict exists $state estimate_error tns_scenes]} {
        foreach item [dict get $state estimate_error tns_scenes] {
            if {[dict get $item scene] eq $scene} {
                return [dict get $item tns_lost_ps]
            }
        }
    }
    return 0.0
}

# Slow scenes short of their TNS target or WNS goal
proc ecofix::setup::short {targets now} {
    set result {}
    dict for {scene target} $targets {
        set tns [dict get $now $scene setup_tns]
        set wns [dict get $now $scene setup_wns]
        if {$tns < [dict get $target tns] || ([dict get $target wns] ne {} && $wns < [dict get $target wns])} {
            lappend result $scene
        }
    }
    return $result
}

# Weight of each slow scene: the share of its start TNS still left, one
# more while it is short of its TNS target, and a WNS term while its WNS
# goal is not reached. A scene with no negative slack weighs nothing.
proc ecofix::setup::weights {targets now} {
    set result {}
    dict for {scene target} $targets {
        set tns [dict get $now $scene setup_tns]
        set start [dict get $target start_tns]
        set tns_weight [expr {$start < 0 && $tns < 0 ? double($tns) / $start : 0.0}]
        if {$tns < [dict get $target tns]} {
            set tns_weight [expr {$tns_weight + 1.0}]
        }
        set wns_weight 0.0
        if {[dict get $target wns] ne {} && [dict get $now $scene setup_wns] < [dict get $target wns]} {
            set wns_weight 1.0
        }
        dict set result $scene [list $tns_weight $wns_weight]
    }
    return $result
}

proc ecofix::setup::cleared {targets now} {
    dict for {scene weight} [weights $targets $now] {
        if {[lindex $weight 0] > 0 || [lindex $weight 1] > 0} {
            return 0
        }
    }
    return 1
}

proc ecofix::setup::out_of_time {} {
    variable deadline
    return [expr {$deadline ne {} && [clock milliseconds] >= $deadline}]
}

# The pass is done when no slow scene has negative slack or a WNS goal
# left, or when its time is spent. The clock sweep asks before each
# endpoint too.
proc ecofix::setup::met {targets now} {
    return [expr {[out_of_time] || [cleared $targets $now]}]
}

# Accept or reject a trial. Returns {} when rejected, with the reason in
# WHY_VAR, or the weighted gain of the trial.
proc ecofix::setup::accept {targets before after why_var} {
    variable tolerance_ps
    variable least_gain_ps
    upvar 1 $why_var why
    set weights [weights $targets $before]
    set score 0.0
    set closer 0
    set total 0.0
    dict for {scene result} $after {
        set old [dict get $before $scene]
        if {[dict get $result hold_worse] ne {}} {
            set why "hold in $scene: [lrange [dict get $result hold_worse] 0 2]"
            return {}
        }
        if {[dict get $result electrical_new] ne {}} {
            set why "electrical in $scene: [lrange [dict get $result electrical_new] 0 2]"
            return {}
        }
        set wns_gain [expr {[dict get $result setup_wns] - [dict get $old setup_wns]}]
        if {$wns_gain < -$tolerance_ps && [dict get $result setup_wns] < 0} {
            set why "WNS in $scene from [dict get $old setup_wns] to [dict get $result setup_wns]"
            return {}
        }
        if {![dict exists $targets $scene]} {
            continue
        }
        set tns_gain [expr {[dict get $result setup_tns] - [dict get $old setup_tns]}]
        lassign [dict get $weights $scene] tns_weight wns_weight
        set behind [expr {[dict get $old setup_tns] < [dict get $targets $scene tns]}]
        if {$behind && $tns_gain < -$tolerance_ps} {
            set why "TNS in $scene from [dict get $old setup_tns] to [dict get $result setup_tns]"
            return {}
        }
        if {!$behind && [dict get $result setup_tns] < [dict get $targets $scene tns] - $tolerance_ps} {
            set why "TNS in $scene falls below its target"
            return {}
        }
        if {($behind && $tns_gain > $tolerance_ps) || ($wns_weight > 0 && $wns_gain > $tolerance_ps)} {
            set closer 1
        }
        set total [expr {$total + $tns_gain}]
        set score [expr {$score + $tns_weight * $tns_gain + $wns_weight * max(0.0, $wns_gain)}]
    }
    if {$score <= $tolerance_ps * 0.01} {
        set why "no gain"
        return {}
    }

    # A gain that brings no scene closer to its target must clear the
    # reroute noise, or the route can take it back
    if {!$closer && $total <= $least_gain_ps} {
        set why [format "TNS gain %.2f ps, not above noise_ps (%.2f ps)" $total $least_gain_ps]
        return {}
    }
    return $score
}

# Try the best candidates of one endpoint in every scene and keep the one
# of most weighted gain per unit of area. Every trial is undone, and the
# best is applied again with its measured gain in its reason. Returns the
# kept candidate, or a dict of causes when none was kept.
proc ecofix::setup::try_endpoint {config state_var targets before_var scene endpoint slack candidates} {
    upvar 1 $state_var state
    upvar 1 $before_var before
    set site [site_area]
    set pins [list $endpoint]
    set tried {}
    set causes {}
    foreach candidate $candidates {
        set reason [dict create violation setup scene $scene object $endpoint \
            before $slack limit 0.0 gain [format %.2f [dict get $candidate gain]]]
        if {![ecofix::area::fits setup [dict get $candidate area]]} {
            dict lappend causes area_limit [list [dict get $candidate kind] \
                [format %.3f [dict get $candidate area]] [format %.3f [ecofix::area::available setup]]]
            continue
        }
        set no_room {}
        set commands [commands state $candidate $reason no_room]
        if {$commands eq {}} {
            dict lappend causes no_room $no_room
            continue
        }
        set nets [touched_nets $commands]
        count_trial
        if {[catch {ecofix::edits::trial $commands [list ecofix::query::judge $nets $pins]} after]} {
            dict lappend causes unimproved "[dict get $candidate kind] [dict get $candidate object]: $after"
            continue
        }
        set why ""
        set score [accept $targets $before $after why]
        ecofix::edits::undo
        if {[dict exists $candidate group]} {
            ecofix::log [format "setup: group %s %s, %s loads, for %s %s: %s" \
                [dict get $candidate kind] [dict get $candidate object] \
                [expr {[dict exists $candidate loads] ? [llength [dict get $candidate loads]] : [join [lmap group [dict get $candidate groups] {llength $group}] +]}] \
                $scene $endpoint [expr {$score eq {} ? $why : "score [format %.2f $score]"}]]
        }
        if {$score eq {}} {
            set cause [expr {[string match "hold in *" $why] ? "hold_margin" : "unimproved"}]
            dict lappend causes $cause "[dict get $candidate kind] [dict get $candidate object]: $why"
            continue
        }
        set gain [expr {[lindex [dict get $after $scene slacks] 0 1] - $slack}]
        lappend tried [dict create candidate $candidate commands $commands nets $nets \
            ratio [expr {$score / [cost $candidate $site]}] gain $gain]
    }
    if {$tried eq {}} {
        return [dict create kept 0 causes $causes]
    }

    # Apply the best again and keep it
    set best [lindex [lsort -decreasing -command ecofix::setup::by_ratio $tried] 0]
    set commands [regain [dict get $best commands] [dict get $best gain]]
    count_trial
    set after [ecofix::edits::trial $commands [list ecofix::query::judge [dict get $best nets] $pins]]
    set why ""
    if {[accept $targets $before $after why] eq {}} {
        ecofix::edits::undo
        return [dict create kept 0 causes [dict create unimproved "applied again: $why"]]
    }
    ecofix::edits::keep
    ecofix::proc::broadcast [list ecofix::query::baseline [option $config hold_margin_ps]]
    set before $after
    return [dict merge $best [dict create kept 1 gain [expr {[lindex [dict get $after $scene slacks] 0 1] - $slack}]]]
}

# Area that ranks a candidate, in um2
proc ecofix::setup::cost {candidate site} {
    variable widen_sites
    if {[dict get $candidate kind] eq "widen"} {
        return [expr {$widen_sites * $site}]
    }
    return [expr {max([dict get $candidate area], $site)}]
}

proc ecofix::setup::by_ratio {a b} {
    set x [dict get $a ratio]
    set y [dict get $b ratio]
    expr {$x < $y ? -1 : $x > $y}
}

# Set the measured gain into the reason of the edit that the list keeps
proc ecofix::setup::regain {commands gain} {
    set result {}
    foreach command $commands {
        set index [lsearch -exact $command -reason]
        if {$index >= 0 && [dict get [lindex $command [expr {$index + 1}]] violation] in {setup hold}} {
            set reason [lindex $command [expr {$index + 1}]]
            dict set reason gain [format %.2f $gain]
            lset command [expr {$index + 1}] $reason
        }
        lappend result $command
    }
    return $result
}

proc ecofix::setup::site_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    return [expr {double([$site getWidth]) * [$site getHeight] / $dbu / $dbu}]
}

# Trials, for the rate that the pass prints
proc ecofix::setup::count_trial {} {
    variable trial_count
    incr trial_count
}

# Pass

proc ecofix::setup::pass {config state} {
    variable endpoint_count
    variable trial_count
    variable widened
    variable deadline
    variable least_gain_ps
    set widened [llength [ecofix::edits::widened_nets]]
    set started [clock milliseconds]
    set spent [expr {[dict exists $state setup_seconds] ? [dict get $state setup_seconds] : 0.0}]
    set deadline [expr {$started + round(1000 * (60.0 * [option $config setup_minutes] - $spent))}]
    set least_gain_ps [option $config noise_ps]
    set trials_before $trial_count
    set count [option $config candidates]
    set sweeps [option $config setup_sweeps]
    set targets [targets $config $state]
    set before [baseline $config]
    set start_figures $before
    set area_start [ecofix::area::used]

    dict for {scene target} $targets {
        ecofix::log [format "setup: %s TNS %.1f ps, target %.1f ps (bar %.1f ps, margin %.1f ps), WNS %.1f ps, goal %s" \
            $scene [dict get $before $scene setup_tns] [dict get $target tns] \
            [expr {0.4 * [dict get $target start_tns]}] [dict get $target margin] \
            [dict get $before $scene setup_wns] \
            [expr {[dict get $target wns] eq {} ? "none" : [format "%.1f ps" [dict get $target wns]]}]]
    }
    ecofix::log [format "setup: %.1f of %s minutes left, gains past every target must exceed %.1f ps of TNS" \
        [expr {max(0.0, ($deadline - $started) / 60000.0)}] [option $config setup_minutes] $least_gain_ps]
    ecofix::log [format "setup: %.2f um2 of area available, estimate error %.2f ps" \
        [ecofix::area::available setup] [estimate_error $state]]
    ecofix::log "setup: $widened of [option $config widen_nets] nets widened so far,\
        wires from [option $config widen_wire_ps] ps are candidates"
    if {[option $config repeater_wire_ps] >= 0} {
        ecofix::log "setup: single-load nets get a repeater from [option $config repeater_wire_ps] ps of wire"
    }
    if {[option $config group_wire_ps] >= 0} {
        ecofix::log "setup: nets of four loads or more are split by location from [option $config group_wire_ps] ps of wire"
    }

    set left {}
    set finished {}
    set tried {}
    set kept 0
    set group_tried 0
    set group_kept 0
    set ranked {}
    set wide 0
    set exhausted 0
    for {set sweep 1} {$sweep <= $sweeps} {incr sweep} {
        if {[met $targets $before]} {
            break
        }

        # Collect the endpoints of the scenes short of a target, or of every
        # scene with negative slack once none is short or they are stuck
        set failing {}
        dict for {scene weight} [weights $targets $before] {
            if {[lindex $weight 0] > 0 || [lindex $weight 1] > 0} {
                lappend failing $scene
            }
        }
        set chosen [short $targets $before]
        if {$wide || $chosen eq {}} {
            set chosen $failing
        }
        set work {}
        foreach scene $chosen {
            foreach pair [ecofix::proc::ask $scene [list ecofix::query::setup_endpoints $endpoint_count]] {
                lappend work [list $scene {*}$pair]
            }
        }
        set work [lsort -real -index 2 $work]
        ecofix::log "setup: sweep $sweep, [llength $work] violating endpoints"

        set kept_in_sweep 0
        set tried_in_sweep 0

        # Clock edges first, since one clock edit can serve many endpoints
        set skewed [ecofix::skew::sweep $config state $targets before $work $sweep]
        incr kept $skewed
        incr kept_in_sweep $skewed

        foreach item $work {
            lassign $item scene endpoint
            if {[met $targets $before]} {
                break
            }
            lassign [lindex [ecofix::proc::ask $scene [list ecofix::query::pin_slacks [list $endpoint]]] 0] - slack
            if {$slack >= 0} {
                dict unset left $scene/$endpoint
                continue
            }
            set path [ecofix::proc::ask $scene [list ecofix::query::path $endpoint setup]]
            set blocked {}
            set found [estimate $config $scene [candidates $config $state $scene $path blocked]]

            # Skip what this endpoint has tried already, so that each sweep
            # goes further down the ranking
            set fresh {}
            foreach candidate [unique $found] {
                if {![dict exists $tried $scene/$endpoint [key $candidate]]} {
                    lappend fresh $candidate
                }
            }
            set ranked [lrange [lsort -real -decreasing -command ecofix::setup::by_gain $fresh] 0 [expr {$count - 1}]]

            # The best group candidate goes to the trials whatever its score
            set groups {}
            foreach candidate $fresh {
                if {[dict exists $candidate group] && $candidate ni $ranked} {
                    lappend groups $candidate
                }
            }
            if {$groups ne {}} {
                lappend ranked [lindex [lsort -real -decreasing -command ecofix::setup::by_gain $groups] 0]
            }
            foreach candidate $ranked {
                if {[dict exists $candidate group]} {
                    incr group_tried
                }
            }
            if {$ranked eq {}} {
                dict set finished $scene/$endpoint 1
                if {![dict exists $left $scene/$endpoint]} {
                    if {$found eq {}} {
                        set entry [dict create cause [blocked_cause $blocked] evidence $blocked]
                    } else {
                        set entry [dict create cause unimproved \
                            evidence "every one of [llength [unique $found]] candidates tried"]
                    }
                    dict set left $scene/$endpoint [dict merge $entry \
                        [dict create scene $scene object $endpoint slack $slack]]
                }
                continue
            }
            dict unset finished $scene/$endpoint
            foreach candidate $ranked {
                dict set tried $scene/$endpoint [key $candidate] 1
            }
            incr tried_in_sweep
            set outcome [try_endpoint $config state $targets before $scene $endpoint $slack $ranked]
            if {[dict get $outcome kept]} {
                dict unset left $scene/$endpoint
                incr kept
                incr kept_in_sweep
                set candidate [dict get $outcome candidate]
                if {[dict get $candidate kind] eq "widen"} {
                    incr widened
                }
                if {[dict exists $candidate group]} {
                    incr group_kept
                }
                ecofix::log [format "setup: %s %s for %s %s, %.1f -> %.1f ps" \
                    [dict get $candidate kind] [dict get $candidate object] $scene $endpoint \
                    $slack [expr {$slack + [dict get $outcome gain]}]]
            } else {
                dict set left $scene/$endpoint [dict create scene $scene object $endpoint \
                    slack $slack cause [trial_cause [dict get $outcome causes]] \
                    evidence [dict get $outcome causes]]
            }
        }
        if {$kept_in_sweep == 0 && $tried_in_sweep == 0} {
            if {!$wide && [llength $chosen] < [llength $failing]} {
                ecofix::log "setup: nothing left to try in [join $chosen {, }], going on with every scene"
                set wide 1
                continue
            }
            set exhausted 1
            break
        }
    }

    # Say why the pass ended
    set limit {}
    if {[cleared $targets $before]} {
        ecofix::log "setup: no slow scene has negative slack left"
    } elseif {[out_of_time]} {
        set limit "setup_minutes [option $config setup_minutes] spent"
    } elseif {!$exhausted} {
        set limit "setup_sweeps $sweeps done"
    } else {
        ecofix::log "setup: no candidate left to try"
    }
    if {$limit ne {}} {
        ecofix::log "setup: the pass ends with $limit"
    }

    # Prediction and misses
    set seconds [expr {max(0.001, ([clock milliseconds] - $started) / 1000.0)}]
    set trials [expr {$trial_count - $trials_before}]
    set area [expr {[ecofix::area::used] - $area_start}]
    set prediction {}
    dict for {scene target} $targets {
        set from [dict get $start_figures $scene setup_tns]
        set to [dict get $before $scene setup_tns]
        set share [expr {[dict get $target start_tns] < 0 ? 100.0 * ($to - [dict get $target start_tns]) / -[dict get $target start_tns] : 0.0}]
        dict set prediction $scene [dict create tns_before $from tns_after $to \
            wns_after [dict get $before $scene setup_wns] gain_of_start_pct [format %.1f $share]]
        ecofix::log [format "setup: %s TNS %.1f -> %.1f ps predicted, %.1f%% of the start's TNS removed, WNS %.1f ps" \
            $scene $from $to $share [dict get $before $scene setup_wns]]
    }
    ecofix::log [format "setup: %d edits kept, %d trials in %.1f s (%.1f trials/s), %.2f um2 added" \
        $kept $trials $seconds [expr {$trials / $seconds}] $area]
    ecofix::log "setup: $group_kept of $group_tried group candidates kept"
    dict set state setup_prediction [dict create scenes $prediction area_um2 $area \
        trials $trials seconds $seconds available_um2 [ecofix::area::available setup]]

    # Give each endpoint left its cause. One that still had candidates when
    # a limit ended the pass is left to that limit.
    set ends {}
    dict for {scene target} $targets {
        foreach pair [ecofix::proc::ask $scene [list ecofix::query::setup_endpoints $endpoint_count]] {
            lassign $pair endpoint slack
            set key $scene/$endpoint
            if {$limit ne {} && ![dict exists $finished $key]} {
                set entry [dict create cause pass_limit evidence [dict create limit $limit]]
                if {[dict exists $left $key]} {
                    dict set entry evidence tried [dict get $left $key evidence]
                }
            } elseif {[dict exists $left $key]} {
                set entry [dict get $left $key]
            } else {
                set entry [dict create cause unimproved evidence "no candidate was tried"]
            }
            lappend ends [dict merge $entry [dict create scene $scene object $endpoint slack $slack]]
        }
    }
    set ends [lsort -real -command ecofix::setup::by_slack $ends]

    set misses [dict get $state misses]
    dict for {scene target} $targets {
        set now [dict get $before $scene]
        set short_tns [expr {[dict get $now setup_tns] < [dict get $target tns]}]
        set short_wns [expr {[dict get $target wns] ne {} && [dict get $now setup_wns] < [dict get $target wns]}]
        if {!$short_tns && !$short_wns} {
            continue
        }
        set mine {}
        foreach entry $ends {
            if {[dict get $entry scene] eq $scene} {
                lappend mine $entry
            }
        }
        set cause [scene_cause $mine]
        if {$short_tns} {
            lappend misses [dict create violation setup scene $scene object tns \
                figure [dict get $now setup_tns] limit [dict get $target tns] cause $cause \
                evidence [lrange $mine 0 19]]
        }
        if {$short_wns} {
            set worst [lindex $mine 0]
            lappend misses [dict create violation setup scene $scene \
                object [expr {$worst eq {} ? "wns" : [dict get $worst object]}] \
                figure [dict get $now setup_wns] limit [dict get $target wns] \
                cause [expr {$worst eq {} ? "unimproved" : [dict get $worst cause]}] \
                evidence [lrange $mine 0 4]]
        }
    }
    foreach entry $ends {
        lappend misses [dict create violation setup scene [dict get $entry scene] \
            object [dict get $entry object] figure [dict get $entry slack] limit 0.0 \
            cause [dict get $entry cause] evidence [dict get $entry evidence]]
    }
    dict set state setup_seconds [expr {$spent + $seconds}]
    set deadline {}
    dict set state misses $misses
    return $state
}

# What a candidate changes, the same for equal edits found twice
proc ecofix::setup::key {candidate} {
    set result [list [dict get $candidate kind] [dict get $candidate object]]
    foreach name {to master} {
        if {[dict exists $candidate $name]} {
            lappend result [dict get $candidate $name]
        }
    }
    foreach name {pins loads groups} {
        if {[dict exists $candidate $name]} {
            lappend result [lsort [dict get $candidate $name]]
        }
    }
    return $result
}

# Candidates with equal edits, best estimate kept. The timer can give an
# input more than one arc to the same output, so a pin swap can be found
# twice.
proc ecofix::setup::unique {candidates} {
    set best {}
    foreach candidate $candidates {
        set name [key $candidate]
        if {![dict exists $best $name] || [dict get $best $name gain] < [dict get $candidate gain]} {
            dict set best $name $candidate
        }
    }
    return [dict values $best]
}

proc ecofix::setup::by_gain {a b} {
    set x [dict get $a gain]
    set y [dict get $b gain]
    expr {$x < $y ? -1 : $x > $y}
}

proc ecofix::setup::by_slack {a b} {
    set x [dict get $a slack]
    set y [dict get $b slack]
    expr {$x < $y ? -1 : $x > $y}
}

# Cause of an endpoint on which no candidate was found
proc ecofix::setup::blocked_cause {blocked} {
    if {[dict exists $blocked dont_touch] && ![dict exists $blocked at_max_drive]} {
        return dont_touch
    }
    if {[dict exists $blocked at_max_drive]} {
        return at_max_drive
    }
    return unimproved
}

# Cause of an endpoint whose candidates were all refused
proc ecofix::setup::trial_cause {causes} {
    foreach cause {unimproved area_limit no_room hold_margin} {
        if {[dict exists $causes $cause] && [dict size $causes] == 1} {
            return $cause
        }
    }
    foreach cause {area_limit hold_margin} {
        if {[dict exists $causes $cause]} {
            return $cause
        }
    }
    return unimproved
}

# The most common cause among the worst endpoints left
proc ecofix::setup::scene_cause {entries} {
    set counts {}
    foreach entry [lrange $entries 0 19] {
        dict incr counts [dict get $entry cause]
    }
    set best unimproved
    set most 0
    dict for {cause count} $counts {
        if {$count > $most} {
            set best $cause
            set most $count
        }
    }
    return $best
}
