# Widening rule in a scene

source [file join [file dirname [info script]] controller.tcl]
set args $::env(HELPER_ARGS)
set task [dict get $args task]
set wide_rule ecofix_wide
set reason {violation setup scene func/slow object far_net before -10 gain 1}

proc rule_name {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return ""
  }
  return [$rule getName]
}

# Width and spacing of every routing layer under a rule, or none where it has no layer rule
proc rule_values {rule} {
  set values {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      dict set values [$layer getName] none
    } else {
      dict set values [$layer getName] [list [$layer_rule getWidth] [$layer_rule getSpacing]]
    }
  }
  return $values
}

proc block_rules {} {
  set rules {}
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    dict set rules [$rule getName] [rule_values $rule]
  }
  return $rules
}

proc rules_named {name} {
  set count 0
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    if {[$rule getName] eq $name} {
      incr count
    }
  }
  return $count
}

proc pin_names {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Minimum width, spacing and width table of every routing layer
proc layer_facts {} {
  set facts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set facts [$layer getName] [dict create level [$layer getRoutingLevel] \
        width [$layer getWidth] spacing [$layer getSpacing] \
        width_table [expr {[llength [$layer getTechLayerWidthTableRules]] > 0}]]
    }
  }
  return $facts
}

proc widen {net layers {rule ""}} {
  if {$rule eq ""} {
    set rule $::wide_rule
  }
  return [list eco::widen -net $net -rule $rule -layers $layers -reason $::reason]
}

# Signal nets that the widening rule may take, sorted by name
proc free_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]
        || [rule_name $net] ne "" || [$net getITermCount] + [$net getBTermCount] < 2
        || [ecofix::edits::is_clock_net $net] || [$net getName] eq "far_net"} {
      continue
    }
    if {[ecofix::parasitics::net_text [$net getName]] ne ""} {
      lappend names [$net getName]
    }
  }
  return [lsort $names]
}

