# Clock nets and their drivers

set args $::env(HELPER_ARGS)
read_db [dict get $args db]
set block [ord::get_db_block]
set db [ord::get_db]

# Masters of the same footprint with another threshold voltage
proc vt_variants {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
    return {}
  }
  set variants {}
  foreach other {R L SL} {
    if {$other eq $vt} {
      continue
    }
    set candidate [$::db findMaster $stem$other]
    if {$candidate ne "NULL" && [$candidate getWidth] == [$master getWidth]
        && [$candidate getHeight] == [$master getHeight]} {
      lappend variants $stem$other
    }
  }
  return $variants
}

# A net is a clock net when the database says so or when it reaches a clock pin
set nets {}
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
    if {[$iterm isOutputSignal]} {
      set master [$inst getMaster]
      lappend drivers [dict create inst [$inst getName] pin [$inst getName]/[[$iterm getMTerm] getName] \
        master [$master getName] dont_touch [$inst isDoNotTouch] variants [vt_variants $master]]
    }
  }
  if {$clock} {
    dict set nets [$net getName] [dict create dont_touch [$net isDoNotTouch] drivers $drivers]
  }
}

set channel [open [dict get $args out] w]
puts $channel [list nets $nets]
close $channel
puts "clock_cells: [dict size $nets] clock nets"
