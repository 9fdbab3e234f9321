# ECO route, route check and noise run

namespace eval ecofix::route {
    variable lib_dir [file dirname [file normalize [info script]]]
    variable route_minutes 240
    variable audit_minutes 60
    variable marker_name ecofix_check
    variable noise_cache {}
    variable start_nets {}
    variable access_spacers {}

    # Checker tile sizes in um, those of sign-off for this kit
    variable tile_um {17 21.3 13.1}

    # A held attempt ends after this many detailed-route iterations without
    # a new low in the router's marker count. A full reroute of basic on M2
    # and M3 alone first reached 1 marker at iteration 13 and cleared it at
    # iteration 28, and the passes from iteration 42 on are the slow ones.
    variable stall_iterations 16
}

# Logging helpers for a process that runs without main.tcl
if {[namespace which ecofix::log] eq ""} {
    proc ecofix::log {message} {
        puts "ecofix: $message"
        flush stdout
    }
}
if {[namespace which ecofix::fail] eq ""} {
    proc ecofix::fail {message} {
        return -code error -errorcode {ECOFIX INPUT} $message
    }
}

proc ecofix::route::threads {config} {
    if {[dict exists $config options threads]} {
        return [dict get $config options threads]
    }
    if {[info exists ::env(ECOFIX_THREADS)] && [string is integer -strict $::env(ECOFIX_THREADS)]} {
        return $::env(ECOFIX_THREADS)
    }
    return 4
}

# Child processes

# Run SCRIPT in a fresh openroad and return the dict that it hands to
# ecofix::route::finish.  A crash, a time-out or a missing result is an error.
proc ecofix::route::child {config log script minutes} {
    variable lib_dir
    file mkdir [file dirname $log]
    set job [file rootname $log].job.tcl
    set result [file rootname $log].result
    file delete -force $result
    set channel [open $job w]
    puts $channel "namespace eval ::ecofix { variable no_main 1 }"
    puts $channel [list source [file join $lib_dir main.tcl]]
    puts $channel [list set ::ecofix::route::result_file $result]
    puts $channel $script
    puts $channel ecofix::print_peak
    close $channel

    set command [list timeout --kill-after=60 [expr {int($minutes * 60)}] \
        openroad -no_init -no_splash -threads [threads $config] -exit $job]
    set saved [expr {[info exists ::env(ECOFIX_ARGS)] ? $::env(ECOFIX_ARGS) : ""}]
    unset -nocomplain ::env(ECOFIX_ARGS)
    set failed [catch {exec {*}$command >& $log} message options]
    if {$saved ne ""} {
        set ::env(ECOFIX_ARGS) $saved
    }
    if {$failed} {
        set code [lindex [dict get $options -errorcode] end]
        if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" && $code == 124} {
            error "ecofix: [file tail $job] ran past $minutes minutes, see $log"
        }
        error "ecofix: [file tail $job] failed, see $log: [string range $message 0 300]"
    }
    if {![file exists $result]} {
        error "ecofix: [file tail $job] ended without a result, see $log"
    }
    set channel [open $result]
    set value [read $channel]
    close $channel
    ecofix::proc::job_peak [ecofix::proc::job_kind $script] $log
    return [string trimright $value]
}

proc ecofix::route::finish {value} {
    variable result_file
    set channel [open $result_file w]
    puts $channel $value
    close $channel
}

# Route settings of the run file, or of the database when no run file is given
proc ecofix::route::settings {config} {
    set route [dict get $config route]
    set result {}
    foreach key {min_layer max_layer clock_min_layer fill} {
        dict set result $key [dict get $route $key]
    }
    # Only the comparison run reroutes the clock nets that its repair
    # changed, as the stock flow would
    dict set result reroute_guarded [expr {[dict exists $route reroute_guarded] && [dict get $route reroute_guarded]}]
    return $result
}

# Child side: wires, nets and markers

proc ecofix::route::is_signal {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc ecofix::route::terms {net} {
    return [expr {[$net getITermCount] + [$net getBTermCount]}]
}

# A print of every signal net's wire, to find the wires that a route changed
proc ecofix::route::wire_prints {block} {
    set prints [dict create]
    foreach net [$block getNets] {
        if {![is_signal $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set prints [$net getName] none
            continue
        }
        set length [$wire length]
        set text ""
        for {set i 0} {$i < $length} {incr i} {
            append text [$wire getOpcode $i] . [$wire getData $i] ,
        }
        dict set prints [$net getName] "$length.[zlib crc32 $text]"
    }
    return $prints
}

proc ecofix::route::unrouted {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[is_signal $net] && [terms $net] >= 2 && [$net getWire] eq "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Why a net must not be rerouted, or "" when it may be
proc ecofix::route::guarded {net} {
    if {[$net isDoNotTouch]} {
        return dont_touch
    }
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return clock
        }
    }

    # A net whose every pin is on a dont-touch instance can have no pin held
    # off it, so the incremental global router would leave it unrouted
    set pins [$net getITerms]
    if {$pins eq {}} {
        return ""
    }
    foreach iterm $pins {
        if {![[$iterm getInst] isDoNotTouch]} {
            return ""
        }
    }
    return dont_touch_pins
}

# Find INST/PIN as the router prints it.  The database keeps a backslash
# before each bracket of a name, and a message may or may not show it.
proc ecofix::route::find_pin {block name} {
    set cut [string last / $name]
    if {$cut <= 0} {
        return NULL
    }
    set inst_name [string range $name 0 [expr {$cut - 1}]]
    set plain [string map {\\ {}} $inst_name]
    foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $plain] $plain] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
        }
    }
    return NULL
}

# Find a net or an instance by a name that may have lost the backslashes
# that the database keeps before brackets
proc ecofix::route::find_net {block name} {
    set plain [string map {\\ {}} $name]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $plain] $plain] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc ecofix::route::find_inst {block name} {
    set plain [string map {\\ {}} $name]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $plain] $plain] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# Read a router or checker report into marker dicts with boxes in DBU
proc ecofix::route::read_markers {path block} {
    if {![file exists $path]} {
        error "ecofix: the marker report $path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set scale [$block getDefUnits]
    set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n(?:\s*comment:[^\n]*\n)?\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)}
    set markers {}
    foreach {all rule sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
        set nets {}
        set insts {}
        foreach source $sources {
            set source [string map {\\ {}} $source]
            if {[string match net:* $source]} {
                lappend nets [string range $source 4 end]
            } elseif {[string match inst:* $source]} {
                lappend insts [string range $source 5 end]
            }
        }
        set box {}
        foreach value [list $x0 $y0 $x1 $y1] {
            lappend box [expr {round($value * $scale)}]
        }
        lappend markers [dict create rule [string trim $rule] layer $layer bbox $box \
            nets $nets insts $insts]
    }
    set expected [regexp -all {violation type:} $text]
    if {$expected != [llength $markers]} {
        error "ecofix: read [llength $markers] of $expected markers in $path"
    }
    return $markers
}

proc ecofix::route::category_count {block name} {
    set category [$block findMarkerCategory $name]
    if {$category eq "NULL"} {
        return 0
    }
    return [$category getMarkerCount]
}

# Run the router's checker afresh on the loaded block
proc ecofix::route::check_markers {block report} {
    variable marker_name
    set category [$block findMarkerCategory $marker_name]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    drt::check_drc -output_file $report -marker_name $marker_name
    set markers [read_markers $report $block]
    set count [category_count $block $marker_name]
    if {$count != [llength $markers]} {
        error "ecofix: the checker stored $count markers and reported [llength $markers]"
    }
    return $markers
}

proc ecofix::route::marker_key {marker} {
    return [list [dict get $marker rule] [dict get $marker layer] \
        [lsort [concat [dict get $marker nets] [dict get $marker insts]]]]
}

