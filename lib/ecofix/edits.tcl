# Edit commands

namespace eval ecofix::edits {
    # controller, worker or replay
    variable role controller

    variable trial_open 0
    variable trial_commands {}
    variable undo_log {}
    variable command_log {}
    variable logging 0
    variable touched {}

    # Nets changed in a worker, in order, and an id of the netlist state.
    # An undone trial takes back the id that it began with, so results
    # kept for a state stay valid when the state returns.
    variable change_log {}
    variable state_id 0
    variable last_state_id 0
    variable trial_state_id 0

    variable clock_nets {}
    variable bins {}
    variable bin_size 0
    variable rows {}

    variable violations {slew cap fanout setup hold room}

    # Rule assignments made while the controller's ECO journal is open, by
    # net, and rules to create then, by name. They reach the database when
    # the journal closes, because OpenROAD 26Q2 cannot undo a net's rule
    # from its journal (ODB-0445 ends the process).
    variable journal_open 0
    variable deferred_rules {}
    variable deferred_nets {}

    # The rule of eco::widen
    variable wide_rule ecofix_wide
}

namespace eval eco {}

proc ecofix::edits::block {} {
    return [ord::get_db_block]
}

# Lookups that refuse a missing object

proc ecofix::edits::inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc ecofix::edits::net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc ecofix::edits::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name in the database's libraries"
    }
    return $master
}

proc ecofix::edits::iterm {pin} {
    set slash [string last / $pin]
    if {$slash <= 0} {
        error "pin $pin is not INSTANCE/PIN"
    }
    set inst [inst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "no pin $pin"
    }
    return $iterm
}

proc ecofix::edits::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ecofix::edits::signal_iterms {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend result $iterm
        }
    }
    return $result
}

proc ecofix::edits::signal_mterms {master} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        } else {
            lappend inputs [$mterm getName]
        }
    }
    return [list [lsort $inputs] [lsort $outputs]]
}

# Protection rules

proc ecofix::edits::protect {nets} {
    variable clock_nets
    foreach name $nets {
        dict set clock_nets $name 1
    }
}

proc ecofix::edits::is_clock_net {net} {
    variable clock_nets
    return [expr {[$net getSigType] eq "CLOCK" || [dict exists $clock_nets [$net getName]]}]
}

proc ecofix::edits::check_net {net} {
    if {[$net isDoNotTouch]} {
        error "net [$net getName] is dont-touch"
    }
    if {[is_clock_net $net]} {
        error "net [$net getName] is a clock net"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        error "net [$net getName] is a supply net"
    }
}

# A Vt swap (SWAP set) may also change a clock-tree buffer or inverter,
# since it keeps the footprint and every wire
proc ecofix::edits::check_inst {inst {swap 0}} {
    if {[$inst isDoNotTouch]} {
        error "instance [$inst getName] is dont-touch"
    }
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || ![is_clock_net $net]} {
            continue
        }
        if {!$swap} {
            error "instance [$inst getName] drives clock net [$net getName]"
        }
        if {![is_buffer_or_inverter [$inst getMaster]]} {
            error "instance [$inst getName] drives a clock net and is not a buffer or inverter"
        }
    }
}

proc ecofix::edits::is_buffer_or_inverter {master} {
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "" && $cell ne "NULL"} {
        return [expr {[$cell is_buffer] || [$cell is_inverter]}]
    }

    # Without Liberty (a replay), go by the single input and output
    lassign [signal_mterms $master] inputs outputs
    return [expr {[llength $inputs] == 1 && [llength $outputs] == 1}]
}

# Cells with a pin on a clock or dont-touch net stay where they are
proc ecofix::edits::check_movable {inst} {
    check_inst $inst
    if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
        error "instance [$inst getName] is [$inst getPlacementStatus]"
    }
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[is_clock_net $net]} {
            error "instance [$inst getName] has a pin on clock net [$net getName]"
        }
        if {[$net isDoNotTouch]} {
            error "instance [$inst getName] has a pin on dont-touch net [$net getName]"
        }
    }
}