# Everything a refused command might touch
proc state {net_name} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [list [$net getSigType] [pin_names $net] [rule_name $net] [$net isDoNotTouch]]
  }
  set texts {}
  foreach net [concat [ecofix::parasitics::edited_nets] [list $net_name]] {
    dict set texts $net [ecofix::parasitics::net_text $net]
  }
  return [dict create rules [block_rules] nets $nets texts $texts \
    widened [ecofix::edits::widened_nets] slacks [uplevel #0 $::slack_script]]
}

proc differences {before after} {
  set found {}
  foreach part {rules widened} {
    if {[dict get $before $part] ne [dict get $after $part]} {
      lappend found $part
    }
  }
  foreach change [lrange [slack_changes [dict create scene [dict get $before slacks]] \
                            [dict create scene [dict get $after slacks]]] 0 2] {
    lappend found "slack [lrange $change 1 end]"
  }
  foreach part {nets texts} {
    set first [dict get $before $part]
    set second [dict get $after $part]
    foreach key [lsort -unique [concat [dict keys $first] [dict keys $second]]] {
      if {![dict exists $first $key] || ![dict exists $second $key]
          || [dict get $first $key] ne [dict get $second $key]} {
        lappend found "$part $key"
      }
    }
  }
  return [lrange $found 0 9]
}

# Apply a command that must be refused and note what it changed
proc refuse {label command} {
  set net [dict get [lrange $command 1 end] -net]
  set before [state $net]
  set refused [catch {uplevel #0 $command} message]
  set changed [differences $before [state $net]]
  puts "widen: $label refused $refused, changed [llength $changed]: $message"
  return [dict create command $command refused $refused message $message changed $changed]
}

switch -- $task {
  edits {
    set config [ecofix::runfile::read [dict get $args runfile]]
    set scene [dict get $args scene]
    set layers [list [dict get $config route min_layer] [dict get $config route max_layer]]
    load_worker_scene $config $scene widen
    set block [ord::get_db_block]
    set result [dict create layers $layers layer_facts [layer_facts] dbu [$block getDbUnitsPerMicron]]

    set free [free_nets]
    if {[llength $free] < 4} {
      error "widen: only [llength $free] free signal nets with parasitics: $free"
    }
    lassign $free second_net third_net other_net
    dict set result nets [list second $second_net third $third_net other $other_net]

    # Digest of the block as loaded, then with another rule on a signal net
    dict set result start_digest [dict get [ecofix::digest::netlist] digest]
    set other [odb::dbTechNonDefaultRule_create $block test_other_rule]
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        set layer_rule [odb::dbTechLayerRule_create $other $layer]
        $layer_rule setWidth [$layer getWidth]
        $layer_rule setSpacing [expr {3 * [$layer getSpacing]}]
      }
    }
    [$block findNet $other_net] setNonDefaultRule $other
    dict set result other_digest [dict get [ecofix::digest::netlist] digest]

    # Give a clock net the database type of a signal, so only the timer knows it
    set leaf [$block findNet clknet_1_0__leaf_clk_core]
    if {$leaf eq "NULL"} {
      error "widen: the case has no net clknet_1_0__leaf_clk_core"
    }
    $leaf setSigType SIGNAL

    # Make a net of one pin, an input port
    set lonely [odb::dbNet_create $block widen_test_one_pin]
    set port [odb::dbBTerm_create $lonely widen_test_one_pin]
    $port setIoType INPUT
    if {[$block findNet _098_] eq "NULL" || [[$block findNet _098_] getITermCount] != 0} {
      error "widen: the case has no net _098_ without pins"
    }

    # Refusals before any widening
    set refusals {}
    foreach {label command} [list \
        absent [widen no_such_net $layers] \
        supply [widen VDD $layers] \
        clock [widen clk_div $layers] \
        clock_rule [widen clk_core $layers] \
        clock_signal_type [widen clknet_1_0__leaf_clk_core $layers] \
        no_pins [widen _098_ $layers] \
        one_pin [widen widen_test_one_pin $layers] \
        dont_touch [widen keep_3 $layers] \
        other_rule [widen $other_net $layers] \
        rule_name [widen far_net $layers ecofix_wider] \
        rule_cts [widen far_net $layers CTS_NDR_0] \
        layers_one [widen far_net M2] \
        layers_three [widen far_net {M2 M5 M7}] \
        layers_empty [widen far_net {}] \
        layers_unknown [widen far_net {M2 M77}] \
        layers_cut [widen far_net {V2 M7}] \
        layers_reversed [widen far_net {M7 M2}]] {
      dict set refusals $label [refuse $label $command]
    }
    dict set result rule_after_refusals [rules_named $wide_rule]

    # First and second widening
    set far [$block findNet far_net]
    dict set result far_text_start [ecofix::parasitics::original_text far_net]
    dict set result far_pins [pin_names $far]
    set start_slacks [uplevel #0 $slack_script]
    uplevel #0 [widen far_net $layers]
    dict set result far_rule [rule_name $far]
    dict set result rule_first [rule_values [$block findNonDefaultRule $wide_rule]]
    dict set result far_text [ecofix::parasitics::net_text far_net]
    dict set result far_moved [llength [slack_changes [dict create $scene $start_slacks] \
      [dict create $scene [uplevel #0 $slack_script]]]]
    uplevel #0 [widen $second_net $layers]
    dict set result second_rule [rule_name [$block findNet $second_net]]
    dict set result rule_second [rule_values [$block findNonDefaultRule $wide_rule]]
    dict set result rule_count [rules_named $wide_rule]

    # Digest lines after widening
    set lines {}
    foreach line [ecofix::digest::lines] {
      dict set lines [lindex $line 0] $line
    }
    dict set result far_line [dict get $lines far_net]
    set ruled {}
    foreach net [$block getNets] {
      set name [rule_name $net]
      if {$name ne "" && $name ne $wide_rule && [$net getSigType] ni {POWER GROUND}} {
        dict set ruled [$net getName] [list $name [dict get $lines [$net getName]]]
      }
    }
    dict set result ruled_lines $ruled

    # Refusals once the rule exists
    dict set refusals again [refuse again [widen far_net $layers]]
    set narrow [list [lindex $layers 0] M5]
    dict set refusals other_values [refuse other_values [widen $third_net $narrow]]
    dict set result refusals $refusals
  }

  span {
    set config [ecofix::runfile::read [dict get $args runfile]]
    load_worker_scene $config [dict get $args scene] widen
    set block [ord::get_db_block]
    uplevel #0 [widen far_net [dict get $args layers]]
    set result [dict create layer_facts [layer_facts] rule [rule_values [$block findNonDefaultRule $wide_rule]] \
      far_rule [rule_name [$block findNet far_net]]]
  }

  trial {
    set config [ecofix::runfile::read [dict get $args runfile]]
    load_layout $config
    set block [ord::get_db_block]
    set layers [list [dict get $config route min_layer] [dict get $config route max_layer]]
    ecofix::proc::start $config
    puts "widen: workers started"

    set query {
      list [expr {[[[ord::get_db_block] findNet far_net] getNonDefaultRule] eq "NULL" ? "" :
        [[[[ord::get_db_block] findNet far_net] getNonDefaultRule] getName]}] \
        [expr {[ecofix::parasitics::net_text far_net] eq [ecofix::parasitics::original_text far_net]}]
    }
    set before [ecofix::proc::broadcast $slack_script]
    set during [ecofix::edits::trial [list [widen far_net $layers]] $slack_script]
    set rules_during [ecofix::proc::broadcast $query]
    set controller_during [rule_name [$block findNet far_net]]
    ecofix::edits::undo
    set after [ecofix::proc::broadcast $slack_script]
    set rules_after [ecofix::proc::broadcast $query]
    set controller_after [rule_name [$block findNet far_net]]
    ecofix::proc::stop
    set result [dict create moved [llength [slack_changes $before $during]] left [slack_changes $before $after] \
      rules_during $rules_during rules_after $rules_after \
      controller_during $controller_during controller_after $controller_after]
    puts "widen: trial moved [dict get $result moved] slacks, left [llength [dict get $result left]] changed"
  }

  routed {
    package require sha1
    read_db [dict get $args db]
    set block [ord::get_db_block]
    set result {}

    # Rule and wire paths of each net
    foreach name [dict get $args nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        dict set result nets $name absent
        continue
      }
      set paths {}
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set path {}
        while {1} {
          set op [$decoder next]
          if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
          }
          if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            if {$path ne {}} {
              lappend paths $path
            }
            set path [dict create layer [[$decoder getLayer] getName] rule {} points 0 vias 0]
          } elseif {$op == $odb::dbWireDecoder_RULE} {
            set layer_rule [$decoder getRule]
            dict set path rule [list [[$layer_rule getNonDefaultRule] getName] [[$layer_rule getLayer] getName]]
          } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            dict incr path points
          } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            dict incr path vias
          }
        }
        if {$path ne {}} {
          lappend paths $path
        }
      }
      dict set result nets $name [dict create rule [rule_name $net] routed [expr {$wire ne "NULL"}] paths $paths]
    }

    # Digest lines with the rule of a widened net, under each reading of the instance origin
    set net_lines {}
    set signal_lines {}
    foreach net [$block getNets] {
      set pins {}
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE_SPACER"} {
          lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
      }
      set line [join [concat [list [$net getName]] [lsort $pins]] " "]
      if {[string match ecofix_* [rule_name $net]]} {
        append line " rule [rule_name $net]"
      }
      lappend net_lines $line
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend signal_lines $line
      }
    }
    set location_lines {}
    set origin_lines {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
      }
      set master [[$inst getMaster] getName]
      lappend location_lines "[$inst getName] $master [join [$inst getLocation] { }] [$inst getOrient]"
      lappend origin_lines "[$inst getName] $master [join [$inst getOrigin] { }] [$inst getOrient]"
    }
    set digests {}
    foreach instances [list $location_lines $origin_lines] {
      foreach nets [list $net_lines $signal_lines] {
        set sorted [join [lsort [concat $instances $nets]] \n]
        lappend digests [sha1::sha1 -hex $sorted] [sha1::sha1 -hex "$sorted\n"]
      }
    }
    dict set result digests [lsort -unique $digests]

    # Router markers and the nets that each one names
    set markers {}
    if {[dict get $args markers]} {
      set report [dict get $args out].drc
      drt::check_drc -output_file $report
      set channel [open $report]
      set marker ""
      foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
          if {$marker ne ""} {
            lappend markers $marker
          }
          set marker [list [string trim [string range $line 15 end]]]
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
          lappend marker [string trim $sources]
        }
      }
      if {$marker ne ""} {
        lappend markers $marker
      }
      close $channel
      dict set result markers $markers
    }
    puts "widen: [llength [dict get $args nets]] nets read, [llength $markers] markers"
  }

  default {
    error "widen: unknown task $task"
  }
}

set channel [open [dict get $args out] w]
puts $channel $result
close $channel
