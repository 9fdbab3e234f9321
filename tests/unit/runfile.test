# Run file tests

source [file join [file dirname [info script]] common.tcl]

# Load the tool through its entry file, which runs nothing without arguments
proc load_reader {} {
  if {[info commands ::ecofix::runfile::read] eq ""} {
    set path $::tool_lib/main.tcl
    if {![file exists $path]} {
      error "$path is missing"
    }
    if {[info exists ::env(ECOFIX_ARGS)]} {
      unset ::env(ECOFIX_ARGS)
    }
    source $path
  }
}

# A relative path from one folder to another
proc relative_to {from to} {
  set from [file split [file normalize $from]]
  set to [file split [file normalize $to]]
  set common 0
  while {$common < [llength $from] && [lindex $from $common] eq [lindex $to $common]} {
    incr common
  }
  set parts [lrepeat [expr {[llength $from] - $common}] ..]
  return [file join {*}$parts {*}[lrange $to $common end]]
}

proc read_config {path} {
  load_reader
  return [ecofix::runfile::read $path]
}

# Write a run file that differs from a case's in one command
proc variant {name case edit} {
  set dir [scratch $name]
  set config [copy_inputs [case_config $case] $dir]
  dict set config output $dir/eco
  set path [write_runfile $dir/run.tcl $config]
  write_text $path [{*}$edit [read_text $path] $dir]
  return $path
}

proc append_line {line text dir} {
  return "$text[string map [list DIR $dir] $line]\n"
}

proc prepend_line {line text dir} {
  return "[string map [list DIR $dir] $line]\n$text"
}

proc replace_line {pattern line text dir} {
  set lines {}
  foreach old [split [string trimright $text \n] \n] {
    if {[string match $pattern $old]} {
      if {$line ne ""} {
        lappend lines [string map [list DIR $dir] $line]
      }
    } else {
      lappend lines $old
    }
  }
  return "[join $lines \n]\n"
}

proc expect_error {path} {
  set result [ecofix -timeout 300 report $path]
  set faults {}
  if {[dict get $result status] != 2} {
    lappend faults "exit status [dict get $result status], not 2"
  }
  if {![has_error_line [dict get $result output]]} {
    lappend faults "no 'ecofix: error:' line in: [string range [dict get $result output] 0 400]"
  }
  foreach line [split [dict get $result output] \n] {
    if {[string match "ecofix: error:*" $line]} {
      say "rejected: $line"
    }
  }
  return $faults
}

test runfile-read-1 {the basic case's run file gives the configuration dict} -body {
  set config [read_config [require_case basic]/run.tcl]
  set faults {}
  foreach key {design corners modes scenes cells route options output runfile} {
    if {![dict exists $config $key]} {
      lappend faults "no key $key"
    }
  }
  if {[llength $faults] == 0} {
    if {[lsort [dict get $config scenes]] ne [lsort $scene_names]} {
      lappend faults "scenes [dict get $config scenes]"
    }
    if {[dict get $config corners slow role] ne "slow" || [dict get $config corners fast role] ne "fast"} {
      lappend faults "corner roles [dict get $config corners]"
    }
    if {[llength [dict get $config corners slow liberty]] != 15} {
      lappend faults "slow corner has [llength [dict get $config corners slow liberty]] Liberty files"
    }
    foreach path [concat [dict get $config design db] [dict get $config design verilog] \
                    [dict get $config corners slow spef] [dict get $config modes func sdc] \
                    [dict get $config route rcx_rules]] {
      if {[file pathtype $path] ne "absolute" || ![file exists $path]} {
        lappend faults "path $path is not absolute and present"
      }
    }
    if {[dict get $config design top] ne "basic"} {
      lappend faults "top [dict get $config design top]"
    }
  }
  set faults
} -result {}

test runfile-read-2 {options take their specified defaults} -body {
  set config [read_config [require_case basic]/run.tcl]
  set expected {area_pct 3 setup_margin_ps 10 hold_margin_ps 0 noise_ps 7 search_radius_um 10
    nudge_window_um 5 rounds 3 candidates 4 route_retries 2}
  set faults {}
  dict for {key value} $expected {
    if {![dict exists $config options $key]} {
      lappend faults "no option $key"
    } elseif {[dict get $config options $key] != $value} {
      lappend faults "$key is [dict get $config options $key], not $value"
    }
  }
  set faults
} -result {}