proc ecofix::edits::check_new_name {kind name} {
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        error "new $kind name \"$name\" must be letters, digits and underscores"
    }
    if {$kind eq "instance" && [[block] findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    if {$kind eq "net" && [[block] findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
}

proc ecofix::edits::check_reason {reason} {
    variable violations
    if {[catch {dict size $reason}]} {
        error "-reason must be a dict"
    }
    foreach key {violation scene object before gain} {
        if {![dict exists $reason $key]} {
            error "-reason lacks the key $key"
        }
    }
    dict for {key value} $reason {
        if {$key ni {violation scene object before limit gain}} {
            error "-reason has an unknown key $key"
        }
    }
    if {[dict get $reason violation] ni $violations} {
        error "-reason violation must be one of [join $violations {, }]"
    }
    if {![regexp {^[A-Za-z][A-Za-z0-9_]*/[A-Za-z][A-Za-z0-9_]*$} [dict get $reason scene]]} {
        error "-reason scene must be MODE/CORNER"
    }
    foreach key {before limit gain} {
        if {[dict exists $reason $key] && ![string is double -strict [dict get $reason $key]]} {
            error "-reason $key must be a number"
        }
    }
}

# Parse -name value pairs, every name required
proc ecofix::edits::options {command arguments names} {
    if {[llength $arguments] % 2 != 0} {
        error "$command: options must come in pairs"
    }
    set values {}
    foreach {name value} $arguments {
        set key [string range $name 1 end]
        if {[string index $name 0] ne "-" || $key ni $names} {
            error "$command: unknown option $name"
        }
        if {[dict exists $values $key]} {
            error "$command: option $name given twice"
        }
        dict set values $key $value
    }
    foreach key $names {
        if {![dict exists $values $key]} {
            error "$command: option -$key is missing"
        }
    }
    if {[catch {check_reason [dict get $values reason]} message]} {
        error "$command: $message"
    }
    return $values
}

proc ecofix::edits::point {command value} {
    if {[llength $value] != 2 || ![string is integer -strict [lindex $value 0]] \
            || ![string is integer -strict [lindex $value 1]]} {
        error "$command: \"$value\" is not an {X Y} location in DBU"
    }
    return $value
}

# Rows and free sites

proc ecofix::edits::load_rows {} {
    variable rows
    set rows {}
    foreach row [[block] getRows] {
        lassign [$row getOrigin] x y
        set site [$row getSite]
        dict lappend rows $y [list $x [$site getWidth] [$site getHeight] \
            [$row getSiteCount] [$row getOrient]]
    }
}

# Return the orientation to use at Y for a cell now in ORIENT
proc ecofix::edits::row_orient {x y width height orient} {
    variable rows
    if {[dict size $rows] == 0} {
        load_rows
    }
    if {![dict exists $rows $y]} {
        error "y $y is not the origin of a row"
    }
    foreach row [dict get $rows $y] {
        lassign $row row_x site_width site_height count row_orient
        if {$x < $row_x || $x + $width > $row_x + $count * $site_width} {
            continue
        }
        if {($x - $row_x) % $site_width != 0} {
            error "x $x is not on the site grid of the row at y $y"
        }
        if {$height != $site_height} {
            error "the cell is $height high and the row at y $y is $site_height"
        }
        set flipped [expr {$orient in {MY R180}}]
        if {$row_orient eq "R0"} {
            return [expr {$flipped ? "MY" : "R0"}]
        }
        return [expr {$flipped ? "R180" : "MX"}]
    }
    error "x $x with width $width lies outside the rows at y $y"
}

proc ecofix::edits::check_orient {x y width height orient} {
    set expected [row_orient $x $y $width $height $orient]
    if {$expected ne $orient} {
        error "orientation $orient does not suit the row at y $y"
    }
}

proc ecofix::edits::bin_keys {x0 y0 x1 y1} {
    variable bin_size
    set keys {}
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= ($x1 - 1) / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= ($y1 - 1) / $bin_size} {incr by} {
            lappend keys "$bx $by"
        }
    }
    return $keys
}

# A bin entry holds the cell's name and box, so that check_free needs no
# database lookup. Every change of a cell's place or master must pass
# through bin_remove and bin_add to keep the boxes true.
proc ecofix::edits::build_bins {} {
    variable bins
    variable bin_size
    set bin_size [expr {10 * [[block] getDbUnitsPerMicron]}]
    set bins {}
    foreach inst [[block] getInsts] {
        bin_add $inst
    }
}

proc ecofix::edits::bin_add {inst} {
    variable bins
    variable bin_size
    if {$bin_size == 0 || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        return
    }
    set box [$inst getBBox]
    set entry [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach key [bin_keys {*}[lrange $entry 1 end]] {
        dict lappend bins $key $entry
    }
}

proc ecofix::edits::bin_remove {inst} {
    variable bins
    variable bin_size
    if {$bin_size == 0} {
        return
    }
    set box [$inst getBBox]
    set name [$inst getName]
    foreach key [bin_keys [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {[dict exists $bins $key]} {
            set entries [dict get $bins $key]
            set index [lsearch -exact -index 0 $entries $name]
            if {$index >= 0} {
                dict set bins $key [lreplace $entries $index $index]
            }
        }
    }
}

# A cell of MASTER at X Y must lie on a row's sites and overlap no other
# placed cell, SELF excepted
proc ecofix::edits::check_free {master x y orient {self ""}} {
    variable bins
    variable bin_size
    if {$bin_size == 0} {
        build_bins
    }
    set width [$master getWidth]
    set height [$master getHeight]
    check_orient $x $y $width $height $orient
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + $height}]
    set seen {}
    foreach key [bin_keys $x $y $x1 $y1] {
        if {![dict exists $bins $key]} {
            continue
        }
        foreach entry [dict get $bins $key] {
            lassign $entry name box_x0 box_y0 box_x1 box_y1
            if {$name eq $self || [dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {$box_x0 < $x1 && $box_x1 > $x && $box_y0 < $y1 && $box_y1 > $y} {
                error "the site at $x $y overlaps instance $name"
            }
        }
    }
}

# Primitive changes.  Each logs its inverse, so that a failed command
# and an undone trial can be rolled back exactly.

proc ecofix::edits::log_inverse {script} {
    variable logging
    variable command_log
    if {$logging} {
        lappend command_log $script
    }
}

proc ecofix::edits::touch {net_name kind args} {
    variable role
    variable touched
    if {$role ne "worker"} {
        return
    }
    if {![dict exists $touched $net_name]} {
        dict set touched $net_name [dict create removed {} added {} new 0 widened 0]
    }
    switch -- $kind {
        removed {
            dict with touched $net_name {
                lappend removed $args
            }
        }
        added {
            dict with touched $net_name {
                lappend added [lindex $args 0]
            }
        }
        new {
            dict set touched $net_name new 1
        }
        widened {
            dict set touched $net_name widened 1
        }
        refresh {}
    }
}

# Keep the timer's model of a net before its first change, in a worker
proc ecofix::edits::capture {net_name} {
    variable role
    if {$role eq "worker"} {
        ecofix::parasitics::capture $net_name
    }
}

proc ecofix::edits::capture_inst {inst} {
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            capture [$net getName]
        }
    }
}

proc ecofix::edits::pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc ecofix::edits::p_swap {name master_name} {
    set inst [inst $name]
    set old [[$inst getMaster] getName]
    set before {}
    foreach iterm [signal_iterms $inst] {
        dict set before [[$iterm getMTerm] getName] [pin_xy $iterm]
    }
    if {[$inst getMaster] ne [master $master_name]} {
        # Pins that move change their nets' wires
        capture_inst $inst
    }
    bin_remove $inst
    if {![$inst swapMaster [master $master_name]]} {
        bin_add $inst
        error "instance $name can't take master $master_name"
    }
    bin_add $inst
    log_inverse [list p_swap $name $old]
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [pin_name $iterm]
        set xy [pin_xy $iterm]
        set term [[$iterm getMTerm] getName]
        if {[dict exists $before $term] && [dict get $before $term] ne $xy} {
            touch [$net getName] removed $pin {*}[dict get $before $term]
            touch [$net getName] added $pin
        } else {
            touch [$net getName] refresh
        }
    }
}

