#!/usr/bin/env tclsh
# Case build

package require sha1

set cases_dir [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $cases_dir]]
set build_dir $root/build/cases
if {![info exists ::env(FLOW_HOME)]} {
  puts stderr "cases: error: FLOW_HOME is not set"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7

proc say {text} {
  puts "cases: $text"
  flush stdout
}

proc fail {text} {
  puts stderr "cases: error: $text"
  exit 1
}

# Link the kit files that the run files name
proc stage_platform {} {
  global build_dir platform
  file mkdir $build_dir/platform/lib
  set names {}
  foreach vt {RVT LVT SLVT} {
    foreach corner {SS FF} {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
        OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend names $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
      }
    }
  }
  lappend names $platform/lib/NLDM/fakeram7_256x32.lib
  foreach lib $names {
    set link $build_dir/platform/lib/[file tail $lib]
    if {![file exists $link]} {
      file link -symbolic $link $lib
    }
  }
  foreach name {rcx_patterns.rules setRC.tcl} {
    set link $build_dir/platform/$name
    if {![file exists $link]} {
      file link -symbolic $link $platform/$name
    }
  }
  say "platform: [llength [glob $build_dir/platform/lib/*]] Liberty files linked"
}

proc read_file {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  return $data
}

# Hash every input of a case, tool versions included
proc input_digest {name} {
  global cases_dir platform
  set text ""
  set files [lsort [glob -nocomplain -types f $cases_dir/$name/*]]
  set files [lsearch -all -inline -not $files */run.tcl]
  foreach path [concat $files [list $cases_dir/flow.tcl $cases_dir/synth.tcl $cases_dir/extract.tcl]] {
    append text "[file tail $path] [sha1::sha1 -hex [read_file $path]]\n"
  }
  append text [exec openroad -version] "\n" [exec yosys -V] "\n" $platform "\n"
  return [sha1::sha1 -hex $text]
}

proc run_step {name label log args} {
  set start [clock seconds]
  say "$name: $label"
  if {[catch {exec timeout 900 {*}$args >& $log} message]} {
    fail "$name: $label failed, see $log"
  }
  say "$name: $label done in [expr {[clock seconds] - $start}] s"
}

proc build_case {name} {
  global cases_dir build_dir platform
  if {![file isdirectory $cases_dir/$name]} {
    fail "no case $name"
  }
  set out $build_dir/$name
  set digest [input_digest $name]
  if {[file exists $out/inputs.sha1] && [string trim [read_file $out/inputs.sha1]] eq $digest} {
    file copy -force $cases_dir/$name/run.tcl $out
    say "$name: up to date"
    return
  }

  # Start from an empty folder
  file delete -force $out
  file mkdir $out/log
  set ::env(CASE_SOURCE) $cases_dir/$name
  set ::env(CASE_OUT) $out
  set ::env(PLATFORM_DIR) $platform

  run_step $name synthesis $out/log/synth.log yosys -c $cases_dir/synth.tcl
  run_step $name "place and route" $out/log/flow.log \
    openroad -no_init -no_splash -exit $cases_dir/flow.tcl
  set db [lindex [glob $out/*.odb] 0]
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_OUT) $out
  run_step $name extraction $out/log/extract.log \
    openroad -no_init -no_splash -exit $cases_dir/extract.tcl

  # Copy the constraints beside the run file
  foreach path [glob $cases_dir/$name/*.sdc] {
    file copy $path $out
  }
  file copy $cases_dir/$name/run.tcl $out
  foreach path [list $db $out/slow.spef $out/fast.spef] {
    if {![file exists $path] || [file size $path] == 0} {
      fail "$name: [file tail $path] was not written"
    }
  }
  set channel [open $out/inputs.sha1 w]
  puts $channel $digest
  close $channel
  say "$name: built in $out"
}

if {[llength $argv] == 0} {
  puts stderr "usage: build.tcl platform | CASE..."
  exit 1
}
foreach name $argv {
  if {$name eq "platform"} {
    stage_platform
  } else {
    build_case $name
  }
}
