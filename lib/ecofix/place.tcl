# Free sites and nudges

namespace eval ecofix::place {
    variable radius_um 10
    variable window_um 5

    # The channel is kept free for this depth from the macro's pin edge, and
    # along the pin span plus this overhang, so that the router can reach
    # every SRAM pin after the ECO.
    variable channel_um 5.0
    variable channel_overhang_um 1.0

    variable ready 0
    variable segments {}
    variable row_ys {}
    variable row_at_y
    variable occupied
    variable where
    variable kinds
    variable lock_cache
    variable dirty {}
    variable touched {}
    variable listeners {}
}

proc ecofix::place::configure {config} {
    variable radius_um
    variable window_um
    set options [dict get $config options]
    if {[dict exists $options search_radius_um]} {
        set radius_um [dict get $options search_radius_um]
    }
    if {[dict exists $options nudge_window_um]} {
        set window_um [dict get $options nudge_window_um]
    }
    reset
    watch
}

proc ecofix::place::reset {} {
    variable ready 0
    variable dirty {}
    variable touched {}
}

# Edit tracking

# Follow every eco:: command and every trial outcome in the controller, so
# that the index of occupied sites and the area ledger see each change
# without a full scan of the block.
proc ecofix::place::watch {} {
    set commands [info commands ::eco::*]
    foreach name {undo keep apply} {
        lappend commands {*}[info commands ::ecofix::edits::$name]
    }
    foreach command $commands {
        set callback [list ecofix::place::edited $command]
        if {[lsearch -exact [trace info execution $command] [list leave $callback]] < 0} {
            trace add execution $command leave $callback
        }
    }
}

proc ecofix::place::listen {callback} {
    variable listeners
    if {$callback ni $listeners} {
        lappend listeners $callback
    }
}

proc ecofix::place::edited {command invocation code result op} {
    variable dirty
    variable touched
    variable listeners
    if {[string match ::eco::* $command]} {
        set names {}
        foreach {key value} [lrange $invocation 1 end] {
            if {$key in {-inst -new_inst}} {
                lappend names $value
            }
        }
        foreach name $names {
            dict set dirty $name 1
            dict set touched $name 1
        }
    } else {
        foreach name [dict keys $touched] {
            dict set dirty $name 1
        }
        set touched {}
    }
    foreach callback $listeners {
        {*}$callback $command $invocation $code
    }
}

# Site index

proc ecofix::place::block {} {
    return [ord::get_db_block]
}

proc ecofix::place::build {} {
    variable ready
    variable segments
    variable row_ys
    variable row_at_y
    variable occupied
    variable where
    variable kinds
    variable lock_cache
    variable dirty

    set block [block]
    array unset row_at_y
    array unset occupied
    array unset where
    array unset kinds
    array unset lock_cache
    set segments {}

    # Collect row segments
    set index 0
    foreach row [$block getRows] {
        set site [$row getSite]
        lassign [$row getOrigin] x0 y0
        set count [$row getSiteCount]
        set pitch [$row getSpacing]
        lappend segments [dict create name [$row getName] x $x0 y $y0 \
            pitch $pitch count $count height [$site getHeight] \
            site [$site getName] orient [$row getOrient]]
        lappend row_at_y($y0) $index
        set occupied($index) {}
        incr index
    }
    set row_ys [lsort -integer [array names row_at_y]]
    if {$segments eq {}} {
        error "ecofix: error: the block has no rows"
    }

    # Add placed instances
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set kinds($name) [list macro $name]
        }
        occupy $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            add_macro_keepouts $inst
        }
    }

    # Add placement blockages
    set count 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set key "blockage:$count"
        set kinds($key) [list blockage $key]
        occupy $key [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr count
    }

    set dirty {}
    set ready 1
}