proc ecofix::edits::p_place {name x y orient} {
    set inst [inst $name]
    lassign [$inst getLocation] old_x old_y
    set old_orient [$inst getOrient]
    set before {}
    foreach iterm [signal_iterms $inst] {
        dict set before [pin_name $iterm] [pin_xy $iterm]
    }
    capture_inst $inst
    bin_remove $inst
    $inst setOrient $orient
    $inst setLocation $x $y
    bin_add $inst
    log_inverse [list p_place $name $old_x $old_y $old_orient]
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [pin_name $iterm]
            touch [$net getName] removed $pin {*}[dict get $before $pin]
            touch [$net getName] added $pin
        }
    }
}

proc ecofix::edits::p_create_inst {name master_name x y orient} {
    set inst [odb::dbInst_create [block] [master $master_name] $name]
    if {$inst eq "NULL"} {
        error "instance $name could not be created"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    log_inverse [list p_delete_inst $name]
    bin_add $inst

    # Tie supply pins to the block's supply nets
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type in {POWER GROUND}} {
            set net [supply_net $type]
            if {$net ne "NULL"} {
                $iterm connect $net
            }
        }
    }
}

proc ecofix::edits::supply_net {type} {
    variable supplies
    if {![info exists supplies]} {
        set supplies {}
        foreach net [[block] getNets] {
            set net_type [$net getSigType]
            if {$net_type in {POWER GROUND} && [$net isSpecial]
                    && ![dict exists $supplies $net_type]} {
                dict set supplies $net_type [$net getName]
            }
        }
    }
    if {![dict exists $supplies $type]} {
        return NULL
    }
    return [[block] findNet [dict get $supplies $type]]
}

