# Database facts

package require sha1

set args $::env(HELPER_ARGS)
if {[dict exists $args liberty]} {
  foreach lib [dict get $args liberty] {
    read_liberty $lib
  }
}
read_db [dict get $args db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_spacer {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

# Instances
set instances {}
set cell_area 0.0
set digest_lines {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set origin [$inst getOrigin]
  set location [$inst getLocation]
  set type [$master getType]
  dict set instances [$inst getName] [dict create master [$master getName] type $type \
    x [lindex $location 0] y [lindex $location 1] \
    origin_x [lindex $origin 0] origin_y [lindex $origin 1] \
    orient [$inst getOrient] status [$inst getPlacementStatus] \
    dont_touch [$inst isDoNotTouch] \
    box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  if {$type eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Shapes of a net's routing, as a signature that changes with any wire
proc wire_signature {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    append text $op
    switch -- $op \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        append text " " [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        append text " " [$decoder getPoint]
      } \
      $odb::dbWireDecoder_VIA {
        append text " " [[$decoder getVia] getName]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        append text " " [[$decoder getTechVia] getName]
      }
    append text ";"
  }
  return [sha1::sha1 -hex $text]
}

# Nets
set nets {}
set clock_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins {}
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_spacer [$inst getMaster]]} {
      continue
    }
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set wire [$net getWire]
  set signature ""
  if {$wire ne "NULL"} {
    set signature [wire_signature $wire]
  }
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]
  dict set nets $name [dict create sigtype [$net getSigType] special [$net isSpecial] \
    dont_touch [$net isDoNotTouch] pins [lsort $pins] routed [expr {$wire ne "NULL"}] \
    wire $signature rule $rule]
  if {$clock} {
    lappend clock_nets $name
  }
}

# Placement blockages
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free sites in every row, with and without the filler and decap cells, where
# sites under a placement blockage count as taken
set free_without_fill 0.0
set free_with_fill 0.0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set site [[$row getSite] getWidth]
}
# Length of the gaps in a row that can hold at least one site
proc free_length {intervals low high site} {
  set free 0
  set reach $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {$start - $reach >= $site} {
      incr free [expr {$start - $reach}]
    }
    set reach [expr {max($reach, $end)}]
  }
  if {$high - $reach >= $site} {
    incr free [expr {$high - $reach}]
  }
  return $free
}
set row_intervals {}
set fill_intervals {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set spacer [is_spacer [$inst getMaster]]
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {[$box yMin] < $ry1 && [$box yMax] > $ry0 && [$box xMin] < $rx1 && [$box xMax] > $rx0} {
      if {$spacer} {
        dict lappend fill_intervals $row [list [$box xMin] [$box xMax]]
      } else {
        dict lappend row_intervals $row [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach row $rows {
  lassign $row rx0 ry0 rx1 ry1
  set cells {}
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$by0 < $ry1 && $by1 > $ry0} {
      lappend cells [list $bx0 $bx1]
    }
  }
  if {[dict exists $row_intervals $row]} {
    lappend cells {*}[dict get $row_intervals $row]
  }
  set fill {}
  if {[dict exists $fill_intervals $row]} {
    set fill [dict get $fill_intervals $row]
  }
  set height [expr {($ry1 - $ry0) / double($dbu)}]
  set free_without_fill [expr {$free_without_fill + [free_length $cells $rx0 $rx1 $site] / double($dbu) * $height}]
  set free_with_fill [expr {$free_with_fill + [free_length [concat $cells $fill] $rx0 $rx1 $site] / double($dbu) * $height}]
}

# Digest lines as the specification words them
set instance_lines {}
set origin_lines {}
dict for {name inst} $instances {
  if {[dict get $inst type] eq "CORE_SPACER"} {
    continue
  }
  lappend instance_lines "$name [dict get $inst master] [dict get $inst x] [dict get $inst y] [dict get $inst orient]"
  lappend origin_lines "$name [dict get $inst master] [dict get $inst origin_x] [dict get $inst origin_y] [dict get $inst orient]"
}

# Net lines of every net and of the signal nets alone, where a rule that
# ecofix creates is named at the end of its net's line unless rules are left out
proc digest_net_lines {nets with_rules} {
  set all {}
  set signal {}
  dict for {name net} $nets {
    set line [join [concat [list $name] [dict get $net pins]] " "]
    if {$with_rules && [string match ecofix_* [dict get $net rule]]} {
      append line " rule [dict get $net rule]"
    }
    lappend all $line
    if {![dict get $net special]} {
      lappend signal $line
    }
  }
  return [list $all $signal]
}

# Hash the sorted lines, without and with a final newline
proc line_digests {instance_lines origin_lines net_lines signal_net_lines} {
  set digests {}
  foreach {label lines} [list location [concat $instance_lines $net_lines] \
                           origin [concat $origin_lines $net_lines] \
                           location_signal [concat $instance_lines $signal_net_lines] \
                           origin_signal [concat $origin_lines $signal_net_lines]] {
    set sorted [lsort $lines]
    dict set digests $label [sha1::sha1 -hex [join $sorted \n]]
    dict set digests ${label}_newline [sha1::sha1 -hex "[join $sorted \n]\n"]
  }
  return $digests
}

# Digests as the database stands and as if no net had a rule
lassign [digest_net_lines $nets 1] net_lines signal_net_lines
set digests [line_digests $instance_lines $origin_lines $net_lines $signal_net_lines]
set rule_free_digests [line_digests $instance_lines $origin_lines {*}[digest_net_lines $nets 0]]

set channel [open [dict get $args out] w]
puts $channel [list dbu $dbu instances $instances nets $nets clock_nets $clock_nets \
  cell_area $cell_area free_without_fill $free_without_fill free_with_fill $free_with_fill \
  blockages $blockages digests $digests rule_free_digests $rule_free_digests \
  instance_count [llength $instance_lines] net_count [llength $net_lines] \
  signal_net_count [llength $signal_net_lines]]
close $channel
puts "db_facts: [dict size $instances] instances, [dict size $nets] nets, cell area $cell_area um2"