# The checker also reports false markers where one of its tiles parts a
# via from its wire.  Check with tiles of several sizes, as sign-off does,
# and keep a marker only where every size finds it.
proc ecofix::route::true_markers {block report} {
    variable tile_um
    set die [$block getDieArea]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    }
    set markers {}
    set counts {}
    set first 1
    foreach tile $tile_um {
        set step [expr {min(int($tile * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
        $grid resetGrid
        $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
        $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
        set found [check_markers $block "[file rootname $report]_$tile.rpt"]
        lappend counts $tile [llength $found]
        if {$first} {
            set markers $found
            set first 0
        } else {
            set boxes {}
            foreach marker $found {
                dict lappend boxes [marker_key $marker] [dict get $marker bbox]
            }
            set kept {}
            foreach marker $markers {
                set key [marker_key $marker]
                if {![dict exists $boxes $key]} {
                    continue
                }
                lassign [dict get $marker bbox] x0 y0 x1 y1
                foreach box [dict get $boxes $key] {
                    lassign $box u0 v0 u1 v1
                    if {$u0 <= $x1 && $v0 <= $y1 && $u1 >= $x0 && $v1 >= $y0} {
                        lappend kept $marker
                        break
                    }
                }
            }
            set markers $kept
        }
        puts "ecofix: checker tiles of $tile um: [llength $found] markers, [llength $markers] kept"
        if {$markers eq {}} {
            break
        }
    }
    return [list $markers $counts]
}

# Signal nets whose guides or pins lie within HALO of a marker's box
proc ecofix::route::crossing {block markers halo} {
    if {$markers eq {}} {
        return {}
    }
    set result {}
    set boxes {}
    foreach marker $markers {
        lassign [dict get $marker bbox] x0 y0 x1 y1
        lappend boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
            [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
    foreach net [$block getNets] {
        if {![is_signal $net]} {
            continue
        }
        set areas {}
        foreach guide [$net getGuides] {
            lappend areas [$guide getBox]
        }
        foreach iterm [$net getITerms] {
            lappend areas [[$iterm getInst] getBBox]
        }
        set index 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            foreach area $areas {
                if {[$area xMax] >= $x0 && [$area xMin] <= $x1 \
                        && [$area yMax] >= $y0 && [$area yMin] <= $y1} {
                    dict lappend result $index [$net getName]
                    break
                }
            }
            incr index
        }
    }
    set with {}
    set index 0
    foreach marker $markers {
        set names {}
        if {[dict exists $result $index]} {
            set names [dict get $result $index]
        }
        lappend with [dict replace $marker crossing $names]
        incr index
    }
    return $with
}

# Every shape of WIRE as {LAYER X0 Y0 X1 Y1} for a segment or a patch and
# {via VIA X Y} for a via.  The path iterator gives segments with their
# extensions and vias with their origins, but skips the patches (RECT),
# which are read with the decoder relative to the point before them.
proc ecofix::route::wire_shapes {wire iterator path path_shape decoder} {
    set shapes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via {*}[$shape getViaXY]]
                continue
            }
            lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }

    # Find the patches
    $decoder begin $wire
    set layer NULL
    set x 0
    set y 0
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $op \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
            } \
            $odb::dbWireDecoder_POINT {
                lassign [$decoder getPoint] x y
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint_ext] x y
            } \
            $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [$via getBottomLayer]
                set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
            } \
            $odb::dbWireDecoder_RECT {
                # The decoder's getRect takes output references that Tcl
                # can't pass, so read the four offsets from the wire itself
                set at [$decoder getJunctionId]
                set offsets {}
                for {set i 0} {$i < 4} {incr i} {
                    lappend offsets [$wire getData [expr {$at + $i}]]
                }
                lassign $offsets dx0 dy0 dx1 dy1
                lappend shapes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
                    [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
    }
    return $shapes
}

# Add a box of LAYER to SWIRE that the detailed router reads back at exactly
# its size.  The router reads a box as a path along its direction, as wide
# as the side across it, and an odd width puts the path's centre line off
# the grid.  The box is laid along the direction whose width is even, and a
# box with two odd sides as two overlapping boxes one unit narrower.
proc ecofix::route::special_box {swire layer x0 y0 x1 y1} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {$dx % 2 && $dy % 2} {
        special_box $swire $layer $x0 $y0 $x1 [expr {$y1 - 1}]
        special_box $swire $layer $x0 [expr {$y0 + 1}] $x1 $y1
        return 2
    }
    if {$dy % 2 || (!($dx % 2) && $dy > $dx)} {
        set direction $odb::dbSBox_VERTICAL
    } else {
        set direction $odb::dbSBox_HORIZONTAL
    }
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $direction
    return 1
}

# Make every signal net with a wire that is not in ROUTED a special net,
# with each shape of its wire as a special box, and take its wire and its
# guides off. With GUARDED_ONLY, only clock and dont-touch nets are held.
# The detailed router neither rips up nor moves special wires, whereas it
# reroutes a wire whose paths are FIXED.  Returns the held nets, each with
# its wire and its guides, and the count of boxes.
proc ecofix::route::hold_all_wires {block routed {guarded_only 0}} {
    set skip [dict create]
    foreach name $routed {
        dict set skip $name 1
    }
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set decoder [odb::new_dbWireDecoder]
    set held {}
    set boxes 0
    foreach net [$block getNets] {
        if {![is_signal $net] || [dict exists $skip [$net getName]]
                || ($guarded_only && [guarded $net] eq "")} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }

        # The router extends both ends of a box of shape type NONE by half
        # its width, and truncates every other type, so COREWIRE boxes keep
        # their size
        set swire [odb::dbSWire_create $net FIXED]
        foreach shape [wire_shapes $wire $iterator $path $path_shape $decoder] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                odb::dbSBox_create $swire $via $x $y COREWIRE
                incr boxes
            } else {
                incr boxes [special_box $swire {*}$shape]
            }
        }

        # Save and clear the guides. The detailed router stops on a special
        # net with guides (DRT-0053).
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides

        $net setSpecial
        $wire detach
        lappend held $net $wire $guides
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWireDecoder $decoder
    return [list $held $boxes]
}