proc ecofix::edits::p_delete_inst {name} {
    set inst [inst $name]
    capture_inst $inst
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            touch [$net getName] removed [pin_name $iterm] {*}[pin_xy $iterm]
        }
    }
    bin_remove $inst
    odb::dbInst_destroy $inst
}

proc ecofix::edits::p_create_net {name} {
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} {
        error "net $name could not be created"
    }
    $net setSigType SIGNAL
    log_inverse [list p_delete_net $name]
    touch $name new
}

proc ecofix::edits::p_delete_net {name} {
    variable touched
    odb::dbNet_destroy [net $name]
    dict unset touched $name
    if {$ecofix::edits::role eq "worker"} {
        ecofix::parasitics::forget $name
    }
}

proc ecofix::edits::p_connect {pin net_name} {
    set iterm [iterm $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "pin $pin is connected already"
    }
    capture $net_name
    $iterm connect [net $net_name]
    log_inverse [list p_disconnect $pin]
    touch $net_name added $pin
}

proc ecofix::edits::p_disconnect {pin} {
    set iterm [iterm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "pin $pin is not connected"
    }
    set net_name [$net getName]
    set xy [pin_xy $iterm]
    capture $net_name
    $iterm disconnect
    log_inverse [list p_connect $pin $net_name]
    touch $net_name removed $pin {*}$xy
}

# Routing rules

proc ecofix::edits::rule_of {net} {
    variable deferred_nets
    set name [$net getName]
    if {[dict exists $deferred_nets $name]} {
        return [dict get $deferred_nets $name]
    }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return ""
    }
    return [$rule getName]
}

proc ecofix::edits::layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "$name is not a routing layer"
    }
    return [$layer getRoutingLevel]
}

# Width and spacing in DBU of every routing layer under the widening rule:
# twice the layer's minimum spacing from BOTTOM to TOP, and twice its
# minimum width there too on a layer without a width table. A layer with a
# table keeps its minimum width, because OpenROAD 26Q2 cannot read the
# table's widths from Tcl, and on ASAP7 no table allows twice the minimum
# (the kit's DRC deck flags M4.W.3 to M7.W.3 on such wires).
proc ecofix::edits::rule_layers {bottom top} {
    set low [layer_level $bottom]
    set high [layer_level $top]
    if {$low > $high} {
        error "layer $bottom lies above $top"
    }
    set result {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set level [$layer getRoutingLevel]
        set spacing [expr {$level >= $low && $level <= $high ? 2 : 1}]
        set width $spacing
        if {[llength [$layer getTechLayerWidthTableRules]] > 0} {
            set width 1
        }
        dict set result [$layer getName] [list [expr {$width * [$layer getWidth]}] \
            [expr {$spacing * [$layer getSpacing]}]]
    }
    return $result
}

# A rule NAME that exists must have exactly the widths and spacings of LAYERS
proc ecofix::edits::check_rule {name layers} {
    variable deferred_rules
    set rule [[block] findNonDefaultRule $name]
    if {$rule eq "NULL"} {
        if {[dict exists $deferred_rules $name] && [dict get $deferred_rules $name] ne $layers} {
            error "rule $name is defined already with other widths or spacings"
        }
        return
    }
    set tech [ord::get_db_tech]
    dict for {layer_name values} $layers {
        set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
        if {$layer_rule eq "NULL" || [list [$layer_rule getWidth] [$layer_rule getSpacing]] ne $values} {
            error "rule $name exists with another width or spacing on $layer_name"
        }
    }
}

proc ecofix::edits::create_rule {name layers} {
    set tech [ord::get_db_tech]
    set rule [odb::dbTechNonDefaultRule_create [block] $name]
    if {$rule eq "NULL"} {
        error "rule $name could not be created"
    }
    dict for {layer_name values} $layers {
        set layer_rule [odb::dbTechLayerRule_create $rule [$tech findLayer $layer_name]]
        lassign $values width spacing
        $layer_rule setWidth $width
        $layer_rule setSpacing $spacing
    }
    return $rule
}