proc ecofix::place::add_macro_keepouts {inst} {
    variable kinds
    variable channel_um
    variable channel_overhang_um
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] mx0 my0 mx1 my1

    # Add the halo
    set halo [$inst getHalo]
    set hl 0; set hb 0; set hr 0; set ht 0
    if {$halo ne "NULL" && $halo ne ""} {
        set hl [$halo xMin]; set hb [$halo yMin]
        set hr [$halo xMax]; set ht [$halo yMax]
        set key "halo:$name"
        set kinds($key) [list halo $name]
        occupy $key [expr {$mx0 - $hl}] [expr {$my0 - $hb}] \
            [expr {$mx1 + $hr}] [expr {$my1 + $ht}]
    }

    # Find the pin edges
    set dbu [[block] getDbUnitsPerMicron]
    set near [expr {round(0.5 * $dbu)}]
    foreach edge {left right bottom top} {
        set span($edge) {}
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set distance [dict create \
            left [expr {[$pin xMin] - $mx0}] right [expr {$mx1 - [$pin xMax]}] \
            bottom [expr {[$pin yMin] - $my0}] top [expr {$my1 - [$pin yMax]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        if {[dict get $distance $edge] > $near} {
            continue
        }
        if {$edge in {left right}} {
            lappend span($edge) [$pin yMin] [$pin yMax]
        } else {
            lappend span($edge) [$pin xMin] [$pin xMax]
        }
    }

    # Keep a channel beside each pin edge
    set depth [expr {round($channel_um * $dbu)}]
    set overhang [expr {round($channel_overhang_um * $dbu)}]
    set key "channel:$name"
    set kinds($key) [list channel $name]
    foreach edge {left right bottom top} {
        if {$span($edge) eq {}} {
            continue
        }
        set low [expr {[tcl::mathfunc::min {*}$span($edge)] - $overhang}]
        set high [expr {[tcl::mathfunc::max {*}$span($edge)] + $overhang}]
        switch $edge {
            left   { occupy $key [expr {$mx0 - $hl - $depth}] $low $mx0 $high }
            right  { occupy $key $mx1 $low [expr {$mx1 + $hr + $depth}] $high }
            bottom { occupy $key $low [expr {$my0 - $hb - $depth}] $high $my0 }
            top    { occupy $key $low $my1 $high [expr {$my1 + $ht + $depth}] }
        }
    }
}

proc ecofix::place::rows_between {y_low y_high} {
    variable row_ys
    variable row_at_y
    set result {}
    set first [lsearch -integer -bisect $row_ys $y_low]
    if {$first < 0} {
        set first 0
    }
    for {set i $first} {$i < [llength $row_ys]} {incr i} {
        set y [lindex $row_ys $i]
        if {$y > $y_high} {
            break
        }
        lappend result {*}$row_at_y($y)
    }
    return $result
}

proc ecofix::place::occupy {key x0 y0 x1 y1} {
    variable segments
    variable occupied
    variable where
    set height [dict get [lindex $segments 0] height]
    foreach index [rows_between [expr {$y0 - $height + 1}] [expr {$y1 - 1}]] {
        set row [lindex $segments $index]
        set ry [dict get $row y]
        if {$ry + [dict get $row height] <= $y0 || $ry >= $y1} {
            continue
        }
        set rx [dict get $row x]
        set pitch [dict get $row pitch]
        set s0 [expr {max(0, int(floor(double($x0 - $rx) / $pitch)))}]
        set s1 [expr {min([dict get $row count], int(ceil(double($x1 - $rx) / $pitch)))}]
        if {$s1 <= $s0} {
            continue
        }
        dict lappend occupied($index) $key $s0 $s1
        lappend where($key) $index
    }
}

proc ecofix::place::release {key} {
    variable occupied
    variable where
    if {![info exists where($key)]} {
        return
    }
    foreach index [lsort -unique -integer $where($key)] {
        set occupied($index) [dict remove $occupied($index) $key]
    }
    unset where($key)
}

proc ecofix::place::refresh {} {
    variable ready
    variable dirty
    variable lock_cache
    if {!$ready} {
        build
        return
    }
    set block [block]
    foreach name [dict keys $dirty] {
        release $name
        unset -nocomplain lock_cache($name)
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq "" || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        occupy $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set dirty {}
}

# Locks

# Return why an instance may not be nudged, or an empty string.
proc ecofix::place::lock_reason {name} {
    variable lock_cache
    variable kinds
    if {[info exists lock_cache($name)]} {
        return $lock_cache($name)
    }
    if {[info exists kinds($name)]} {
        return [set lock_cache($name) [lindex $kinds($name) 0]]
    }
    set inst [[block] findInst $name]
    set master [$inst getMaster]
    set reason ""
    if {[$master getType] ne "CORE"} {
        set reason "class [$master getType]"
    } elseif {[$inst getPlacementStatus] ni {PLACED SUGGESTED UNPLACED NONE}} {
        set reason "status [$inst getPlacementStatus]"
    } elseif {[$inst isDoNotTouch]} {
        set reason dont_touch
    } else {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                set reason register
                break
            }
        }
    }
    if {$reason eq ""} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                set reason "clock net [$net getName]"
                break
            }
            if {[$net isDoNotTouch]} {
                set reason "dont_touch net [$net getName]"
                break
            }
        }
    }
    return [set lock_cache($name) $reason]
}