# Take the special wires off the held nets and give each its own wire and
# guides back
proc ecofix::route::release_all_wires {held} {
    foreach {net wire guides} $held {
        $net destroySWires
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net

        # Create the guides last first, since a new guide goes to the head
        # of the net's list
        foreach guide [lreverse $guides] {
            lassign $guide layer via x0 y0 x1 y1 congested jumper to_term
            set created [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $created setIsJumper $jumper
            $created setIsConnectedToTerm $to_term
        }
    }
}

# Child side: the route

# The detailed router's default schedule, one row for each iteration:
# clip size, offset, maze iterations, DRC, marker and fixed-shape costs,
# marker decay, rip-up mode and whether to follow the guides. It is copied
# from strategy() in OpenROAD's FlexDR.cpp, with the route-shape cost of 8
# and the marker cost of 32, and must be copied again when the router's
# schedule changes.
proc ecofix::route::schedule {} {
    set S 8
    set M 32
    set rows [subst {
        {7  0  3      $S               0             $S  0.950 ALL     1}
        {7 -2  3      $S              $S             $S  0.950 ALL     1}
        {7 -5  3      $S              $S             $S  0.950 ALL     1}
        {7  0  8      $S              $M   [expr {2*$S}] 0.950 DRC     0}
        {7 -1  8      $S              $M   [expr {2*$S}] 0.950 DRC     0}
        {7 -2  8      $S              $M   [expr {2*$S}] 0.950 DRC     0}
        {7 -3  8      $S              $M   [expr {2*$S}] 0.950 DRC     0}
        {7 -4  8      $S              $M   [expr {2*$S}] 0.950 DRC     0}
        {7 -5  8      $S              $M   [expr {2*$S}] 0.950 DRC     0}
        {7 -6  8      $S              $M   [expr {2*$S}] 0.950 DRC     0}
        {7  0  8 [expr {2*$S}]        $M   [expr {3*$S}] 0.950 DRC     0}
        {7 -1  8 [expr {2*$S}]        $M   [expr {3*$S}] 0.950 DRC     0}
        {7 -2  8 [expr {2*$S}]        $M   [expr {3*$S}] 0.950 DRC     0}
        {7 -3  8 [expr {2*$S}]        $M   [expr {3*$S}] 0.950 DRC     0}
        {7 -4  8 [expr {2*$S}]        $M   [expr {3*$S}] 0.950 DRC     0}
        {7 -5  8 [expr {2*$S}]        $M   [expr {4*$S}] 0.950 DRC     0}
        {7 -6  8 [expr {2*$S}]        $M   [expr {4*$S}] 0.950 DRC     0}
        {7 -3  8      $S              $M   [expr {4*$S}] 0.950 ALL     0}
        {7  0  8 [expr {4*$S}]        $M   [expr {4*$S}] 0.950 DRC     0}
        {7 -1  8 [expr {4*$S}]        $M   [expr {4*$S}] 0.950 DRC     0}
        {7 -2  8 [expr {4*$S}]        $M  [expr {10*$S}] 0.950 DRC     0}
        {7 -3  8 [expr {4*$S}]        $M  [expr {10*$S}] 0.950 DRC     0}
        {7 -4  8 [expr {4*$S}]        $M  [expr {10*$S}] 0.950 DRC     0}
        {7 -5  8      $S              $M  [expr {10*$S}] 0.950 NEARDRC 0}
        {7 -6  8 [expr {4*$S}]        $M  [expr {10*$S}] 0.950 DRC     0}
        {5 -2  8      $S              $M  [expr {10*$S}] 0.950 ALL     0}
        {7  0  8 [expr {8*$S}] [expr {2*$M}] [expr {10*$S}] 0.950 DRC  0}
        {7 -1  8 [expr {8*$S}] [expr {2*$M}] [expr {10*$S}] 0.950 DRC  0}
        {7 -2  8 [expr {8*$S}] [expr {2*$M}] [expr {10*$S}] 0.950 DRC  0}
        {7 -3  8 [expr {8*$S}] [expr {2*$M}] [expr {10*$S}] 0.950 DRC  0}
        {7 -4  8      $S              $M  [expr {50*$S}] 0.950 NEARDRC 0}
        {7 -5  8 [expr {8*$S}] [expr {2*$M}] [expr {50*$S}] 0.950 DRC  0}
        {7 -6  8 [expr {8*$S}] [expr {2*$M}] [expr {50*$S}] 0.950 DRC  0}
        {3 -1  8      $S              $M  [expr {50*$S}] 0.950 ALL     0}
        {7  0  8 [expr {16*$S}] [expr {4*$M}] [expr {50*$S}] 0.950 DRC 0}
        {7 -1  8 [expr {16*$S}] [expr {4*$M}] [expr {50*$S}] 0.950 DRC 0}
        {7 -2  8 [expr {16*$S}] [expr {4*$M}] [expr {50*$S}] 0.950 DRC 0}
        {7 -3  8      $S              $M  [expr {50*$S}] 0.950 NEARDRC 0}
        {7 -4  8 [expr {16*$S}] [expr {4*$M}] [expr {50*$S}] 0.950 DRC 0}
        {7 -5  8 [expr {16*$S}] [expr {4*$M}] [expr {50*$S}] 0.950 DRC 0}
        {7 -6  8 [expr {16*$S}] [expr {4*$M}] [expr {100*$S}] 0.990 DRC 0}
        {3 -2  8      $S              $M [expr {100*$S}] 0.990 ALL     0}
        {7  0 16 [expr {16*$S}] [expr {4*$M}] [expr {100*$S}] 0.990 DRC 0}
        {7 -1 16 [expr {16*$S}] [expr {4*$M}] [expr {100*$S}] 0.990 DRC 0}
        {7 -2 16      $S              $M [expr {100*$S}] 0.990 NEARDRC 0}
        {7 -3 16 [expr {16*$S}] [expr {4*$M}] [expr {100*$S}] 0.990 DRC 0}
        {7 -4 16 [expr {16*$S}] [expr {4*$M}] [expr {100*$S}] 0.990 DRC 0}
        {7 -5 16 [expr {16*$S}] [expr {4*$M}] [expr {100*$S}] 0.990 DRC 0}
        {7 -6 16 [expr {16*$S}] [expr {4*$M}] [expr {100*$S}] 0.990 DRC 0}
        {3  0  8      $S              $M [expr {100*$S}] 0.990 ALL     0}
        {7  0 32 [expr {32*$S}] [expr {8*$M}] [expr {100*$S}] 0.999 DRC 0}
        {7 -1 32      $S              $M [expr {100*$S}] 0.999 NEARDRC 0}
        {7 -2 32 [expr {32*$S}] [expr {8*$M}] [expr {100*$S}] 0.999 DRC 0}
        {7 -3 32 [expr {32*$S}] [expr {8*$M}] [expr {100*$S}] 0.999 DRC 0}
        {7 -4 32 [expr {32*$S}] [expr {8*$M}] [expr {100*$S}] 0.999 DRC 0}
        {7 -5 32 [expr {32*$S}] [expr {8*$M}] [expr {100*$S}] 0.999 DRC 0}
        {7 -6 32 [expr {32*$S}] [expr {8*$M}] [expr {100*$S}] 0.999 DRC 0}
        {3 -1  8      $S              $M [expr {100*$S}] 0.999 ALL     0}
        {7  0 64      $S              $M [expr {100*$S}] 0.999 NEARDRC 0}
        {7 -1 64 [expr {64*$S}] [expr {16*$M}] [expr {100*$S}] 0.999 DRC 0}
        {7 -2 64 [expr {64*$S}] [expr {16*$M}] [expr {100*$S}] 0.999 DRC 0}
        {7 -3 64 [expr {64*$S}] [expr {16*$M}] [expr {100*$S}] 0.999 DRC 0}
        {7 -4 64 [expr {64*$S}] [expr {16*$M}] [expr {100*$S}] 0.999 DRC 0}
        {7 -5 64 [expr {64*$S}] [expr {16*$M}] [expr {100*$S}] 0.999 DRC 0}
        {7 -6 64 [expr {64*$S}] [expr {16*$M}] [expr {100*$S}] 0.999 DRC 0}
    }]
    return $rows
}

# Route in detail one iteration at a time with the default schedule, and
# stop once the router's marker count has made no new low for
# stall_iterations iterations and is back at its low, because the router
# keeps the routes of its last iteration. detailed_route -single_step_dr
# prepares the route and runs no iteration, drt::step_dr runs one, and
# drt::step_end writes the result to the database. Returns the markers
# after each iteration and why the route ended (clean, stalled or limit).
proc ecofix::route::stepped_route {drc_report} {
    variable stall_iterations
    detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 5 \
        -no_pin_access -single_step_dr

    # FlexDR::main runs the first three passes incrementally when a net
    # that it routes keeps a wire. In the held route every such net is a
    # special net, so the passes run as listed.
    set modes {DRC 0 ALL 1 NEARDRC 2 INCR 3}
    set counts {}
    set best -1
    set low 0
    set ended limit
    foreach row [schedule] {
        lassign $row size offset maze drc marker fixed decay mode follow
        drt::step_dr $size $offset $maze $drc $marker $fixed $decay [dict get $modes $mode] $follow
        set count [drt::detailed_route_num_drvs]
        set iteration [llength $counts]
        lappend counts $count
        puts "ecofix: detailed route iteration $iteration: $count markers"
        if {$count == 0} {
            set ended clean
            break
        }
        if {$best < 0 || $count < $best} {
            set best $count
            set low $iteration
        } elseif {$count == $best && $iteration - $low >= $stall_iterations} {
            set ended stalled
            break
        }
    }
    drt::step_end
    return [list $counts $ended]
}

# The nets of NETS and of the pins PINS that must not be rerouted, as
# dicts of net, pin and reason, and the nets of PINS that are not in NETS
proc ecofix::route::net_check {block settings nets pins db_in} {
    set missing {}
    set guarded {}
    set reroute_guarded [expr {[dict exists $settings reroute_guarded] && [dict get $settings reroute_guarded]}]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend missing $name
        } elseif {[set why [guarded $net]] ne "" && !($reroute_guarded && $why eq "clock")} {
            lappend guarded [dict create net $name pin {} why $why]
        }
    }
    if {$missing ne {}} {
        error "ecofix: [llength $missing] nets to route are not in $db_in: [lrange $missing 0 9]"
    }
    set retried {}
    foreach pin $pins {
        set iterm [find_pin $block $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ecofix: the pin $pin that stopped the router is not in $db_in"
        }
        set net [$iterm getNet]
        if {[set why [guarded $net]] ne ""} {
            lappend guarded [dict create net [$net getName] pin $pin why $why]
        } elseif {[$net getName] ni $nets} {
            lappend retried [$net getName]
        }
    }
    foreach item $guarded {
        puts "ecofix: not rerouted: [dict get $item why] net [dict get $item net] [dict get $item pin]"
    }
    return [list $guarded [lsort -unique $retried]]
}

