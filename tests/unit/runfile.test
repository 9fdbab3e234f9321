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
  set expected {area_pct 3 setup_margin_ps 10 hold_margin_ps 0 noise_ps 7 hold_noise_ps 7 search_radius_um 10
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

# Relative run file paths

# Copy the modes case into block/, with the SPEFs and SDCs in subfolders and
# every path of the run file relative, beside the empty folders work/ and
# other/deeper/, which sit at different depths
proc relative_layout {} {
  if {[info exists ::relative_layout]} {
    return $::relative_layout
  }
  set dir [scratch relative_cwd]
  set case [require_case modes]
  set block $dir/block
  file mkdir $block/parasitics $block/sdc $dir/work $dir/other/deeper
  foreach name {modes.odb modes.v} {
    file copy $case/$name $block/$name
  }
  foreach name {slow.spef fast.spef} {
    file copy $case/$name $block/parasitics/$name
  }
  foreach name {func.sdc half.sdc} {
    file copy $case/$name $block/sdc/$name
  }

  # Rewrite the case's run file, which must still hold the lines rewritten here
  set platform [relative_to $block $::cases_dir/platform]
  set original [read_text $case/run.tcl]
  foreach line {"-spef slow.spef" "-spef fast.spef" "-sdc func.sdc" "-sdc half.sdc" "../platform/" "output eco"} {
    if {[string first $line $original] < 0} {
      error "the modes run file no longer holds \"$line\", which this layout rewrites"
    }
  }
  set text [string map [list "-spef slow.spef" "-spef parasitics/slow.spef" \
    "-spef fast.spef" "-spef parasitics/fast.spef" "-sdc func.sdc" "-sdc sdc/func.sdc" \
    "-sdc half.sdc" "-sdc sdc/half.sdc" "../platform/" "$platform/"] $original]
  write_text $block/run.tcl $text
  say "relative layout in $dir, platform at $platform"
  set ::relative_layout [dict create dir $dir block $block text $text]
  return $::relative_layout
}

# Read a run file from another working directory, and restore it after
proc read_from {folder path} {
  set saved [pwd]
  cd $folder
  try {
    say "reading $path from $folder"
    return [read_config $path]
  } finally {
    cd $saved
  }
}

# Check every path of the configuration against the file it must name in FOLDER
proc relative_faults {config folder} {
  set platform [relative_to $folder $::cases_dir/platform]
  set expected [list runfile [dict get $config runfile] run.tcl \
    db [dict get $config design db] modes.odb \
    verilog [dict get $config design verilog] modes.v \
    output [dict get $config output] eco \
    rcx_rules [dict get $config route rcx_rules] $platform/rcx_patterns.rules \
    layer_rc [dict get $config route layer_rc] $platform/setRC.tcl]
  foreach corner {slow fast} {
    lappend expected "$corner spef" [dict get $config corners $corner spef] parasitics/$corner.spef
    foreach library [dict get $config corners $corner liberty] {
      lappend expected "$corner liberty" $library $platform/lib/[file tail $library]
    }
  }
  foreach mode {func half} {
    lappend expected "$mode sdc" [dict get $config modes $mode sdc] sdc/$mode.sdc
  }

  set faults {}
  foreach {what path name} $expected {
    set want [file normalize [file join $folder $name]]
    if {[file pathtype $path] ne "absolute"} {
      lappend faults "$what is not absolute: $path"
    } elseif {$path ne $want} {
      lappend faults "$what is $path, not $want"
    }
  }
  return $faults
}

test runfile-relative-1 {a run file read by a relative path from another folder gives absolute paths in its own folder} -body {
  set layout [relative_layout]
  set config [read_from [dict get $layout dir]/work ../block/run.tcl]
  relative_faults $config [dict get $layout block]
} -result {}

test runfile-relative-2 {the paths still name the run file's own files after the working directory changes} -body {
  set layout [relative_layout]
  set config [read_from [dict get $layout dir]/work ../block/run.tcl]
  set files [list [dict get $config runfile] [dict get $config design db] [dict get $config design verilog] \
    [dict get $config corners slow spef] [dict get $config corners fast spef] \
    {*}[dict get $config corners slow liberty] {*}[dict get $config corners fast liberty] \
    {*}[dict get $config modes func sdc] {*}[dict get $config modes half sdc] \
    [dict get $config route rcx_rules] [dict get $config route layer_rc]]
  set saved [pwd]
  cd [dict get $layout dir]/other/deeper
  try {
    set faults [relative_faults $config [dict get $layout block]]
    foreach path $files {
      if {![file isfile $path]} {
        lappend faults "$path is not found from [pwd]"
      }
    }
    if {[file isfile [dict get $config runfile]] && [read_text [dict get $config runfile]] ne [dict get $layout text]} {
      lappend faults "[dict get $config runfile] is not the run file that was read"
    }
  } finally {
    cd $saved
  }
  set faults
} -result {}

test runfile-relative-3 {a run file read by its bare name in its own folder gives the same configuration} -body {
  set layout [relative_layout]
  set block [dict get $layout block]
  set near [read_from $block run.tcl]
  set far [read_from [dict get $layout dir]/work ../block/run.tcl]
  set faults [relative_faults $near $block]
  foreach key {design corners modes scenes cells route options output runfile} {
    if {[dict get $near $key] ne [dict get $far $key]} {
      lappend faults "$key differs: [dict get $near $key] / [dict get $far $key]"
    }
  }
  set faults
} -result {}

# Setup sweeps

# Plan a round on a bad option value and list every way the result falls
# short. A planned round keeps the cost low if the tool accepts the value.
proc expect_option_error {path option} {
  set inputs [input_files [read_runfile $path] $path]
  set before [file_hashes $inputs]
  set result [ecofix -timeout 300 run $path -no_route]
  set faults {}
  if {[dict get $result status] != 2} {
    lappend faults "exit status [dict get $result status], not 2"
  }
  set errors {}
  foreach line [split [dict get $result output] \n] {
    if {[string match "ecofix: error:*" $line]} {
      say "rejected: $line"
      lappend errors $line
    }
  }
  if {[llength $errors] == 0} {
    lappend faults "no 'ecofix: error:' line in: [string range [dict get $result output] end-400 end]"
  } elseif {[lsearch -glob $errors *$option*] < 0} {
    lappend faults "the error does not name $option: $errors"
  }
  dict for {file hash} [file_hashes $inputs] {
    if {[dict get $before $file] ne $hash} {
      lappend faults "input $file was changed"
    }
  }
  set output [file dirname $path]/eco
  foreach file [glob -nocomplain -directory $output -types f *.odb */*.odb] {
    lappend faults "a database was written: $file"
  }
  if {[file exists $output/changes.tcl] && [llength [edits_of [parse_changes $output/changes.tcl]]] > 0} {
    lappend faults "the change list holds edits"
  }
  return $faults
}

# Plan one round on a copy of a case and return the sweep numbers it logged
proc planned_sweeps {name case options} {
  set runfile [make_run $name $case $options]
  set result [ecofix -timeout 900 run $runfile -no_route]
  if {[dict get $result status] ni {0 1}} {
    error "ecofix run -no_route exited with status [dict get $result status]:\n[string range [dict get $result output] end-1500 end]"
  }
  set sweeps {}
  foreach line [split [dict get $result output] \n] {
    if {[regexp {^(?:ecofix: )?setup: sweep ([0-9]+), } $line -> sweep]} {
      lappend sweeps $sweep
    }
  }
  say "$name logged setup sweeps {$sweeps}"
  return [dict create sweeps $sweeps dir [file dirname $runfile]/eco config [read_runfile $runfile]]
}

test runfile-sweeps-1 {setup_sweeps is 8 when the run file does not set it} -body {
  set path [require_case basic]/run.tcl
  if {[dict exists [read_runfile $path] options setup_sweeps]} {
    error "the basic case's run file sets setup_sweeps, so it cannot show the default"
  }
  dict get [read_config $path] options setup_sweeps
} -result 8

test runfile-sweeps-2 {setup_sweeps 0 is refused} -body {
  expect_option_error [variant sweeps_zero modes {append_line "option setup_sweeps 0"}] setup_sweeps
} -result {}

test runfile-sweeps-3 {a negative setup_sweeps is refused} -body {
  expect_option_error [variant sweeps_negative modes {append_line "option setup_sweeps -1"}] setup_sweeps
} -result {}

test runfile-sweeps-4 {a fractional setup_sweeps is refused} -body {
  expect_option_error [variant sweeps_fraction modes {append_line "option setup_sweeps 2.5"}] setup_sweeps
} -result {}

test runfile-sweeps-5 {a setup_sweeps that is not a number is refused} -body {
  expect_option_error [variant sweeps_word modes {append_line "option setup_sweeps many"}] setup_sweeps
} -result {}

# The one-sweep plan also shows that basic leaves a slow scene short of its
# TNS target after its first sweep, which runfile-sweeps-7 relies on
test runfile-sweeps-6 {a planned round with setup_sweeps 1 logs exactly one setup sweep} -body {
  set ::one_sweep [planned_sweeps sweeps_one basic {rounds 1 setup_sweeps 1}]
  dict get $::one_sweep sweeps
} -result 1

# Basic starts at about -450 ps of TNS at func/slow against a target near
# -180 ps, and its first sweep brings func/slow to about -270 ps, so the pass
# must sweep again. The premise is checked on the one-sweep plan's predicted
# figures, and the test fails when it does not hold. No case needs eight
# sweeps, so the upper bound is checked only for what basic logs.
test runfile-sweeps-7 {a planned round with the default setup_sweeps goes past sweep 1 and stops by sweep 8} -body {
  if {![info exists ::one_sweep]} {
    error "runfile-sweeps-6 did not plan the one-sweep round"
  }

  # Check the premise on the one-sweep plan
  set report [read_report [dict get $::one_sweep dir]]
  set config [dict get $::one_sweep config]
  set short {}
  dict for {mode -} [dict get $config modes] {
    dict for {corner settings} [dict get $config corners] {
      if {[dict get $settings role] ne "slow"} {
        continue
      }
      set before [report_figures $report $mode/$corner before]
      set after [report_figures $report $mode/$corner after]
      if {$before eq "" || $after eq ""} {
        error "the one-sweep report has no setup figures for $mode/$corner"
      }
      set target [expr {0.4 * [dict get $before setup_tns]}]
      if {[dict get $after setup_count] > 0 && [dict get $after setup_tns] < $target} {
        lappend short $mode/$corner
      }
    }
  }
  if {[llength $short] == 0} {
    error "every slow scene meets its TNS target after one sweep, so basic cannot show a second sweep"
  }
  say "short of the TNS target after sweep 1: $short"

  # Plan with the default and check the sweep numbers
  set sweeps [dict get [planned_sweeps sweeps_default basic {rounds 1}] sweeps]
  set faults {}
  if {[lsearch -exact $sweeps 2] < 0} {
    lappend faults "no setup sweep 2"
  }
  set expected {}
  for {set sweep 1} {$sweep <= [llength $sweeps]} {incr sweep} {
    lappend expected $sweep
  }
  if {$sweeps ne $expected} {
    lappend faults "sweeps {$sweeps} do not run from 1 in order"
  }
  if {[llength $sweeps] > 8} {
    lappend faults "[llength $sweeps] sweeps, more than 8"
  }
  set faults
} -result {}

# Hold noise figure

test runfile-hold-noise-1 {hold_noise_ps is 7 when the run file does not set it} -body {
  set path [require_case basic]/run.tcl
  if {[dict exists [read_runfile $path] options hold_noise_ps]} {
    error "the basic case's run file sets hold_noise_ps, so it cannot show the default"
  }
  dict get [read_config $path] options hold_noise_ps
} -result 7

test runfile-hold-noise-2 {hold_noise_ps and noise_ps are read apart} -body {
  set path [variant hold_noise_apart modes {append_line "option noise_ps 21.3\noption hold_noise_ps 5.5"}]
  set config [read_config $path]
  list [dict get $config options noise_ps] [dict get $config options hold_noise_ps]
} -result {21.3 5.5}

# Read a positive value first, so that the refusal cannot come from an
# unknown option
test runfile-hold-noise-3 {a negative hold_noise_ps is refused} -body {
  set control [variant hold_noise_positive modes {append_line "option hold_noise_ps 10.7"}]
  set value [dict get [read_config $control] options hold_noise_ps]
  if {$value != 10.7} {
    error "hold_noise_ps 10.7 is read as $value"
  }
  expect_option_error [variant hold_noise_negative modes {append_line "option hold_noise_ps -1"}] hold_noise_ps
} -result {}

finish