proc ecofix::edits::set_rule {net rule_name layers} {
    if {$rule_name eq ""} {
        $net setNonDefaultRule NULL
        return
    }
    set rule [[block] findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        set rule [create_rule $rule_name $layers]
    }
    $net setNonDefaultRule $rule
}

# Give a net the rule RULE_NAME, or the default rule for "". LAYERS
# defines a rule that does not exist yet.
proc ecofix::edits::p_rule {net_name rule_name {layers {}}} {
    variable journal_open
    variable deferred_rules
    variable deferred_nets
    set net [net $net_name]
    set old [rule_of $net]
    capture $net_name
    if {$journal_open} {
        if {$rule_name ne "" && [[block] findNonDefaultRule $rule_name] eq "NULL"
                && ![dict exists $deferred_rules $rule_name]} {
            dict set deferred_rules $rule_name $layers
        }
        dict set deferred_nets $net_name $rule_name
    } else {
        set_rule $net $rule_name $layers
    }
    log_inverse [list p_rule $net_name $old]
    touch $net_name [expr {$rule_name eq "" ? "refresh" : "widened"}]
}

# The controller's ECO journal

proc ecofix::edits::journal_begin {} {
    variable journal_open
    set journal_open 1
}

# Write the deferred rules into the database once the journal is closed
proc ecofix::edits::journal_end {} {
    variable journal_open
    variable deferred_rules
    variable deferred_nets
    set journal_open 0
    set block [block]
    dict for {name layers} $deferred_rules {
        if {[$block findNonDefaultRule $name] eq "NULL"} {
            create_rule $name $layers
        }
    }
    dict for {net_name rule_name} $deferred_nets {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            set_rule $net $rule_name {}
        }
    }
    set deferred_rules {}
    set deferred_nets {}
}

proc ecofix::edits::journal_undo {} {
    variable journal_open
    variable deferred_rules
    variable deferred_nets
    set journal_open 0
    set deferred_rules {}
    set deferred_nets {}
}

# Nets that carry the widening rule, deferred assignments included
proc ecofix::edits::widened_nets {} {
    variable wide_rule
    variable deferred_nets
    set result {}
    foreach net [[block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq $wide_rule} {
            dict set result [$net getName] 1
        }
    }
    dict for {net_name rule_name} $deferred_nets {
        if {$rule_name eq $wide_rule} {
            dict set result $net_name 1
        } else {
            dict unset result $net_name
        }
    }
    return [dict keys $result]
}

# Log the nets that a change touched and give the result a new state id
proc ecofix::edits::log_change {nets} {
    variable change_log
    variable state_id
    variable last_state_id
    lappend change_log {*}$nets
    set state_id [incr last_state_id]
}

# Bring a worker's parasitics up to date with the nets just changed
proc ecofix::edits::update_parasitics {} {
    variable role
    variable touched
    if {$role ne "worker"} {
        set touched {}
        return
    }
    log_change [dict keys $touched]
    set block [block]
    dict for {net_name change} $touched {
        if {[$block findNet $net_name] eq "NULL"} {
            ecofix::parasitics::forget $net_name
        } elseif {[dict get $change widened]} {
            ecofix::parasitics::widen $net_name
        } elseif {[dict get $change new]} {
            ecofix::parasitics::estimate $net_name
        } elseif {[llength [dict get $change removed]] == 0 \
                && [llength [dict get $change added]] == 0} {
            # A master swap whose pins stay in place keeps the timer's own
            # network of the net. A net that carries a model of ours is
            # reduced again, because the timer drops the model when a load
            # pin's capacitance changes.
            ecofix::parasitics::refresh $net_name
        } else {
            ecofix::parasitics::edit $net_name [dict get $change removed] \
                [dict get $change added]
        }
    }
    set touched {}
    ecofix::parasitics::flush
}

# Run one command's checks and changes as a unit, rolled back on error
proc ecofix::edits::atomic {command script} {
    variable logging
    variable command_log
    variable undo_log
    variable trial_open
    variable touched
    variable role
    set command_log {}
    set touched {}
    if {$role eq "worker"} {
        ecofix::parasitics::command_begin
    }
    set logging 1
    set failed [catch {uplevel 1 $script} message options]
    if {!$failed} {
        set failed [catch {update_parasitics} message options]
    }
    set logging 0
    if {$failed} {
        set nets [dict keys $touched]
        rollback $command_log
        set command_log {}
        if {$role eq "worker"} {
            log_change [concat $nets [dict keys $touched]]
            ecofix::parasitics::command_abort [concat $nets [dict keys $touched]]
        }
        set touched {}
        if {![string match "$command:*" $message]} {
            set message "$command: $message"
        }
        return -code error -errorcode [dict get $options -errorcode] $message
    }
    if {$trial_open} {
        lappend undo_log {*}$command_log
    }
    set command_log {}
    return
}