# Remove the fill of DB_IN, find the access points and write DB_OUT for
# route_job. The detailed router keeps the design that its first command
# reads for the rest of the process, so a route in this process would take
# the held nets for ordinary nets with wires, move them and cover the whole
# die in its first two passes. Every pin of the instances INSTS must have
# an access point, or the job writes nothing.
proc ecofix::route::access_job {settings db_in nets db_out insts} {
    read_db $db_in
    set block [ord::get_db_block]

    # Check the nets
    lassign [net_check $block $settings $nets {} $db_in] guarded retried
    if {$guarded ne {}} {
        finish [dict create status blocked blocked $guarded retried $retried]
        return
    }

    # Set the signal layers
    dict with settings {
        set_routing_layers -signal $min_layer-$max_layer
    }

    # Remove fill
    set spacers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $inst
            incr spacers
        }
    }
    puts "ecofix: removed $spacers filler and decap cells"

    # Find access points once. The detailed router then takes them from the
    # database (-no_pin_access), which saves its own pass over every pin,
    # about ten minutes at 57,000 cells.
    sta::redirect_string_begin
    set failed [catch {pin_access} message]
    set text [sta::redirect_string_end]
    puts $text
    if {$failed && $insts eq {}} {
        error $message
    }
    set problems {}
    if {$failed} {
        lappend problems "pin_access: $message"
    }
    set edited [dict create]
    foreach name $insts {
        dict set edited $name 1
    }
    foreach line [split $text \n] {
        if {[regexp {DRT-0073.*?([^ ]+)/([^ /]+)\s*\.?\s*$} $line -> inst pin] &&
            [dict exists $edited $inst]} {
            lappend problems "no access point for $inst/$pin"
        }
    }
    puts "ecofix: access [llength $problems]"
    if {$problems ne {}} {
        foreach problem $problems {
            puts "ecofix: access problem: $problem"
        }
        finish [dict create status access access $problems retried $retried]
        return
    }
    write_db $db_out
    finish [dict create status ready spacers $spacers]
}

# Route NETS of DB_IN, written by access_job, and write DB_OUT.  PINS are
# pins that stopped an earlier attempt for want of an access point, and
# their nets are rerouted too unless they are clock or dont-touch nets.
# The key hold of SETTINGS is all (the default) to hold the wires of every
# net that is not rerouted, or guarded to hold only clock and dont-touch
# wires. The nets of the key released are rerouted as well, and count as
# changed when their wires differ.
proc ecofix::route::route_job {settings db_in nets pins db_out drc_report} {
    set start [clock milliseconds]
    set hold [expr {[dict exists $settings hold] ? [dict get $settings hold] : "all"}]
    if {$hold ni {all guarded}} {
        error "ecofix: route_job: hold must be all or guarded, not \"$hold\""
    }
    set released [expr {[dict exists $settings released] ? [dict get $settings released] : {}}]
    read_db $db_in
    set block [ord::get_db_block]

    # Check the nets
    lassign [net_check $block $settings $nets $pins $db_in] guarded retried
    if {$guarded ne {}} {
        finish [dict create status blocked blocked $guarded retried $retried]
        return
    }
    set routed [concat $nets $retried]
    foreach name $released {
        set net [$block findNet $name]
        if {$net eq "NULL" || [guarded $net] ne ""} {
            error "ecofix: route_job: the released net $name is missing or a clock or dont-touch net"
        }
        if {$name ni $routed} {
            lappend routed $name
        }
    }
    set before [wire_prints $block]

    # Set the layers. OpenROAD refuses a clock range of one layer
    # (ODB-0137), so access_job sets the signal layers alone.
    dict with settings {
        set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
    }

    # Destroy the wires and hold one pin of each net off it.  The
    # incremental global router reroutes only nets whose pins moved since
    # -start_incremental, and these edits were made in another process.
    set held {}
    foreach name $routed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        # A pin of a dont-touch instance cannot be disconnected (ODB-0370)
        set iterm ""
        foreach candidate [lreverse [$net getITerms]] {
            if {![[$candidate getInst] isDoNotTouch]} {
                set iterm $candidate
                break
            }
        }
        if {$iterm ne "" && [terms $net] >= 2} {
            $iterm disconnect
            lappend held $iterm $net
        }
    }

    # Route globally
    set special {}
    set times {}
    if {$routed ne {}} {
        global_route -start_incremental
        foreach {iterm net} $held {
            $iterm connect $net
        }
        global_route -end_incremental -congestion_iterations 30 -verbose
        puts "ecofix: global route of [llength $routed] nets done"

        # Hold the wires after the global route, so that it sees the same
        # database for either hold
        set clock [clock milliseconds]
        lassign [hold_all_wires $block $routed [expr {$hold ne "all"}]] special boxes
        set kind [expr {$hold eq "all" ? "" : "clock and dont-touch "}]
        puts "ecofix: holding the wires of [expr {[llength $special] / 3}] ${kind}nets as $boxes special boxes"
        dict set times hold [expr {([clock milliseconds] - $clock) / 1000.0}]

        # Route in detail, the held route one iteration at a time
        set clock [clock milliseconds]
        set failed [catch {
            if {$hold eq "all"} {
                lassign [stepped_route $drc_report] counts ended
                dict set times iterations [llength $counts]
                dict set times ended $ended
                dict set times counts $counts
            } else {
                detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 \
                    -drc_report_iter_step 5 -no_pin_access
            }
        } message]
        if {$failed} {
            if {[string match *DRT-1231* $message]} {
                finish [dict create status stopped retried $retried]
                return
            }
            error $message
        }
        dict set times detailed_route [expr {([clock milliseconds] - $clock) / 1000.0}]
        set clock [clock milliseconds]
        release_all_wires $special
        dict set times release [expr {([clock milliseconds] - $clock) / 1000.0}]
        puts "ecofix: hold $hold: [dict get $times hold] s to hold, [dict get $times detailed_route] s of detailed route, [dict get $times release] s to release"
        if {[dict exists $times ended]} {
            puts "ecofix: detailed route ended [dict get $times ended] after [dict get $times iterations] iterations"
        }
    }
    if {![file exists $drc_report]} {
        close [open $drc_report w]
    }
    set markers [read_markers $drc_report $block]
    set stored [category_count $block DRC]
    if {$routed ne {} && $stored != [llength $markers]} {
        error "ecofix: the router stored $stored markers and reported [llength $markers]"
    }

    # Compare the wires
    set after [wire_prints $block]
    set changed {}
    set own [dict create]
    foreach name [concat $nets $retried] {
        dict set own $name 1
    }
    dict for {name print} $after {
        if {![dict exists $own $name] && (![dict exists $before $name] || [dict get $before $name] ne $print)} {
            lappend changed $name
        }
    }
    set moved {}
    foreach {net wire guides} $special {
        if {[$net getName] in $changed} {
            lappend moved [$net getName]
        }
    }
    if {$moved ne {}} {
        error "ecofix: the route changed the held wires of [llength $moved] nets: [lrange $moved 0 9]"
    }

    # Restore fill and supply connections
    if {[dict get $settings fill] ne {}} {
        filler_placement [dict get $settings fill]
    }
    global_connect
    write_db $db_out

    set unrouted [unrouted $block]
    set result [dict create status routed unrouted $unrouted markers $markers \
        retried $retried changed $changed hold $hold released $released times $times \
        seconds [expr {([clock milliseconds] - $start) / 1000.0}]]
    foreach key {iterations ended counts} {
        if {[dict exists $times $key]} {
            dict set result $key [dict get $times $key]
            dict unset times $key
        }
    }
    dict set result times $times
    finish $result
}

# Child side: the audit of a written database
proc ecofix::route::audit_job {db report halo} {
    read_db $db
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {[is_signal $net] && [terms $net] >= 2} {
            lappend nets [$net getName]
        }
    }
    lassign [true_markers $block $report] markers counts
    set markers [crossing $block $markers $halo]

    # Name the clock and dont-touch nets of each marker
    set marked {}
    foreach marker $markers {
        set guarded {}
        foreach name [dict get $marker nets] {
            set net [find_net $block $name]
            if {$net ne "NULL" && [guarded $net] ne ""} {
                lappend guarded $name
            }
        }
        lappend marked [dict replace $marker guarded $guarded]
    }
    finish [dict create nets $nets unrouted [unrouted $block] markers $marked tiles $counts]
}

# Child side: the nets to release