test runfile-read-3 {an option in the run file overrides its default} -body {
  set config [read_config [require_case sram]/run.tcl]
  list [dict get $config options search_radius_um] [dict get $config options rounds]
} -result {5 3}

test runfile-read-4 {paths are taken relative to the run file's folder} -body {
  set dir [scratch relative]
  set case [require_case modes]
  file mkdir $dir/inner
  foreach name {modes.odb modes.v slow.spef fast.spef func.sdc half.sdc} {
    file copy $case/$name $dir/$name
  }
  set text [read_text $case/run.tcl]
  set platform [relative_to $dir/inner $::cases_dir/platform]
  set text [string map [list "-db modes.odb" "-db ../modes.odb" "-verilog modes.v" "-verilog ../modes.v" \
    "-spef slow.spef" "-spef ../slow.spef" "-spef fast.spef" "-spef ../fast.spef" \
    "-sdc func.sdc" "-sdc ../func.sdc" "-sdc half.sdc" "-sdc ../half.sdc" \
    "../platform/" "$platform/" "output eco" "output ../eco"] $text]
  write_text $dir/inner/run.tcl $text
  set config [read_config $dir/inner/run.tcl]
  list [expr {[dict get $config design db] eq [file normalize $dir/modes.odb]}] \
    [expr {[dict get $config output] eq [file normalize $dir/eco]}] \
    [expr {[lindex [dict get $config modes half sdc] 0] eq [file normalize $dir/half.sdc]}]
} -result {1 1 1}

test runfile-write-1 {a run file written by these tests reads as the case's own} -body {
  set dir [scratch write]
  set original [read_config [require_case modes]/run.tcl]
  set config [case_config modes]
  dict set config output [dict get $original output]
  set written [read_config [write_runfile $dir/run.tcl $config]]
  set faults {}
  foreach key {design corners modes scenes cells route options output} {
    if {[dict get $written $key] ne [dict get $original $key]} {
      lappend faults "$key differs: [dict get $written $key] / [dict get $original $key]"
    }
  }
  set faults
} -result {}

test runfile-safe-1 {a run file cannot run a program} -body {
  set marker [scratch safe_exec]/marker
  set path [variant safe_exec modes [list prepend_line "exec touch $marker"]]
  set status [catch {read_config $path} message]
  list $status [file exists $marker] [string match *exec* $message]
} -result {1 0 1}

test runfile-safe-2 {a run file cannot open a file} -body {
  set marker [scratch safe_open]/marker
  set path [variant safe_open modes [list prepend_line "close \[open $marker w\]"]]
  set status [catch {read_config $path} message]
  list $status [file exists $marker] [string match *open* $message]
} -result {1 0 1}

test runfile-error-1 {an unknown command is an error} -body {
  expect_error [variant error_command modes {append_line "retime -effort high"}]
} -result {}

test runfile-error-2 {an unknown option is an error} -body {
  expect_error [variant error_option modes {append_line "option no_such_option 1"}]
} -result {}

test runfile-error-3 {an option value that is not a number is an error} -body {
  expect_error [variant error_value modes {append_line "option rounds many"}]
} -result {}

test runfile-error-4 {a corner role other than slow or fast is an error} -body {
  set dir [scratch error_role]
  set config [copy_inputs [case_config modes] $dir]
  dict set config corners fast role typical
  dict set config output $dir/eco
  expect_error [write_runfile $dir/run.tcl $config]
} -result {}

test runfile-error-5 {a missing file is an error} -body {
  set dir [scratch error_file]
  set config [copy_inputs [case_config modes] $dir]
  dict set config corners slow spef $dir/missing.spef
  dict set config output $dir/eco
  expect_error [write_runfile $dir/run.tcl $config]
} -result {}

test runfile-error-6 {an output folder that is not empty is an error} -body {
  set path [variant error_output modes {append_line ""}]
  write_text [file dirname $path]/eco/keep.txt "not empty\n"
  expect_error $path
} -result {}

test runfile-error-7 {a run file without a design is an error} -body {
  expect_error [variant error_design modes {replace_line "design *" ""}]
} -result {}

finish