proc ecofix::edits::rollback {log} {
    variable logging
    set logging 0
    foreach script [lreverse $log] {
        namespace eval ::ecofix::edits $script
    }
}

# Trials in one process

proc ecofix::edits::trial_begin {} {
    variable trial_open
    variable undo_log
    if {$trial_open} {
        error "a trial is open already"
    }
    set trial_open 1
    set undo_log {}
    if {$ecofix::edits::role eq "worker"} {
        variable state_id
        variable trial_state_id
        set trial_state_id $state_id
        ecofix::parasitics::trial_begin
    }
}

proc ecofix::edits::trial_commit {} {
    variable trial_open
    variable undo_log
    set trial_open 0
    set undo_log {}
    if {$ecofix::edits::role eq "worker"} {
        ecofix::parasitics::trial_commit
    }
}

proc ecofix::edits::trial_undo {} {
    variable trial_open
    variable undo_log
    variable touched
    if {!$trial_open} {
        return
    }
    rollback $undo_log
    set undo_log {}
    set trial_open 0
    if {$ecofix::edits::role eq "worker"} {
        variable state_id
        variable trial_state_id
        set nets [dict keys $touched]
        log_change $nets
        set touched {}
        ecofix::parasitics::trial_undo $nets
        set state_id $trial_state_id
    } else {
        set touched {}
    }
}

# The eco:: commands

proc eco::swap_vt {args} {
    set values [ecofix::edits::options eco::swap_vt $args {inst from to reason}]
    dict with values {}
    ecofix::edits::atomic eco::swap_vt {
        set object [ecofix::edits::inst $inst]
        set current [[$object getMaster] getName]
        if {$current ne $from} {
            error "eco::swap_vt: instance $inst is $current, not $from"
        }
        ecofix::edits::check_inst $object 1
        set old [ecofix::edits::master $from]
        set new [ecofix::edits::master $to]
        if {$from eq $to} {
            error "eco::swap_vt: $from and $to are the same master"
        }
        if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
                || [ecofix::edits::signal_mterms $old] ne [ecofix::edits::signal_mterms $new]} {
            error "eco::swap_vt: $to does not have the footprint and pins of $from"
        }
        ecofix::edits::p_swap $inst $to
    }
}

proc eco::resize {args} {
    set values [ecofix::edits::options eco::resize $args {inst from to loc orient reason}]
    dict with values {}
    ecofix::edits::atomic eco::resize {
        set object [ecofix::edits::inst $inst]
        set current [[$object getMaster] getName]
        if {$current ne $from} {
            error "eco::resize: instance $inst is $current, not $from"
        }
        ecofix::edits::check_inst $object
        if {$from eq $to} {
            error "eco::resize: $from and $to are the same master"
        }
        set new [ecofix::edits::master $to]
        if {[ecofix::edits::signal_mterms [$object getMaster]] ne [ecofix::edits::signal_mterms $new]} {
            error "eco::resize: $to does not have the pins of $from"
        }
        lassign [ecofix::edits::point eco::resize $loc] x y
        lassign [$object getLocation] old_x old_y
        set moved [expr {$x != $old_x || $y != $old_y || $orient ne [$object getOrient]
            || [$new getWidth] != [[$object getMaster] getWidth]}]
        if {$moved} {
            ecofix::edits::check_movable $object
        }
        ecofix::edits::check_free $new $x $y $orient $inst
        ecofix::edits::p_swap $inst $to
        if {$x != $old_x || $y != $old_y || $orient ne [$object getOrient]} {
            ecofix::edits::p_place $inst $x $y $orient
        }
    }
}