# The cells of INSTS at a held attempt's failure (a pin on a net of
# FAILING or the box meeting one of BOXES, else every cell), and the held
# signal nets outside EXCLUDE whose wires cross their pin access
proc ecofix::route::release_job {db insts exclude failing boxes} {
    read_db $db
    set block [ord::get_db_block]

    # Find the edited cells at the failure
    set wanted [dict create]
    foreach name $failing {
        dict set wanted [string map {\\ {}} $name] 1
    }
    set present {}
    set cells {}
    foreach name $insts {
        set inst [find_inst $block $name]
        if {$inst eq "NULL"} {
            continue
        }
        lappend present $inst
        set hit 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $wanted [string map {\\ {}} [$net getName]]]} {
                set hit 1
                break
            }
        }
        set area [$inst getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$area xMax] >= $x0 && [$area xMin] <= $x1 && [$area yMax] >= $y0 && [$area yMin] <= $y1} {
                set hit 1
            }
        }
        if {$hit} {
            lappend cells $inst
        }
    }
    if {$cells eq {}} {
        set cells $present
    }
    puts "ecofix: [llength $cells] of [llength $insts] edited cells are at the failure"

    # Build the pin access boxes, binned by layer and 2 um squares
    set bin 2000
    set bins [dict create]
    set count 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                set layers [list $layer]
                set grow [$layer getPitch]
                set cut [$layer getUpperLayer]
                if {$cut ne "NULL" && $cut ne ""} {
                    set above [$cut getUpperLayer]
                    if {$above ne "NULL" && $above ne ""} {
                        lappend layers $cut $above
                        set grow [$above getPitch]
                    }
                }
                set area [list [expr {[$rect xMin] - $grow}] [expr {[$rect yMin] - $grow}] \
                    [expr {[$rect xMax] + $grow}] [expr {[$rect yMax] + $grow}]]
                lassign $area x0 y0 x1 y1
                foreach layer $layers {
                    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
                        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                            dict lappend bins "[$layer getName] $i $j" $area
                        }
                    }
                }
                incr count
            }
        }
    }
    puts "ecofix: pin access around $count pin shapes of [llength $cells] cells"

    # Find the held wires that cross them
    set skip [dict create]
    foreach name $exclude {
        dict set skip $name 1
    }
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set decoder [odb::new_dbWireDecoder]
    set vias [dict create]
    set released {}
    foreach net [$block getNets] {
        if {![is_signal $net] || [dict exists $skip [$net getName]] || [guarded $net] ne ""
                || [$net getWire] eq "NULL"} {
            continue
        }
        set pieces {}
        foreach shape [wire_shapes [$net getWire] $iterator $path $path_shape $decoder] {
            if {[lindex $shape 0] ne "via"} {
                lappend pieces [list [[lindex $shape 0] getName] {*}[lrange $shape 1 4]]
                continue
            }
            lassign $shape - via x y
            if {![dict exists $vias $via]} {
                set parts {}
                foreach box [$via getBoxes] {
                    lappend parts [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                dict set vias $via $parts
            }
            foreach part [dict get $vias $via] {
                lassign $part layer u0 v0 u1 v1
                lappend pieces [list $layer [expr {$x + $u0}] [expr {$y + $v0}] [expr {$x + $u1}] [expr {$y + $v1}]]
            }
        }
        if {[crosses $bins $bin $pieces]} {
            lappend released [$net getName]
        }
    }
    odb::delete_dbWirePathItr $iterator
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    odb::delete_dbWireDecoder $decoder
    finish [dict create cells [lmap inst $cells {$inst getName}] nets [lsort $released]]
}

# Whether a shape of PIECES overlaps a binned box of its layer by a
# positive area
proc ecofix::route::crosses {bins bin pieces} {
    foreach piece $pieces {
        lassign $piece layer x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                if {![dict exists $bins "$layer $i $j"]} {
                    continue
                }
                foreach area [dict get $bins "$layer $i $j"] {
                    lassign $area u0 v0 u1 v1
                    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# ECO route

# Route NETS of DB_IN into DB_OUT with HOLD (all, guarded, or auto for the
# run file's hold_all_wires). INSTS are the cells that the round edited,
# added or moved. With auto and hold_all_wires 1, a held attempt that
# leaves markers or unrouted nets is followed by a release attempt, which
# also reroutes the held signal nets in the pin access of the edited cells
# at the failure. If the better of the two still fails, and none of its
# markers is against a clock or dont-touch wire, the same nets are routed
# guarded and the better route is kept. Markers are those of the router's
# checker on each route's database, because the detailed router does not
# report a short that it lays against a held wire. RELEASED, given by a
# replay or a noise run with hold all, is rerouted in the one held attempt.
proc ecofix::route::eco_route {config db_in nets db_out log {insts {}} {hold auto} {released {}}} {
    set start [clock milliseconds]
    if {![file isfile $db_in]} {
        error "ecofix: eco_route: $db_in does not exist"
    }
    set nets [lsort -unique $nets]
    set fallback 0
    if {$hold eq "auto"} {
        set all 1
        if {[dict exists $config options hold_all_wires]} {
            set all [dict get $config options hold_all_wires]
        }
        set hold [expr {$all ? "all" : "guarded"}]
        set fallback $all
    }
    if {$hold ni {all guarded}} {
        error "ecofix: eco_route: hold must be all, guarded or auto, not \"$hold\""
    }
    if {$released ne {} && ($fallback || $hold ne "all")} {
        error "ecofix: eco_route: released nets need hold all"
    }
    file delete -force $db_out
    if {!$fallback} {
        set name [expr {$hold eq "guarded" ? "guarded" : $released eq {} ? "held" : "release"}]
        set result [route_with $config $db_in $nets $db_out $log $insts $hold $released]
        set record [attempt_record $name $result $nets -]
        log_attempt $record
        route_report $log $nets [list $record] $name {} $released
        dict set result hold $hold
        dict set result held_attempt {}
        dict set result kept $name
        dict set result routes [list $record]
        dict set result released $released
        return $result
    }
    set folder [file rootname $db_out]
    set access ${folder}_access.odb
    file delete -force ${folder}_held.odb ${folder}_release.odb ${folder}_guarded.odb $access
    try {
        return [held_then_guarded $config $db_in $nets $db_out $log $insts $folder $access $start]
    } finally {
        file delete -force $access
    }
}

# The held, release and guarded attempts of eco_route with auto hold
proc ecofix::route::held_then_guarded {config db_in nets db_out log insts folder access start} {
    set tries [dict create]

    # Route with every other wire held
    set try [held_try $config $db_in $nets ${folder}_held.odb $log $insts {} $access $start]
    dict set tries held $try
    set held [dict get $try result]
    set status [dict get $held status]
    if {$status in {access blocked}} {
        if {[file exists ${folder}_held.odb]} {
            file rename -force ${folder}_held.odb $db_out
        }
        return [finish_route $held all held $tries $nets $nets $log {} {} $start]
    }
    set names [concat $nets [dict get $held retried]]
    if {$status eq "routed" && [dict get $held unrouted] eq {}
            && [counted [dict get $try audit] $names] eq {}} {
        file rename -force ${folder}_held.odb $db_out
        return [finish_route $held all held $tries $nets $names $log {} {} $start]
    }

    # Route again with the held signal nets in the pin access of the
    # edited cells at the failure rerouted too
    set cells {}
    set released {}
    if {$status eq "routed" && $insts ne {}} {
        lassign [release_nets $config $db_in $nets $insts $held \
            [counted [dict get $try audit] $names] $log] cells released
    }
    if {$released ne {}} {
        ecofix::log "route: releasing [llength $released] held nets in the pin access of\
            [llength $cells] edited cells: [lrange $released 0 19]"
        set try [held_try $config $db_in $nets ${folder}_release.odb "[file rootname $log]_release.log" \
            $insts $released $access [clock milliseconds]]
        dict set tries release $try
        lappend names {*}[dict get $try result retried] {*}$released
    } elseif {$status eq "routed" && $insts eq {}} {
        ecofix::log "route: the round names no edited cell, so nothing is released"
    } elseif {$status eq "routed"} {
        ecofix::log "route: no held signal wire lies in the pin access of the edited cells at the failure, so nothing is released"
    }

    # Keep the better held attempt, the first at equal counts
    set best held
    if {[dict exists $tries release] && [dict get $tries release result status] eq "routed"} {
        set first [standing [dict get $tries held] $nets $names]
        set second [standing [dict get $tries release] $nets $names]
        ecofix::log "route: unrouted nets and markers on rerouted nets, held [join $first /], release [join $second /]"
        if {[lindex $second 0] < [lindex $first 0]
                || ([lindex $second 0] == [lindex $first 0] && [lindex $second 1] < [lindex $first 1])} {
            set best release
        }
    }
    set kept_try [dict get $tries $best]
    set kept_result [dict get $kept_try result]
    set kept_released [expr {$best eq "release" ? $released : {}}]
    lassign [standing $kept_try $nets $names] kept_unrouted kept_markers
    set held_seconds 0.0
    dict for {name value} $tries {
        set held_seconds [expr {$held_seconds + [dict get $value result seconds]}]
    }
    if {[dict get $kept_result status] eq "routed" && $kept_unrouted == 0 && $kept_markers == 0} {
        file rename -force [dict get $kept_try db] $db_out
        file delete -force ${folder}_held.odb ${folder}_release.odb
        return [finish_route $kept_result all $best $tries $nets $names $log $cells $kept_released $start \
            $released]
    }

    # A marker against a clock or dont-touch wire is kept, so that the route
    # check fails and the edits beside it are undone, because no release
    # or guarded route may move that wire
    set against {}
    if {[dict get $kept_result status] eq "routed"} {
        foreach marker [counted [dict get $kept_try audit] $names] {
            if {[dict get $marker guarded] ne {}} {
                lappend against $marker
            }
        }
    }
    if {$against ne {}} {
        set wires [lsort -unique [concat {*}[lmap marker $against {dict get $marker guarded}]]]
        ecofix::log "route: the $best attempt left [llength $against] markers against the clock or\
            dont-touch wires of [lrange $wires 0 9], which are never released, so it is kept without\
            a guarded route and the edits beside them are undone"
        file rename -force [dict get $kept_try db] $db_out
        file delete -force ${folder}_held.odb ${folder}_release.odb
        return [finish_route $kept_result all $best $tries $nets $names $log $cells $kept_released $start \
            $released]
    }
    if {[dict get $kept_result status] eq "error"} {
        set attempt [dict create status error unrouted [llength $nets] markers 0 seconds $held_seconds]
    } else {
        set attempt [dict create status [dict get $kept_result status] unrouted $kept_unrouted \
            markers $kept_markers seconds $held_seconds]
    }
    ecofix::log "route: the held route left [dict get $attempt unrouted] nets unrouted and\
        [dict get $attempt markers] markers on rerouted nets, so the same nets are routed guarded"

    # Route again with clock and dont-touch wires held
    set guarded_log "[file rootname $log]_guarded.log"
    set guarded [route_with $config $db_in $nets ${folder}_guarded.odb $guarded_log $insts guarded {} $access]
    set audit [checked_audit $config $guarded ${folder}_guarded.odb $guarded_log]
    dict set tries guarded [dict create result $guarded audit $audit db ${folder}_guarded.odb log $guarded_log]
    set keep guarded
    if {[dict get $kept_result status] ne "error"} {
        set held_count [list $kept_unrouted $kept_markers]
        set guarded_count [standing [dict get $tries guarded] $nets $names]
        if {[lindex $held_count 0] < [lindex $guarded_count 0]
                || ([lindex $held_count 0] == [lindex $guarded_count 0] && [lindex $held_count 1] <= [lindex $guarded_count 1])} {
            set keep $best
        }
        ecofix::log "route: unrouted nets and markers on rerouted nets, $best [join $held_count /], guarded [join $guarded_count /]"
    }
    set kept_db [dict get $tries $keep db]
    if {[file exists $kept_db]} {
        file rename -force $kept_db $db_out
    }
    file delete -force ${folder}_held.odb ${folder}_release.odb ${folder}_guarded.odb
    if {$keep eq "guarded"} {
        set result [finish_route $guarded guarded guarded $tries $nets $names $log $cells {} $start $released]
    } else {
        set result [finish_route $kept_result all $best $tries $nets $names $log $cells $kept_released $start \
            $released]
    }
    dict set result held_attempt $attempt
    return $result
}

# One held attempt: a held route of NETS, with RELEASED rerouted too, and
# the checker's audit of its database. A failed process becomes status
# error.
proc ecofix::route::held_try {config db_in nets db_out log insts released access start} {
    set audit {}
    set failed [catch {
        set result [route_with $config $db_in $nets $db_out $log $insts all $released $access]
        set audit [checked_audit $config $result $db_out $log]
    } message]
    if {$failed} {
        ecofix::log "route: the held [expr {$released eq {} ? "" : "release "}]attempt failed ([string range $message 0 300])"
        set result [dict create status error retried {} released $released markers {} changed {} \
            seconds [expr {([clock milliseconds] - $start) / 1000.0}]]
    }
    return [dict create result $result audit $audit db $db_out log $log]
}

# Set the keys of the kept route's result, log the kept attempt and write
# the route report
# The report lists every net released at the failure, whichever attempt
# is kept; the result carries only the released nets of a kept release
proc ecofix::route::finish_route {result hold kept tries nets names log cells released start {listed -}} {
    if {$listed eq "-"} {
        set listed $released
    }
    set records {}
    dict for {name try} $tries {
        set markers [expr {[dict get $try result status] eq "routed" ? [llength [counted [dict get $try audit] $names]] : "-"}]
        set record [attempt_record $name [dict get $try result] $names $markers]
        log_attempt $record
        lappend records $record
    }
    ecofix::log "route: kept the $kept attempt"
    route_report $log $nets $records $kept $cells $listed
    dict set result hold $hold
    dict set result held_attempt {}
    dict set result kept $kept
    dict set result routes $records
    dict set result released $released
    dict set result seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    return $result
}

# What the report gives for one attempt. NAMES are the nets counted as
# rerouted, and MARKERS the count of checker markers that name one of
# them, or "-" when the checker did not run.
proc ecofix::route::attempt_record {name result names markers} {
    set status [dict get $result status]
    set record [dict create name $name status $status \
        released [expr {[dict exists $result released] ? [llength [dict get $result released]] : 0}] \
        iterations - ended $status router - checked $markers unrouted - \
        seconds [expr {[dict exists $result seconds] ? [dict get $result seconds] : 0.0}]]
    if {$status eq "routed"} {
        dict set record router [llength [dict get $result markers]]
        dict set record unrouted [llength [dict get $result unrouted]]
        foreach key {iterations ended} {
            if {[dict exists $result $key]} {
                dict set record $key [dict get $result $key]
            }
        }
    }
    return $record
}

proc ecofix::route::log_attempt {record} {
    variable stall_iterations
    set reasons [list clean "the router's markers reached 0" \
        stalled "no new low in the router's markers for $stall_iterations iterations" \
        limit "the whole schedule ran"]
    dict with record {
        set why [expr {[dict exists $reasons $ended] ? [dict get $reasons $ended] : $ended}]
        ecofix::log [format "route: %s attempt: %s iterations, ended %s (%s), %s router markers,\
            %s checker markers on rerouted nets, %s unrouted, %s released nets, %.0f s" \
            $name $iterations $ended $why $router $checked $unrouted $released $seconds]
    }
}

# Write the route report beside the route's log
proc ecofix::route::route_report {log nets records kept cells released} {
    set path "[file rootname $log]_report.txt"
    set lines [list "ECO route of [llength $nets] nets, kept the $kept attempt" ""]
    lappend lines [format "%-8s %-8s %10s %-8s %7s %8s %9s %9s %8s" \
        attempt status iterations ended router checked unrouted released seconds]
    foreach record $records {
        set values [lmap key {name status iterations ended router checked unrouted released seconds} {
            dict get $record $key
        }]
        lappend lines [format "%-8s %-8s %10s %-8s %7s %8s %9s %9s %8.1f" {*}$values]
    }
    lappend lines ""
    if {$cells ne {}} {
        lappend lines "Edited cells at the failure ([llength $cells]): [join $cells { }]"
    }
    lappend lines "Released nets ([llength $released]): [join $released { }]"
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    ecofix::log "route: report $path"
}

# The checker's markers on DB, or nothing when the route laid no wire
proc ecofix::route::checked_audit {config result db log} {
    if {[dict get $result status] ne "routed"} {
        return {}
    }
    return [dict get [audit $config $db "[file rootname $log]_check.log"] markers]
}

# The markers of MARKERS that name one of NAMES
proc ecofix::route::counted {markers names} {
    set known [dict create]
    foreach name $names {
        dict set known [string map {\\ {}} $name] 1
    }
    set found {}
    foreach marker $markers {
        foreach name [dict get $marker nets] {
            if {[dict exists $known $name]} {
                lappend found $marker
                break
            }
        }
    }
    return $found
}

# Unrouted nets and checked markers of an attempt, every net of NETS
# counted as unrouted when the route laid no wire
proc ecofix::route::standing {try nets names} {
    set result [dict get $try result]
    if {[dict get $result status] ne "routed"} {
        return [list [llength $nets] 0]
    }
    return [list [llength [dict get $result unrouted]] [llength [counted [dict get $try audit] $names]]]
}

# The edited cells at a held attempt's failure and the held nets that cross
# their pin access, found in a process of its own on DB_IN
proc ecofix::route::release_nets {config db_in nets insts result markers log} {
    variable route_minutes
    set failing [dict get $result unrouted]
    set boxes {}
    foreach marker $markers {
        lappend failing {*}[dict get $marker nets]
        lappend boxes [dict get $marker bbox]
    }
    set exclude [concat $nets [dict get $result retried]]
    set script [list ecofix::route::release_job $db_in $insts $exclude [lsort -unique $failing] $boxes]
    set found [child $config "[file rootname $log]_pick.log" $script $route_minutes]
    return [list [dict get $found cells] [dict get $found nets]]
}

# One route of NETS with HOLD, and RELEASED rerouted too, retried once
# with the nets of the pins that stopped the detailed router. ACCESS, when
# given, is where the access points of DB_IN are kept for the next route
# of the same nets, and the caller deletes it.
proc ecofix::route::route_with {config db_in nets db_out log insts hold {released {}} {access ""}} {
    variable route_minutes
    variable access_spacers
    set start [clock milliseconds]
    set settings [settings $config]
    dict set settings hold $hold
    dict set settings released $released

    # Find the access points in a process of their own, once for each input
    set access_db [expr {$access eq "" ? "[file rootname $db_out]_access.odb" : $access}]
    if {$access ne "" && [file exists $access_db] && [dict exists $access_spacers $access_db]} {
        ecofix::log "route: access points from $access_db"
        set result [dict create status ready spacers [dict get $access_spacers $access_db]]
    } else {
        set access_log "[file rootname $log]_access.log"
        ecofix::log "route: access points for [llength $insts] edited cells, log $access_log"
        set script [list ecofix::route::access_job $settings $db_in $nets $access_db $insts]
        set result [child $config $access_log $script $route_minutes]
        if {[dict get $result status] eq "ready"} {
            dict set access_spacers $access_db [dict get $result spacers]
        }
    }
    set status [dict get $result status]
    if {$status eq "access"} {
        ecofix::log "route: [llength [dict get $result access]] pins of edited cells have no access point"
        return $result
    }

    # Route, and again with the nets of pins that stopped the router
    set pins {}
    set attempt 1
    if {$status eq "ready"} {
        set spacers [dict get $result spacers]
        for {set attempt 1} {$attempt <= 2} {incr attempt} {
            set attempt_log [expr {$attempt == 1 ? $log : "[file rootname $log]_retry.log"}]
            ecofix::log "route: $hold hold, attempt $attempt, [llength $nets] nets, [llength $pins] pins without access, log $attempt_log"
            set script [list ecofix::route::route_job $settings $access_db $nets $pins $db_out \
                [file rootname $attempt_log].drc.rpt]
            set result [child $config $attempt_log $script $route_minutes]
            set status [dict get $result status]
            if {$status ne "stopped"} {
                break
            }
            set pins [stopped_pins $attempt_log]
            if {$pins eq {}} {
                error "ecofix: the router stopped on DRT-1231 but $attempt_log names no pin"
            }
            ecofix::log "route: the router found no access point on [llength $pins] pins: [lrange $pins 0 9]"
            dict set result stopped $pins
        }
        dict set result spacers $spacers
    }
    if {$access eq ""} {
        file delete -force $access_db
    }

    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    dict set result seconds $seconds
    dict set result attempts [expr {min($attempt, 2)}]
    dict set result pins $pins
    set status [dict get $result status]
    if {$status ne "routed"} {
        # Hand the caller a copy of the input so that later steps can run,
        # and list every net as unrouted so that the route check fails.
        if {$status eq "stopped"} {
            dict set result status failed
        }
        file copy -force $db_in $db_out
        dict set result unrouted $nets
        dict set result markers {}
        dict set result changed {}
        if {![dict exists $result retried]} {
            dict set result retried {}
        }
        if {![dict exists $result blocked]} {
            dict set result blocked {}
        }
        ecofix::log [format "route: %s after %.0f s, %s" [dict get $result status] $seconds \
            [expr {[dict get $result blocked] ne {} ? "blocked by [llength [dict get $result blocked]] clock or dont-touch nets" : "pins still without access"}]]
        return $result
    }
    dict set result blocked {}

    # Count the iterations of a route that ran the stock schedule
    if {![dict exists $result iterations]} {
        set channel [open $attempt_log]
        set text [read $channel]
        close $channel
        dict set result iterations [regexp -all {\[INFO DRT-(?:0195|0200)\]} $text]
        dict set result ended [expr {[dict get $result markers] eq {} ? "clean" : "limit"}]
    }
    ecofix::log [format "route: routed in %.0f s, %d unrouted, %d router markers, %d retried, %d other nets changed" \
        $seconds [llength [dict get $result unrouted]] [llength [dict get $result markers]] \
        [llength [dict get $result retried]] [llength [dict get $result changed]]]
    return $result
}

proc ecofix::route::stopped_pins {log} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {all pin} [regexp -all -inline {DRT-1231\]\s+Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# Route check

# Run the router's checker afresh on DB and list its multi-pin signal nets
proc ecofix::route::audit {config db log {halo 0}} {
    variable audit_minutes
    if {![file isfile $db]} {
        error "ecofix: audit: $db does not exist"
    }
    set script [list ecofix::route::audit_job $db [file rootname $log].drc.rpt $halo]
    return [child $config $log $script $audit_minutes]
}

proc ecofix::route::spef_nets {path} {
    set names [dict create]
    set map [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "*"} {
            continue
        }
        if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
            if {[dict exists $map $name]} {
                set name [dict get $map $name]
            }
            dict set names [string map {\\ {}} $name] 1
        } elseif {[regexp {^\*(\d+)\s+(\S+)\s*$} $line -> index name]} {
            dict set map *$index $name
        }
    }
    close $channel
    return $names
}

# Every multi-pin signal net routed and in each corner's SPEF, and no more
# markers from the router's checker than NOISE_MARKERS.  NETS, when given,
# narrows each marker's crossing nets to the round's rerouted nets.  When
# there are more markers than NOISE_MARKERS and NOISE is given, the command
# prefix NOISE is called for the noise run's count, which then applies.
proc ecofix::route::check {config db spef_dir noise_markers {nets {}} {noise {}}} {
    set log [file join $spef_dir check.log]
    set halo [expr {[dict exists $config options marker_halo_dbu] ? [dict get $config options marker_halo_dbu] : 0}]
    set audit [audit $config $db $log $halo]
    set problems {}

    set unrouted [dict get $audit unrouted]
    if {$unrouted ne {}} {
        lappend problems "[llength $unrouted] unrouted nets: [lrange $unrouted 0 9]"
    }

    set missing {}
    foreach corner [dict keys [dict get $config corners]] {
        set spef [file join $spef_dir $corner.spef]
        if {![file isfile $spef]} {
            lappend problems "no SPEF for corner $corner in $spef_dir"
            continue
        }
        set covered [spef_nets $spef]
        if {[dict size $covered] == 0} {
            lappend problems "$spef holds no net"
        }
        foreach net [dict get $audit nets] {
            if {![dict exists $covered [string map {\\ {}} $net]]} {
                lappend missing $corner/$net
            }
        }
    }
    if {$missing ne {}} {
        lappend problems "[llength $missing] nets missing from the SPEF: [lrange $missing 0 9]"
    }

    set markers [dict get $audit markers]
    if {$nets ne {}} {
        set kept {}
        foreach marker $markers {
            set crossing {}
            foreach net [dict get $marker crossing] {
                if {$net in $nets} {
                    lappend crossing $net
                }
            }
            lappend kept [dict replace $marker crossing $crossing]
        }
        set markers $kept
    }
    if {![string is integer -strict $noise_markers]} {
        error "ecofix: route check: the noise run's marker count \"$noise_markers\" is not a number"
    }
    set start_markers $noise_markers
    set reference start
    if {[llength $markers] > $noise_markers && $noise ne {}} {
        set noise_markers [{*}$noise]
        set reference "noise run"
        if {![string is integer -strict $noise_markers]} {
            error "ecofix: route check: the noise run's marker count \"$noise_markers\" is not a number"
        }
    }
    if {[llength $markers] > $noise_markers} {
        lappend problems "[llength $markers] router markers against $noise_markers in the $reference"
    }

    set ok [expr {$problems eq {}}]
    ecofix::log [format "route check: %s, %d nets, %d unrouted, %d missing from the SPEF, %d markers (%s %d), checker tiles %s" \
        [expr {$ok ? "ok" : "failed"}] [llength [dict get $audit nets]] [llength $unrouted] \
        [llength $missing] [llength $markers] $reference $noise_markers [dict get $audit tiles]]
    return [dict create ok $ok problems $problems unrouted $unrouted missing $missing \
        markers $markers noise_markers $noise_markers start_markers $start_markers]
}

# The marker count of the same ECO route of NETS on START with no netlist
# change, routed with HOLD, as the route check counts markers.  Nets that
# START lacks are left out, and each set of nets is routed once per run and
# hold.
proc ecofix::route::noise_reference {config start nets folder hold} {
    variable noise_cache
    variable start_nets
    if {![dict exists $start_nets $start]} {
        set present [child $config [file join $folder nets.log] [list ecofix::route::net_names_job $start] 10]
        set known [dict create]
        foreach name $present {
            dict set known $name 1
        }
        dict set start_nets $start $known
    }
    set known [dict get $start_nets $start]
    set kept {}
    foreach name [lsort -unique $nets] {
        if {[dict exists $known $name]} {
            lappend kept $name
        }
    }
    set key [list $start $kept $hold]
    if {[dict exists $noise_cache $key]} {
        ecofix::log "noise: [dict get $noise_cache $key] markers for these [llength $kept] nets, routed earlier"
        return [dict get $noise_cache $key]
    }
    set name noise_${hold}_[format %08x [zlib crc32 [join $kept \n]]]
    ecofix::log "noise: routing [llength $kept] nets of [llength [lsort -unique $nets]] on the start with $hold hold, into $folder/$name"
    set db [file join $folder $name.odb]
    set result [eco_route $config $start $kept $db [file join $folder $name.log] {} $hold]
    if {[dict get $result status] ne "routed"} {
        error "ecofix: the noise route did not finish ([dict get $result status]), see $folder"
    }
    set audit [audit $config $db [file join $folder ${name}_audit.log]]
    set count [llength [dict get $audit markers]]
    dict set noise_cache $key $count
    ecofix::log "noise: $count markers, [llength [dict get $audit unrouted]] unrouted nets"
    return $count
}

# Noise run

# The rounds of a change list as a dict of round number to a dict of nets,
# hold and released nets.  A round without -hold is routed guarded, as
# lists were before the held route, and one without -released releases
# nothing.
proc ecofix::route::rounds_of {path} {
    if {![file isfile $path]} {
        ecofix::fail "change list $path does not exist"
    }
    set channel [open $path]
    set script [read $channel]
    close $channel
    set interp [interp create -safe]
    # Skip every edit, since the noise run changes no netlist
    $interp eval {
        namespace eval eco {}
        set edits 0
        proc eco::begin {args} {}
        proc eco::end {args} {}
        proc unknown {name args} {
            if {![string match eco::* $name] && ![string match ::eco::* $name]} {
                error "invalid command name \"$name\""
            }
            incr ::edits
        }
    }
    $interp alias eco::route ecofix::route::record_round
    variable recorded {}
    set failed [catch {$interp eval $script} message]
    set edits [expr {$failed ? 0 : [$interp eval {set ::edits}]}]
    interp delete $interp
    if {$failed} {
        ecofix::fail "change list $path: $message"
    }

    # A run that kept no edit routes nothing, and its noise reference is the start
    if {[dict size $recorded] == 0 && $edits > 0} {
        ecofix::fail "change list $path has no eco::route line"
    }
    return $recorded
}

proc ecofix::route::record_round {args} {
    variable recorded
    set usage "eco::route takes -round N -nets NETS \[-markers N\] \[-hold all|guarded\] \[-released NETS\]"
    if {[llength $args] % 2 != 0} {
        error $usage
    }
    set options [dict create -hold guarded -released {}]
    foreach {name value} $args {
        if {$name ni {-round -nets -markers -hold -released}} {
            error "$usage, not $name"
        }
        dict set options $name $value
    }
    if {![dict exists $options -round] || ![dict exists $options -nets]} {
        error $usage
    }
    if {[dict get $options -hold] ni {all guarded}} {
        error "eco::route: -hold must be all or guarded, not \"[dict get $options -hold]\""
    }
    if {[catch {llength [dict get $options -released]}]} {
        error "eco::route: -released must be a list of nets"
    }
    if {[dict get $options -released] ne {} && [dict get $options -hold] ne "all"} {
        error "eco::route: -released needs -hold all"
    }
    dict set recorded [dict get $options -round] [dict create nets [dict get $options -nets] \
        hold [dict get $options -hold] released [dict get $options -released]]
}

proc ecofix::route::database_settings {db log} {
    set script [list ecofix::route::settings_job $db]
    return [child {} $log $script 10]
}

proc ecofix::route::settings_job {db} {
    read_db $db
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set fill {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fill [[$inst getMaster] getName]
        }
    }
    finish [dict create \
        min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
        max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] \
        clock_min_layer [[$tech findRoutingLayer [$block getMinLayerForClock]] getName] \
        fill [lsort -unique $fill]]
}

proc ecofix::route::net_names_job {db} {
    read_db $db
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[is_signal $net]} {
            lappend names [$net getName]
        }
    }
    finish $names
}

