# Bad input tests

source [file join [file dirname [info script]] common.tcl]

# Copy the mode conflict case's inputs, so a faulty tool can only harm the copies
proc copy_case {name} {
  set dir [scratch $name]
  set case [require_case modes]
  set config [case_config modes]
  foreach file {modes.odb modes.v slow.spef fast.spef func.sdc half.sdc} {
    file copy $case/$file $dir/$file
  }
  dict set config design db $dir/modes.odb
  dict set config design verilog $dir/modes.v
  dict set config corners slow spef $dir/slow.spef
  dict set config corners fast spef $dir/fast.spef
  dict set config modes func sdc [list $dir/func.sdc]
  dict set config modes half sdc [list $dir/half.sdc]
  dict set config output $dir/eco
  return $config
}

# Run on bad input and list every way the result falls short of the specification.
# The message must name what is wrong, by one of the words given.
proc expect_rejected {config words args} {
  set dir [file dirname [dict get $config output]]
  set runfile [write_runfile $dir/run.tcl $config]
  set inputs [input_files $config $runfile]
  set before [file_hashes $inputs]
  set result [ecofix -timeout 600 {*}[expr {[llength $args] ? $args : [list run $runfile]}]]
  set faults {}
  if {[dict get $result status] != 2} {
    lappend faults "exit status [dict get $result status], not 2"
  }
  if {![has_error_line [dict get $result output]]} {
    lappend faults "no 'ecofix: error:' line in: [string range [dict get $result output] end-600 end]"
  }
  set named 0
  set message ""
  foreach line [split [dict get $result output] \n] {
    if {[string match "ecofix: error:*" $line]} {
      set message $line
    } elseif {$message ne ""} {
      append message "\n" $line
    }
  }
  foreach line [split $message \n] {
    say "rejected: $line"
  }
  foreach word $words {
    if {[string match -nocase *$word* $message]} {
      set named 1
    }
  }
  if {!$named} {
    lappend faults "the error does not name the fault by any of: $words"
  }
  set output [dict get $config output]
  foreach path [glob -nocomplain -directory $output -types f *.odb */*.odb] {
    lappend faults "a database was written: $path"
  }
  if {[file exists $output/changes.tcl]} {
    set edits [edits_of [parse_changes $output/changes.tcl]]
    if {[llength $edits] > 0} {
      lappend faults "the change list holds [llength $edits] edits"
    }
  }
  dict for {path hash} [file_hashes $inputs] {
    if {[dict get $before $path] ne $hash} {
      lappend faults "input $path was changed"
    }
  }
  return $faults
}

test badinput-control-1 {the unchanged copy of the case is accepted} -body {
  set config [copy_case control]
  set dir [file dirname [dict get $config output]]
  set result [ecofix -timeout 600 report [write_runfile $dir/run.tcl $config]]
  set faults {}
  if {[dict get $result status] ni {0 1}} {
    lappend faults "exit status [dict get $result status]"
  }
  foreach line [split [dict get $result output] \n] {
    if {[string match "ecofix: error:*" $line]} {
      lappend faults $line
    }
  }
  set faults
} -result {}

test badinput-spef-1 {a SPEF whose nets are not the database's} -body {
  set config [copy_case spef]
  file copy -force [require_case sram]/slow.spef [dict get $config corners slow spef]
  expect_rejected $config {spef parasitic}
} -result {}

test badinput-corner-1 {a run file without its fast corner} -body {
  set config [copy_case corner]
  dict unset config corners fast
  expect_rejected $config {corner}
} -result {}

test badinput-mode-1 {a run file without any mode} -body {
  set config [copy_case mode]
  dict set config modes {}
  expect_rejected $config {mode}
} -result {}

test badinput-unrouted-1 {a database with an unrouted net} -body {
  set config [copy_case unrouted]
  set db [dict get $config design db]
  helper break_db.tcl [dict create db $db operation {unroute long_3} to $db.new]
  file rename -force $db.new $db
  expect_rejected $config {rout long_3}
} -result {}

test badinput-verilog-1 {a Verilog netlist that differs from the database} -body {
  set config [copy_case verilog]
  set path [dict get $config design verilog]
  set text [read_text $path]
  set changed [regsub {INVxp33_ASAP7_75t_R u_long_1 } $text {INVx1_ASAP7_75t_R u_long_1 } text]
  if {!$changed} {
    error "u_long_1 not found in the netlist"
  }
  write_text $path $text
  expect_rejected $config {verilog netlist u_long_1}
} -result {}

test badinput-sdc-1 {an SDC with an error} -body {
  set config [copy_case sdc]
  set path [lindex [dict get $config modes half sdc] 0]
  write_text $path "[read_text $path]\ncreate_clock -name clk_broken -period\n"
  expect_rejected $config {sdc create_clock half.sdc}
} -result {}

test badinput-changes-1 {a change list for another database} -body {
  set config [copy_case changes]
  set dir [file dirname [dict get $config output]]
  set facts [db_facts [require_case basic]/basic.odb]
  set digest [dict get $facts digests location]
  set reason {violation setup scene func/slow object u_keep_cap/D before -22 gain 3}
  write_text $dir/changes.tcl [join [list \
    "eco::begin -design basic -digest $digest -cells [dict get $facts instance_count] -nets [dict get $facts net_count]" \
    "eco::round 1" \
    "eco::swap_vt -inst u_keep_0 -from INVxp33_ASAP7_75t_R -to INVxp33_ASAP7_75t_L -reason {$reason}" \
    "eco::route -round 1 -nets {}" \
    "eco::end -digest $digest"] \n]\n
  dict set config output $dir/out
  file mkdir $dir/out
  expect_rejected $config {digest basic} replay -db [dict get $config design db] -changes $dir/changes.tcl \
    -out $dir/out/replayed.odb
} -result {}

finish