proc ecofix::edits::insert {command arguments} {
    set values [options $command $arguments {net master inst new_net loads loc orient reason}]
    dict with values {}
    atomic $command {
        set object [net $net]
        check_net $object
        check_new_name instance $inst
        check_new_name net $new_net
        set cell [master $master]
        lassign [signal_mterms $cell] inputs outputs
        if {[llength $inputs] != 1 || [llength $outputs] != 1} {
            error "$command: $master is not a cell with one input and one output"
        }
        check_loads $command $object $loads
        lassign [point $command $loc] x y
        check_free $cell $x $y $orient

        p_create_inst $inst $master $x $y $orient
        p_create_net $new_net
        foreach pin $loads {
            p_disconnect $pin
            p_connect $pin $new_net
        }
        p_connect $inst/[lindex $inputs 0] $net
        p_connect $inst/[lindex $outputs 0] $new_net
    }
}

# Loads must be input pins of NET on cells that may be touched
proc ecofix::edits::check_loads {command net loads} {
    if {[catch {llength $loads}] || [llength $loads] == 0} {
        error "$command: -loads needs at least one pin"
    }
    if {[llength [lsort -unique $loads]] != [llength $loads]} {
        error "$command: -loads names a pin twice"
    }
    foreach pin $loads {
        set iterm [iterm $pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$net getName]} {
            error "$command: pin $pin is not on net [$net getName]"
        }
        if {[$iterm getIoType] ne "INPUT"} {
            error "$command: pin $pin is not an input"
        }
        if {[[$iterm getInst] isDoNotTouch]} {
            error "$command: pin $pin is on dont-touch instance [[$iterm getInst] getName]"
        }
    }
}

proc eco::insert_buffer {args} {
    ecofix::edits::insert eco::insert_buffer $args
}

proc eco::insert_delay {args} {
    ecofix::edits::insert eco::insert_delay $args
}

proc eco::clone {args} {
    set values [ecofix::edits::options eco::clone $args \
        {inst master new_inst new_net loads loc orient reason}]
    dict with values {}
    ecofix::edits::atomic eco::clone {
        set object [ecofix::edits::inst $inst]
        ecofix::edits::check_inst $object
        ecofix::edits::check_new_name instance $new_inst
        ecofix::edits::check_new_name net $new_net
        set cell [ecofix::edits::master $master]
        set pins [ecofix::edits::signal_mterms [$object getMaster]]
        if {$pins ne [ecofix::edits::signal_mterms $cell]} {
            error "eco::clone: $master does not have the pins of [[$object getMaster] getName]"
        }
        lassign $pins inputs outputs
        if {[llength $outputs] != 1} {
            error "eco::clone: instance $inst does not have exactly one output"
        }
        set output [lindex $outputs 0]
        set driven [[$object findITerm $output] getNet]
        if {$driven eq "NULL"} {
            error "eco::clone: output $inst/$output is not connected"
        }
        ecofix::edits::check_net $driven
        ecofix::edits::check_loads eco::clone $driven $loads
        lassign [ecofix::edits::point eco::clone $loc] x y
        ecofix::edits::check_free $cell $x $y $orient

        ecofix::edits::p_create_inst $new_inst $master $x $y $orient
        foreach input $inputs {
            set net [[$object findITerm $input] getNet]
            if {$net ne "NULL"} {
                ecofix::edits::p_connect $new_inst/$input [$net getName]
            }
        }
        ecofix::edits::p_create_net $new_net
        ecofix::edits::p_connect $new_inst/$output $new_net
        foreach pin $loads {
            ecofix::edits::p_disconnect $pin
            ecofix::edits::p_connect $pin $new_net
        }
    }
}

proc eco::swap_pins {args} {
    set values [ecofix::edits::options eco::swap_pins $args {inst pins reason}]
    dict with values {}
    ecofix::edits::atomic eco::swap_pins {
        set object [ecofix::edits::inst $inst]
        ecofix::edits::check_inst $object
        if {[llength $pins] != 2} {
            error "eco::swap_pins: -pins needs two pin names"
        }
        lassign $pins first second
        set nets {}
        foreach pin $pins {
            set iterm [ecofix::edits::iterm $inst/$pin]
            if {[$iterm getIoType] ne "INPUT"} {
                error "eco::swap_pins: $inst/$pin is not an input"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco::swap_pins: $inst/$pin is not connected"
            }
            ecofix::edits::check_net $net
            lappend nets [$net getName]
        }
        if {[lindex $nets 0] eq [lindex $nets 1]} {
            error "eco::swap_pins: $inst/$first and $inst/$second are on the same net"
        }
        ecofix::edits::p_disconnect $inst/$first
        ecofix::edits::p_disconnect $inst/$second
        ecofix::edits::p_connect $inst/$first [lindex $nets 1]
        ecofix::edits::p_connect $inst/$second [lindex $nets 0]
    }
}