# ecofix noise -db START -changes LIST -out DB [-run RUNFILE]
proc ecofix::route::noise {arguments} {
    set usage "usage: ecofix noise -db START -changes LIST -out DB \[-run RUNFILE\]"
    set options [dict create]
    if {[llength $arguments] % 2 != 0} {
        ecofix::fail $usage
    }
    foreach {name value} $arguments {
        if {$name ni {-db -changes -out -run} || [dict exists $options $name]} {
            ecofix::fail $usage
        }
        dict set options $name $value
    }
    foreach name {-db -changes -out} {
        if {![dict exists $options $name]} {
            ecofix::fail $usage
        }
    }
    set start [file normalize [dict get $options -db]]
    set out [file normalize [dict get $options -out]]
    if {![file isfile $start]} {
        ecofix::fail "start database $start does not exist"
    }
    set rounds [rounds_of [dict get $options -changes]]
    set folder [file rootname $out]_rounds
    ecofix::proc::peaks_begin

    # Take the settings from the run file, else from the start database
    if {[dict exists $options -run]} {
        set config [ecofix::runfile::read [dict get $options -run]]
        set source "run file [dict get $options -run]"
        file mkdir $folder
    } else {
        file mkdir $folder
        set config [dict create route [database_settings $start [file join $folder settings.log]]]
        set source "start database"
    }
    dict with config route {
        ecofix::log "noise: layers $min_layer-$max_layer, clocks from $clock_min_layer, fill [llength $fill] masters, from the $source"
    }

    # Route the same nets round by round with no netlist change
    set present [child $config [file join $folder nets.log] \
        [list ecofix::route::net_names_job $start] 10]
    set known [dict create]
    foreach name $present {
        dict set known $name 1
    }
    set db_in $start
    set figures {}
    if {[dict size $rounds] == 0} {
        ecofix::log "noise: the change list holds no edit and no round, so the noise reference is the start"
    }
    foreach round [lsort -integer [dict keys $rounds]] {
        ecofix::proc::peaks_next $round
        set hold [dict get $rounds $round hold]
        set absent 0
        foreach key {nets released} {
            set $key {}
            foreach name [dict get $rounds $round $key] {
                if {[dict exists $known $name]} {
                    lappend $key $name
                } else {
                    incr absent
                }
            }
        }
        ecofix::log "noise: round $round, [llength $nets] nets, [llength $released] released nets,\
            $absent new nets of the run left out, $hold hold"
        set db_out [file join $folder round_$round.odb]
        set result [eco_route $config $db_in $nets $db_out [file join $folder route_$round.log] {} \
            $hold $released]
        if {[dict get $result status] ne "routed"} {
            error "ecofix: noise: round $round did not route ([dict get $result status]), see $folder"
        }
        dict set figures $round [dict create hold $hold nets [llength $nets] released [llength $released] \
            absent $absent markers [llength [dict get $result markers]] \
            changed [llength [dict get $result changed]] unrouted [llength [dict get $result unrouted]] \
            seconds [dict get $result seconds]]
        set db_in $db_out
    }
    file copy -force $db_in $out

    # Count markers as the route check does
    set audit [audit $config $out [file join $folder audit.log]]
    set count [llength [dict get $audit markers]]
    set channel [open [file rootname $out].markers w]
    puts $channel $count
    close $channel
    set peaks [ecofix::proc::peaks_end]
    ecofix::log "noise: round  hold     nets  released  absent  router markers  changed  unrouted  seconds"
    dict for {round values} $figures {
        dict with values {
            ecofix::log [format "noise: %5d  %-7s %5d %9d %7d %15d %8d %9d %8.0f" $round $hold $nets \
                $released $absent $markers $changed $unrouted $seconds]
        }
    }
    ecofix::log "noise: peak memory (MB)"
    foreach line [ecofix::proc::peak_table $peaks] {
        ecofix::log "noise: $line"
    }
    ecofix::log "noise: wrote $out, [llength [dict get $audit unrouted]] unrouted nets, $count markers from the router's checker"
    return [dict create rounds $figures markers $count unrouted [dict get $audit unrouted] db $out \
        memory $peaks]
}
