# Clock period agreement

source [file join [file dirname [info script]] common.tcl]

set periods_script $root/scripts/check_periods.py

# Files that give the blocks' clock periods
set period_files {
  signoff doc
  blocks/fft/sdc blocks/fft/flow blocks/fft/design.json blocks/fft/design_wide.json
  blocks/ldpc/sdc blocks/ldpc/flow blocks/ldpc/design.json
}

# Run the check on a tree and keep its status and output
proc run_periods {tree} {
  set status 0
  if {[catch {exec timeout -k 5 120 python3 $::periods_script --root $tree < /dev/null 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      error "check_periods.py did not run: $output"
    }
    set status [lindex $code 2]
  }
  regsub {\n?child process exited abnormally$} $output {} output
  say "status $status: [lindex [split [string trim $output] \n] end]"
  return [dict create status $status output $output]
}

# Copy the period files of this checkout
proc copy_tree {name} {
  set tree [scratch $name]
  foreach path $::period_files {
    file mkdir [file dirname $tree/$path]
    file copy $::root/$path $tree/$path
  }
  return $tree
}

# Replace exactly one occurrence of a text in a copied file
proc edit {tree path old new} {
  set text [read_text $tree/$path]
  set first [string first $old $text]
  if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    error "$path does not hold exactly one '$old'"
  }
  write_text $tree/$path [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
}

# Lines of the output that hold a text
proc lines_with {output text} {
  set found {}
  foreach line [split $output \n] {
    if {[string first $text $line] >= 0} {
      lappend found $line
    }
  }
  return $found
}

test periods-tree-1 {every configuration of this checkout agrees} -body {
  set result [run_periods $root]
  set names {}
  foreach line [lines_with [dict get $result output] ": SDC "] {
    lappend names [string trim [lindex [split $line :] 1]]
  }
  set last [lindex [split [string trim [dict get $result output]] \n] end]
  list [dict get $result status] [string match "periods: PASS, * places in 4 configurations agree" $last] $names
} -result {0 1 {{fft full} {fft widened} {fft reduced} ldpc}}

test periods-copy-1 {an unchanged copy agrees, with a probe period left in the environment} -body {
  set tree [copy_tree copy-1]
  set ::env(LDPC_CORE_PS) 700
  set result [run_periods $tree]
  unset ::env(LDPC_CORE_PS)
  dict get $result status
} -result 0

test periods-ci-1 {the reduced sign-off limits at 0.84 and 1.68 ns fail} -body {
  set tree [copy_tree ci-1]
  edit $tree signoff/fft_ci.toml "name = \"clk_core\"\nperiod_ns = 0.78" "name = \"clk_core\"\nperiod_ns = 0.84"
  edit $tree signoff/fft_ci.toml "name = \"clk_core_half\"\nperiod_ns = 1.56" "name = \"clk_core_half\"\nperiod_ns = 1.68"
  edit $tree signoff/fft_ci.toml "modes = \[\"func\"\]\nperiod_ns = 0.78" "modes = \[\"func\"\]\nperiod_ns = 0.84"
  edit $tree signoff/fft_ci.toml "modes = \[\"half\"\]\nperiod_ns = 1.56" "modes = \[\"half\"\]\nperiod_ns = 1.68"
  set output [dict get [set result [run_periods $tree]] output]
  set lines [split $output \n]
  list [dict get $result status] [lsearch -all -inline -regexp $lines {: FAIL$}] \
    [llength [lines_with $output "is 840 ps, the SDC gives"]] [llength [lines_with $output "is 1680 ps, the SDC gives"]] \
    [string match "periods: FAIL, 1 of *" [lindex $lines end]]
} -result {1 {{periods: fft reduced: signoff/fft_ci.toml: FAIL}} 2 2 1}

test periods-bench-1 {one bench run's bus period fails} -body {
  set tree [copy_tree bench-1]
  edit $tree blocks/fft/design.json "+test=stalls +seed=2 +sample_ns=0.5 +bus_ns=0.54" \
    "+test=stalls +seed=2 +sample_ns=0.5 +bus_ns=0.55"
  set output [dict get [set result [run_periods $tree]] output]
  set problems [lines_with $output "periods:  "]
  list [dict get $result status] [llength $problems] \
    [string match "periods:   run * +bus_ns=0.55 is 550 ps, the SDC gives clk_bus 540 ps" [lindex $problems 0]]
} -result {1 1 1}

test periods-sdc-1 {a reduced core period changed in the SDC alone fails in every other place} -body {
  set tree [copy_tree sdc-1]
  edit $tree blocks/fft/sdc/fft_common.sdc "core 780 bus" "core 790 bus"
  set output [dict get [set result [run_periods $tree]] output]
  list [dict get $result status] [lines_with $output "reduced: blocks/fft/flow/config_ci.mk"] \
    [llength [lines_with $output "reduced: signoff/fft_ci.toml: FAIL"]] \
    [llength [lines_with $output "reduced: doc/fft.rst, Clocks, column Reduced (ps): FAIL"]]
} -result {1 {{periods: fft reduced: blocks/fft/flow/config_ci.mk, ABC_CLOCK_PERIOD_IN_PS: FAIL}} 1 1}

test periods-ldpc-1 {an ldpc io period changed in the SDC fails, and the core period stays agreed} -body {
  set tree [copy_tree ldpc-1]
  edit $tree blocks/ldpc/sdc/ldpc_common.sdc "set io_period 1500" "set io_period 1400"
  set output [dict get [set result [run_periods $tree]] output]
  set signoff "ldpc: signoff/ldpc.toml with signoff/ldpc.limits.toml: FAIL"
  list [dict get $result status] [llength [lines_with $output $signoff]] \
    [lines_with $output "ldpc: blocks/ldpc/flow/config.mk"]
} -result {1 1 {{periods: ldpc: blocks/ldpc/flow/config.mk, ABC_CLOCK_PERIOD_IN_PS: 1 period agrees}}}

test periods-unread-1 {a table cell, a sign-off value and a file that cannot be read each fail} -body {
  set faults {}
  set tree [copy_tree unread-1]
  edit $tree doc/ldpc.rst "     - 1000\n   * - ``clk_decoder``" "     - 1000 ps\n   * - ``clk_decoder``"
  set result [run_periods $tree]
  if {[llength [lines_with [dict get $result output] "'1000 ps' cannot be read as a period"]] != 1} {
    lappend faults "table cell: [dict get $result output]"
  }
  set tree [copy_tree unread-2]
  edit $tree signoff/fft_ci.toml "period_ns = 0.47\n\n\[\[timing.clock\]\]\nname = \"clk_bus\"" \
    "period_ns = \"0.47\"\n\n\[\[timing.clock\]\]\nname = \"clk_bus\""
  set result [run_periods $tree]
  if {[llength [lines_with [dict get $result output] "'0.47' is not a number"]] != 1} {
    lappend faults "string period: [dict get $result output]"
  }
  set tree [copy_tree unread-3]
  file delete $tree/signoff/fft_wide.limits.toml
  set result [run_periods $tree]
  if {[llength [lines_with [dict get $result output] "fft widened: signoff/fft_wide.toml: FAIL"]] != 1} {
    lappend faults "missing file: [dict get $result output]"
  }
  set faults
} -result {}

test periods-ldpc-2 {an ldpc core period changed in the SDC fails in sign-off and in every bench run} -body {
  set tree [copy_tree ldpc-2]
  edit $tree blocks/ldpc/sdc/ldpc_common.sdc "set core_period 660" "set core_period 700"
  set runs [llength [dict get [json::json2dict [read_text $tree/blocks/ldpc/design.json]] bench plusargs]]
  set output [dict get [set result [run_periods $tree]] output]
  set signoff "ldpc: signoff/ldpc.toml with signoff/ldpc.limits.toml: FAIL"
  set bench "+core_ns=0.66 is 660 ps, the SDC gives clk_core 700 ps"
  list [dict get $result status] [llength [lines_with $output $signoff]] \
    [expr {[llength [lines_with $output $bench]] == $runs}]
} -result {1 1 1}

finish