proc eco::move {args} {
    set values [ecofix::edits::options eco::move $args {inst from to reason}]
    dict with values {}
    ecofix::edits::atomic eco::move {
        set object [ecofix::edits::inst $inst]
        lassign [ecofix::edits::point eco::move $from] from_x from_y
        lassign [ecofix::edits::point eco::move $to] x y
        if {[$object getLocation] ne [list $from_x $from_y]} {
            error "eco::move: instance $inst is at [$object getLocation], not $from"
        }
        ecofix::edits::check_movable $object
        set master [$object getMaster]
        set orient [ecofix::edits::row_orient $x $y [$master getWidth] [$master getHeight] \
            [$object getOrient]]
        ecofix::edits::check_free $master $x $y $orient $inst
        ecofix::edits::p_place $inst $x $y $orient
    }
}

proc eco::widen {args} {
    set values [ecofix::edits::options eco::widen $args {net rule layers reason}]
    dict with values {}
    ecofix::edits::atomic eco::widen {
        if {$rule ne $ecofix::edits::wide_rule} {
            error "eco::widen: -rule must be $ecofix::edits::wide_rule, not $rule"
        }
        if {[catch {llength $layers}] || [llength $layers] != 2} {
            error "eco::widen: -layers needs a bottom and a top routing layer"
        }
        set object [ecofix::edits::net $net]
        ecofix::edits::check_net $object
        if {[$object getSigType] ne "SIGNAL"} {
            error "eco::widen: net $net is of type [$object getSigType], not a signal net"
        }
        if {[$object getITermCount] + [$object getBTermCount] < 2} {
            error "eco::widen: net $net has fewer than two pins"
        }
        set current [ecofix::edits::rule_of $object]
        if {$current ne ""} {
            error "eco::widen: net $net has the rule $current already"
        }
        set widths [ecofix::edits::rule_layers {*}$layers]
        ecofix::edits::check_rule $rule $widths
        ecofix::edits::p_rule $net $rule $widths
    }
}

# Change list structure, handled by the change list code

proc eco::begin {args} {
    ecofix::changelist::on_begin $args
}

proc eco::round {args} {
    ecofix::changelist::on_round $args
}

proc eco::route {args} {
    ecofix::changelist::on_route $args
}

proc eco::end {args} {
    ecofix::changelist::on_end $args
}

# Controller side: the same command in every process

proc ecofix::edits::local {script} {
    namespace eval :: $script
}

proc ecofix::edits::has_workers {} {
    return [expr {[namespace which ecofix::proc::running] ne "" && [ecofix::proc::running]}]
}

proc ecofix::edits::apply {command} {
    variable trial_open
    if {$trial_open} {
        error "ecofix::edits::apply: a trial is open"
    }
    trial_begin
    if {[catch {local $command} message]} {
        trial_undo
        error $message
    }
    if {[has_workers]} {
        if {[catch {ecofix::proc::broadcast "ecofix::worker::trial_begin\n$command"} message]} {
            trial_undo
            catch {ecofix::proc::broadcast ecofix::worker::trial_undo}
            error $message
        }
        ecofix::proc::broadcast ecofix::worker::trial_commit
    }
    trial_commit
    ecofix::changelist::record $command
    return
}

proc ecofix::edits::trial {commands script} {
    variable trial_open
    variable trial_commands
    if {$trial_open} {
        error "ecofix::edits::trial: a trial is open"
    }
    trial_begin
    set trial_commands $commands
    foreach command $commands {
        if {[catch {local $command} message]} {
            trial_undo
            set trial_commands {}
            error $message
        }
    }
    if {![has_workers]} {
        return {}
    }
    set request "ecofix::worker::trial_begin\n[join $commands \n]\n$script"
    if {[catch {ecofix::proc::broadcast $request} results]} {
        undo
        error $results
    }
    return $results
}

proc ecofix::edits::keep {} {
    variable trial_commands
    variable trial_open
    if {!$trial_open} {
        error "ecofix::edits::keep: no trial is open"
    }
    if {[has_workers]} {
        ecofix::proc::broadcast ecofix::worker::trial_commit
    }
    trial_commit
    foreach command $trial_commands {
        ecofix::changelist::record $command
    }
    set trial_commands {}
}

proc ecofix::edits::undo {} {
    variable trial_commands
    set failed [catch {
        if {[has_workers]} {
            ecofix::proc::broadcast ecofix::worker::trial_undo
        }
    } message]
    trial_undo
    set trial_commands {}
    if {$failed} {
        error $message
    }
}