# Site search

proc ecofix::place::gaps {index low high ignore} {
    variable occupied
    set spans {}
    dict for {key interval} $occupied($index) {
        if {[dict exists $ignore $key]} {
            continue
        }
        foreach {s0 s1} $interval {
            if {$s1 > $low && $s0 < $high} {
                lappend spans [list $s0 $s1]
            }
        }
    }
    set result {}
    set cursor $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span s0 s1
        if {$s0 > $cursor} {
            lappend result $cursor $s0
        }
        set cursor [expr {max($cursor, $s1)}]
    }
    if {$cursor < $high} {
        lappend result $cursor $high
    }
    return $result
}

proc ecofix::place::ignored {inst pins} {
    variable kinds
    set ignore {}
    if {$inst ne ""} {
        dict set ignore $inst 1
    }
    foreach pin $pins {
        set parts [split $pin /]
        set owner [join [lrange $parts 0 end-1] /]
        if {[info exists kinds(channel:$owner)]} {
            dict set ignore channel:$owner 1
        }
    }
    return $ignore
}

# Return a legal place for MASTER nearest to X Y (DBU). With -inst, the
# instance is being resized, so its own sites count as free and a nudge is
# preferred to a move beyond the window. With -pins, the channel of a macro
# whose pin is listed is open to the cell.
proc ecofix::place::find_site {master x y args} {
    variable radius_um
    variable window_um
    variable segments
    set inst ""
    set pins {}
    foreach {key value} $args {
        switch -- $key {
            -inst { set inst $value }
            -pins { set pins $value }
            default { error "ecofix::place::find_site: unknown option $key" }
        }
    }
    refresh

    set db [ord::get_db]
    set block [block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [$db findMaster $master]
    if {$cell eq "NULL" || $cell eq ""} {
        error "ecofix::place::find_site: no master $master"
    }
    set first [lindex $segments 0]
    if {[$cell getHeight] != [dict get $first height]} {
        error "ecofix::place::find_site: $master is not one row high"
    }
    set radius [expr {round($radius_um * $dbu)}]
    set window [expr {round($window_um * $dbu)}]
    set ignore [ignored $inst $pins]

    # Search free sites, close by for a resize
    set free [search_free $cell $x $y $radius $ignore]
    if {$free ne {} && ($inst eq "" || [dict get $free distance] <= $window)} {
        return [finish $free $dbu]
    }

    # Try a nudge of neighbours
    set nudge [search_nudge $cell $x $y $window $ignore]
    if {$nudge ne {}} {
        return [finish $nudge $dbu]
    }
    if {$free ne {}} {
        return [finish $free $dbu]
    }
    return [evidence $cell $x $y $radius $window $ignore]
}

proc ecofix::place::finish {found dbu} {
    return [dict create status ok loc [dict get $found loc] \
        orient [dict get $found orient] \
        distance_um [format %.3f [expr {double([dict get $found distance]) / $dbu}]] \
        moves [dict get $found moves]]
}

proc ecofix::place::width_sites {cell row} {
    set pitch [dict get $row pitch]
    return [expr {int(ceil(double([$cell getWidth]) / $pitch))}]
}

proc ecofix::place::candidate_rows {y reach} {
    variable segments
    set height [dict get [lindex $segments 0] height]
    set rows {}
    foreach index [rows_between [expr {$y - $reach - $height}] [expr {$y + $reach}]] {
        set dy [expr {abs([dict get [lindex $segments $index] y] - $y)}]
        if {$dy <= $reach} {
            lappend rows [list $index $dy]
        }
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
}

proc ecofix::place::search_free {cell x y radius ignore} {
    variable segments
    set best {}
    set best_distance [expr {$radius + 1}]
    foreach pair [candidate_rows $y $radius] {
        lassign $pair index dy
        if {$dy >= $best_distance} {
            break
        }
        set row [lindex $segments $index]
        if {[$cell getSite] ne "NULL" && [[$cell getSite] getName] ne [dict get $row site]} {
            continue
        }
        set pitch [dict get $row pitch]
        set rx [dict get $row x]
        set width [width_sites $cell $row]
        set reach [expr {$radius - $dy}]
        set low [expr {max(0, int(floor(double($x - $reach - $rx) / $pitch)))}]
        set high [expr {min([dict get $row count], int(ceil(double($x + $reach - $rx) / $pitch)) + $width)}]
        set want [expr {round(double($x - $rx) / $pitch)}]
        foreach {a b} [gaps $index $low $high $ignore] {
            if {$b - $a < $width} {
                continue
            }
            set site [expr {min(max($want, $a), $b - $width)}]
            set sx [expr {$rx + $site * $pitch}]
            set distance [expr {abs($sx - $x) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [dict create loc [list $sx [dict get $row y]] \
                    orient [dict get $row orient] distance $distance moves {}]
            }
        }
    }
    return $best
}

# Open a gap of the cell's width in one row inside the window by pushing
# movable neighbours aside, and return the cheapest such place.
proc ecofix::place::search_nudge {cell x y window ignore} {
    variable segments
    variable occupied
    set best {}
    set best_cost {}
    foreach pair [candidate_rows $y $window] {
        lassign $pair index dy
        set row [lindex $segments $index]
        set pitch [dict get $row pitch]
        set rx [dict get $row x]
        set width [width_sites $cell $row]
        set low [expr {max(0, int(floor(double($x - $window - $rx) / $pitch)))}]
        set high [expr {min([dict get $row count], int(ceil(double($x + $window - $rx) / $pitch)))}]
        if {$high - $low < $width} {
            continue
        }

        # Split the window into movable cells and fixed spans
        set movable {}
        set fixed {}
        dict for {key interval} $occupied($index) {
            if {[dict exists $ignore $key]} {
                continue
            }
            foreach {s0 s1} $interval {
                if {$s1 <= $low || $s0 >= $high} {
                    continue
                }
                if {$s0 >= $low && $s1 <= $high && [lock_reason $key] eq ""} {
                    lappend movable [list $key $s0 $s1]
                } else {
                    lappend fixed [list $s0 $s1]
                }
            }
        }
        set runs {}
        set cursor $low
        foreach span [lsort -integer -index 0 $fixed] {
            lassign $span s0 s1
            if {$s0 > $cursor} {
                lappend runs $cursor $s0
            }
            set cursor [expr {max($cursor, $s1)}]
        }
        if {$cursor < $high} {
            lappend runs $cursor $high
        }

        # Pack each run around the wanted site
        set want [expr {round(double($x - $rx) / $pitch)}]
        foreach {a b} $runs {
            set cells {}
            set used 0
            foreach item $movable {
                lassign $item key s0 s1
                if {$s0 >= $a && $s1 <= $b} {
                    lappend cells $item
                    incr used [expr {$s1 - $s0}]
                }
            }
            if {$b - $a - $used < $width || $cells eq {}} {
                continue
            }
            set placed [pack $cells $a $b $want $width]
            if {$placed eq {}} {
                continue
            }
            lassign $placed site shifts
            set cost [expr {abs($rx + $site * $pitch - $x) + $dy}]
            set moves {}
            foreach {key s0 s1} $shifts {
                incr cost [expr {abs($s1 - $s0) * $pitch}]
                lassign [[[block] findInst $key] getLocation] ox oy
                lappend moves [list inst $key from [list $ox $oy] \
                    to [list [expr {$ox + ($s1 - $s0) * $pitch}] $oy]]
            }
            if {$best_cost eq {} || $cost < $best_cost} {
                set best_cost $cost
                set best [dict create loc [list [expr {$rx + $site * $pitch}] [dict get $row y]] \
                    orient [dict get $row orient] \
                    distance [expr {abs($rx + $site * $pitch - $x) + $dy}] \
                    moves $moves]
            }
        }
    }
    return $best
}

# Place a cell of WIDTH sites near WANT in the run A..B and push the cells
# on either side outwards. Return the site and the shifted cells.
proc ecofix::place::pack {cells a b want width} {
    set cells [lsort -integer -index 1 $cells]
    set site [expr {min(max($want, $a), $b - $width)}]
    set centre [expr {$site + $width / 2.0}]
    set left {}
    set right {}
    set left_width 0
    set right_width 0
    foreach item $cells {
        lassign $item key s0 s1
        if {($s0 + $s1) / 2.0 < $centre} {
            lappend left $item
            incr left_width [expr {$s1 - $s0}]
        } else {
            lappend right $item
            incr right_width [expr {$s1 - $s0}]
        }
    }
    set site [expr {max($site, $a + $left_width)}]
    set site [expr {min($site, $b - $width - $right_width)}]
    if {$site < $a + $left_width} {
        return {}
    }

    # Push outwards, and list the outermost cell of each side first so
    # that every move lands on sites already free
    set pushed_left {}
    set limit $site
    foreach item [lreverse $left] {
        lassign $item key s0 s1
        set size [expr {$s1 - $s0}]
        set end [expr {min($s1, $limit)}]
        if {$end != $s1} {
            set pushed_left [linsert $pushed_left 0 $key $s0 [expr {$end - $size}]]
        }
        set limit [expr {$end - $size}]
    }
    set pushed_right {}
    set limit [expr {$site + $width}]
    foreach item $right {
        lassign $item key s0 s1
        set start [expr {max($s0, $limit)}]
        if {$start != $s0} {
            set pushed_right [linsert $pushed_right 0 $key $s0 $start]
        }
        set limit [expr {$start + $s1 - $s0}]
    }
    return [list $site [concat $pushed_left $pushed_right]]
}

# No room

proc ecofix::place::evidence {cell x y radius window ignore} {
    variable segments
    variable occupied
    variable kinds
    set dbu [[block] getDbUnitsPerMicron]
    set free_sites 0
    set largest 0
    set needed 0
    set blocking {}
    set examples {}
    set seen {}
    foreach pair [candidate_rows $y $radius] {
        lassign $pair index dy
        set row [lindex $segments $index]
        set pitch [dict get $row pitch]
        set rx [dict get $row x]
        set needed [width_sites $cell $row]
        set reach [expr {$radius - $dy}]
        set low [expr {max(0, int(floor(double($x - $reach - $rx) / $pitch)))}]
        set high [expr {min([dict get $row count], int(ceil(double($x + $reach - $rx) / $pitch)))}]
        foreach {a b} [gaps $index $low $high $ignore] {
            incr free_sites [expr {$b - $a}]
            set largest [expr {max($largest, $b - $a)}]
        }
        if {$dy > $window} {
            continue
        }
        dict for {key interval} $occupied($index) {
            if {[dict exists $seen $key] || [dict exists $ignore $key]} {
                continue
            }
            foreach {s0 s1} $interval {
                set sx0 [expr {$rx + $s0 * $pitch}]
                set sx1 [expr {$rx + $s1 * $pitch}]
                if {$sx1 > $x - $window && $sx0 < $x + $window} {
                    dict set seen $key 1
                    set why [lock_reason $key]
                    if {$why eq ""} {
                        dict incr blocking movable
                    } else {
                        dict incr blocking [lindex $why 0]
                        if {[llength $examples] < 8} {
                            lappend examples [list $key $why]
                        }
                    }
                    break
                }
            }
        }
    }
    return [dict create status no_room master [$cell getName] \
        target [list $x $y] radius_um [expr {double($radius) / $dbu}] \
        window_um [expr {double($window) / $dbu}] needed_sites $needed \
        free_sites $free_sites largest_gap_sites $largest blocking $blocking \
        examples $examples]
}

# Nudge commands

proc ecofix::place::move_commands {found reason object} {
    set commands {}
    dict set reason violation room
    dict set reason object $object
    foreach move [dict get $found moves] {
        lappend commands [list eco::move -inst [dict get $move inst] \
            -from [dict get $move from] -to [dict get $move to] -reason $reason]
    }
    return $commands
}
