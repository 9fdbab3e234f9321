#!/usr/bin/env tclsh
# Planted fault runner

set plant_dir [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $plant_dir]]
source $plant_dir/faults.tcl

proc say {text} {
    puts "planted: $text"
    flush stdout
}

proc usage {} {
    puts stderr "usage: run.tcl ?-table PATH? ?-out DIR? ?-jobs N? ?-timeout S? ?-threads N? ?-locate? ?-keep? ?ID ...?"
    exit 2
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Paths of the tree that each kind of step reads
set step_paths {
    unit {bin lib tests scripts mk blocks Makefile}
    cases {tests}
    bench {blocks}
    ldpc_bench {blocks}
}

proc step_kinds {check} {
    set kinds {}
    foreach step $check {
        lappend kinds [lindex $step 0]
    }
    return [lsort -unique $kinds]
}

proc check_text {check} {
    set parts {}
    foreach step $check {
        lappend parts [join $step " "]
    }
    return [join $parts ", then "]
}

# One job: copy, fault, run the steps

proc run_command {log seconds command {environment {}}} {
    set start [clock milliseconds]
    set prefix [list env]
    foreach name [array names ::env ECOFIX_TEST_*] {
        lappend prefix -u $name
    }
    foreach {name value} $environment {
        lappend prefix $name=$value
    }
    set status 0
    if {[catch {exec {*}$prefix timeout -k 20 $seconds {*}$command > $log 2>@1} message options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
    }
    return [list $status [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Outcomes: passed, caught, no_build, not_run. Each comes with its evidence.
proc judge_unit {status output known} {
    set failures {}
    set summary ""
    foreach line [split $output \n] {
        if {[regexp {^unit: (\S+) (timed out.*|FAILED: .*)$} $line -> file what]} {
            return [list not_run "$file $what"]
        }
        if {[string match "unit: no test file matches" $line]} {
            return [list not_run "no test file matches"]
        }
        if {[regexp {^  (\S+): ==== (\S+) FAILED$} $line -> file test] && $test ni $known} {
            lappend failures "$file: $test"
        }
        if {[regexp {^([0-9]+) passed, ([0-9]+) failed, ([0-9]+) skipped$} $line -> passed failed skipped]} {
            set summary [list $passed $failed $skipped]
        }
    }
    if {$summary eq ""} {
        return [list not_run "no summary line (exit status $status)"]
    }
    lassign $summary passed failed skipped
    if {$status == 1 && [llength $failures] > 0} {
        set failures [lsort -unique $failures]
        set shown [join [lrange $failures 0 2] {, }]
        if {[llength $failures] > 3} {
            append shown " and [expr {[llength $failures] - 3}] more"
        }
        return [list caught "$shown FAILED"]
    }
    if {$status == 0 && $passed > 0} {
        return [list passed "$passed passed, $failed failed as listed misses, $skipped skipped"]
    }
    return [list not_run "exit status $status with $passed passed and $failed failed"]
}

# Both benches print the same lines, each under its own prefix
proc judge_bench {prefix status output} {
    set evidence {}
    set caught {}
    set timed_out {}
    set summary ""
    foreach line [split $output \n] {
        if {[regexp "^$prefix: (\\S+ build): FAIL" $line -> what]} {
            return [list no_build "$what failed"]
        }
        if {[regexp "^$prefix: (model|vectors): FAIL(.*)\$" $line -> what detail]} {
            return [list not_run "the bench's $what check failed$detail"]
        }
        if {[regexp {is not installed} $line]} {
            return [list not_run [string trim $line]]
        }
        if {[regexp {^    (.*)$} $line -> text]} {
            lappend evidence $text
            continue
        }
        if {[regexp "^$prefix: (\\S+ test=\\S+): timed out" $line -> run]} {
            lappend timed_out $run
            continue
        }
        if {[regexp "^$prefix: (\\S+ test=\\S+): FAIL" $line -> run]} {
            if {[lsearch -regexp $evidence {ERROR|BENCH FAIL|%Error}] >= 0} {
                lappend caught "$run: [lindex $evidence 0]"
            }
            set evidence {}
            continue
        }
        if {[string match "$prefix: *" $line]} {
            set evidence {}
        }
        if {[regexp {^([0-9]+) passed, ([0-9]+) failed$} $line -> passed failed]} {
            set summary [list $passed $failed]
        }
    }
    if {[llength $caught] > 0} {
        set text "[llength $caught] runs FAILED, first [lindex $caught 0]"
        if {[llength $timed_out] > 0} {
            append text " (timed out: [join $timed_out {, }])"
        }
        return [list caught $text]
    }
    if {[llength $timed_out] > 0} {
        return [list not_run "timed out: [join $timed_out {, }]"]
    }
    if {$summary ne "" && $status == 0 && [lindex $summary 0] > 0 && [lindex $summary 1] == 0} {
        return [list passed "[lindex $summary 0] passed"]
    }
    return [list not_run "exit status $status, no run failed on a check"]
}

proc run_step {job tree step index} {
    set kind [lindex $step 0]
    set arguments [lrange $step 1 end]
    set log [dict get $job dir]/step$index.log
    set seconds [dict get $job timeout]
    set environment [list ECOFIX_THREADS [dict get $job threads]]
    switch -- $kind {
        cases {
            lassign [run_command $log $seconds [list tclsh $tree/tests/cases/build.tcl {*}$arguments] $environment] \
                status elapsed
            set output [read_text $log]
            if {$status != 0} {
                set tail [join [lrange [split [string trim $output] \n] end-2 end] " / "]
                set outcome [expr {[dict get $job kind] eq "row" ? "no_build" : "not_run"}]
                return [list $outcome "the case build failed: $tail" $elapsed]
            }
            foreach name $arguments {
                if {[dict get $job kind] eq "row" && [string match tests/cases/$name/* [dict get $job row file]]
                        && [string match "*cases: $name: up to date*" $output]} {
                    return [list not_run "case $name was not built again with the fault" $elapsed]
                }
            }
            set built [regexp -all {cases: \S+: built in} $output]
            return [list passed "[llength $arguments] cases ready, $built built" $elapsed]
        }
        unit {
            set file [lindex $arguments 0]
            set patterns [lrange $arguments 1 end]
            if {[llength $patterns] > 0} {
                lappend environment TCLTEST_OPTIONS [list -match $patterns]
            }
            lassign [run_command $log $seconds \
                [list tclsh $tree/tests/unit/run.tcl -jobs 1 -timeout [expr {$seconds - 30}] $file] $environment] \
                status elapsed
            set known {}
            if {[file exists $tree/tests/unit/known_misses.txt]} {
                foreach line [split [read_text $tree/tests/unit/known_misses.txt] \n] {
                    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
                        lappend known [lindex $line 0]
                    }
                }
            }
            return [concat [judge_unit $status [read_text $log] $known] $elapsed]
        }
        bench {
            lappend environment FFT_BENCH_OUT $tree/build/fft_bench FFT_BENCH_JOBS [dict get $job threads]
            lassign [run_command $log $seconds [list bash $tree/blocks/fft/tb/run_bench.sh {*}$arguments] \
                $environment] status elapsed
            return [concat [judge_bench fft-bench $status [read_text $log]] $elapsed]
        }
        ldpc_bench {
            lappend environment LDPC_BENCH_OUT $tree/build/ldpc_bench LDPC_BENCH_JOBS [dict get $job threads]
            lassign [run_command $log $seconds [list bash $tree/blocks/ldpc/tb/run_bench.sh {*}$arguments] \
                $environment] status elapsed
            return [concat [judge_bench ldpc-bench $status [read_text $log]] $elapsed]
        }
        default {
            return [list not_run "unknown step kind $kind" 0]
        }
    }
}

proc run_job {job_file} {
    global root step_paths
    set job [read_text $job_file]
    set dir [dict get $job dir]
    set name [dict get $job name]
    set tree $dir/tree
    set start [clock milliseconds]
    set result [dict create outcome not_run detail "" steps {}]

    try {
        # Copy what the check reads
        file delete -force $tree
        file mkdir $tree/build
        set paths {}
        foreach kind [step_kinds [dict get $job check]] {
            lappend paths {*}[dict get $step_paths $kind]
        }
        foreach path [lsort -unique $paths] {
            if {![file exists $root/$path]} {
                error "$path is missing from the tree"
            }
            exec cp -a $root/$path $tree/$path
        }
        if {[lsearch -exact [step_kinds [dict get $job check]] unit] >= 0
                || [lsearch -exact [step_kinds [dict get $job check]] cases] >= 0} {
            exec cp -a $root/build/cases $tree/build/cases
        }

        # Plant the fault
        if {[dict get $job kind] eq "row"} {
            set row [dict get $job row]
            set path $tree/[dict get $row file]
            set before [read_text $path]
            lassign [plant::faulted_lines $row $tree] index lines
            plant::write_lines $path $lines
            if {[read_text $path] eq $before} {
                error "the fault leaves [dict get $row file] unchanged"
            }
            puts "$name: planted in [dict get $row file] line [expr {$index + 1}]"
            flush stdout
        }

        set index 0
        foreach step [dict get $job check] {
            incr index
            puts "$name: [join $step { }]"
            flush stdout
            lassign [run_step $job $tree $step $index] outcome detail elapsed
            dict lappend result steps [list $step $outcome $detail $elapsed]
            puts "$name: [join $step { }]: $outcome in [format %.0f $elapsed] s ($detail)"
            flush stdout
            dict set result outcome $outcome
            dict set result detail "[join $step { }]: $detail"
            if {$outcome ne "passed"} {
                break
            }
        }
    } on error {message} {
        dict set result outcome not_run
        dict set result detail "the job failed: $message"
    }
    dict set result seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    write_text $dir/result.tcl $result

    # Drop the copy, which holds the bench's builds, unless it is asked for
    if {![dict get $job keep]} {
        file delete -force $tree
    }
    exit 0
}

if {[lindex $argv 0] eq "-job"} {
    run_job [lindex $argv 1]
}

# Options
set table $root/tests/planted/faults.tsv
set out $root/build/plant/run
set jobs 2
set timeout 600
set threads 1
set locate_only 0
set keep 0
set wanted {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -table {set table [file normalize [lindex $argv [incr i]]]}
        -out {set out [file normalize [lindex $argv [incr i]]]}
        -jobs {set jobs [lindex $argv [incr i]]}
        -timeout {set timeout [lindex $argv [incr i]]}
        -threads {set threads [lindex $argv [incr i]]}
        -locate {set locate_only 1}
        -keep {set keep 1}
        default {
            if {[string match -* $word]} {
                usage
            }
            lappend wanted $word
        }
    }
}
foreach value [list $jobs $timeout $threads] {
    if {![string is integer -strict $value] || $value < 1} {
        usage
    }
}

set started [clock milliseconds]
proc elapsed {} {
    return "[expr {([clock milliseconds] - $::started) / 1000}] s"
}

set problems {}
proc problem {text} {
    lappend ::problems $text
    say "FAIL: $text"
}

# Read the table
if {![file exists $table]} {
    say "no table $table"
    say "0 caught, 1 problem"
    exit 1
}
if {[catch {plant::read_table $table} rows]} {
    say "the table cannot be read: $rows"
    say "0 caught, 1 problem"
    exit 1
}
if {[llength $wanted] > 0} {
    set chosen {}
    foreach row $rows {
        if {[dict get $row id] in $wanted} {
            lappend chosen $row
        }
    }
    set rows $chosen
}
say "[llength $rows] rows in [file tail $table]"

# Tools that the checks need
set needs {}
foreach row $rows {
    if {[dict get $row status] eq "active" && ![catch {step_kinds [dict get $row check]} kinds]} {
        lappend needs {*}$kinds
    }
}
set needs [lsort -unique $needs]
set tools {timeout tclsh}
if {"bench" in $needs || "ldpc_bench" in $needs} {
    lappend tools verilator python3 bash
}
if {"unit" in $needs || "cases" in $needs} {
    lappend tools openroad sta yosys make
    if {![info exists env(FLOW_HOME)] || ![file isdirectory $env(FLOW_HOME)/platforms/asap7]} {
        problem "FLOW_HOME does not hold the asap7 platform, so the unit and case checks cannot run"
    }
    foreach case {basic modes sram} {
        if {![file exists $root/build/cases/$case/inputs.sha1]} {
            problem "case $case is not built under build/cases, so the unit checks cannot run (make cases)"
        }
    }
}
foreach tool $tools {
    if {[auto_execok $tool] eq ""} {
        problem "$tool is not on the path"
    }
}

set setup_problems [llength $problems]

# Find every active row's line, and list the others
set queue {}
set controls {}
set listed 0
set seen {}
foreach row $rows {
    set id [dict get $row id]
    if {$id in $seen} {
        problem "the table holds $id twice"
        continue
    }
    lappend seen $id
    set label "$id ([dict get $row class], [dict get $row file], [dict get $row operator])"
    set status [dict get $row status]
    if {$status ni $plant::statuses} {
        problem "$id has the unknown status $status"
        continue
    }
    if {$status ne "active"} {
        incr listed
        say "$label is $status, not run: [dict get $row note]"
        continue
    }
    if {[dict get $row operator] ni $plant::operators} {
        problem "$id names the unknown operator [dict get $row operator]"
        continue
    }
    if {[dict get $row faulted] eq [dict get $row original]} {
        problem "$id plants nothing, its faulted text is the original"
        continue
    }
    lassign [plant::locate $row $root] found where
    if {$found ne "ok"} {
        problem "$id: anchor lost, $where. Carry the row's anchor to the new line\
            (scripts/plant/draw.tcl carry $id LINE), or mark it deleted if its logic is gone"
        continue
    }
    set check [dict get $row check]
    if {[catch {step_kinds $check} kinds] || [llength $kinds] == 0
            || [llength [lsearch -all -inline -not -regexp $kinds {^(unit|cases|bench|ldpc_bench)$}]] > 0} {
        problem "$id has a check that the runner does not know: $check"
        continue
    }
    say "$label at line [expr {$where + 1}], check [check_text $check]"
    lappend queue [dict create name $id kind row row $row check $check label $label]
    if {![dict exists $controls $check]} {
        dict set controls $check control[expr {[dict size $controls] + 1}]
    }
}
dict for {check name} $controls {
    lappend queue [dict create name $name kind control check $check label "$name ([check_text $check])"]
}

# Longest jobs first: case builds, then unit files, then the benches
proc weight {job} {
    set total 0
    foreach step [dict get $job check] {
        switch -- [lindex $step 0] {
            cases {incr total [expr {[dict get $job kind] eq "row" ? 150 : 10}]}
            unit {incr total [expr {[lindex $step 1] in {modes_run basic_run badinput sram_run widen} ? 200 : 60}]}
            bench {incr total 60}
            ldpc_bench {incr total [expr {50 * ([llength $step] - 1)}]}
        }
    }
    return $total
}
set queue [lsort -decreasing -command {apply {{a b} {expr {[weight $a] - [weight $b]}}}} $queue]

if {$locate_only} {
    say "[llength $queue] jobs would run, [llength $problems] problems"
    exit [expr {[llength $problems] > 0 ? 1 : 0}]
}
if {$setup_problems > 0} {
    say "the checks cannot run here, so no fault was planted"
    say "0 caught, [llength $problems] problems"
    exit 1
}

# Run the jobs, a few at a time, each in a process group of its own
file delete -force $out
file mkdir $out
set running 0
set results {}

proc launch {} {
    global queue running jobs out timeout threads keep
    while {$running < $jobs && [llength $queue] > 0} {
        set job [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name [dict get $job name]
        set dir $out/$name
        file mkdir $dir
        dict set job dir $dir
        dict set job timeout $timeout
        dict set job threads $threads
        dict set job keep $keep
        write_text $dir/job.tcl $job
        set channel [open |[list setsid tclsh [info script] -job $dir/job.tcl 2>@1] r]
        fconfigure $channel -blocking 0 -buffering line
        set ::job($channel) $job
        set ::timer($channel) [after [expr {(3 * $timeout + 120) * 1000}] [list time_out $channel]]
        fileevent $channel readable [list collect $channel]
        incr running
        say "[dict get $job label] started ([elapsed])"
    }
    if {$running == 0} {
        set ::done 1
    }
}

proc time_out {channel} {
    say "[dict get $::job($channel) name] ran out of time, ending it"
    catch {exec kill -TERM -- -[lindex [pid $channel] 0]}
}

proc collect {channel} {
    while {[gets $channel line] >= 0} {
        say "  $line"
    }
    if {![eof $channel]} {
        return
    }
    after cancel $::timer($channel)
    fconfigure $channel -blocking 1
    catch {close $channel}
    set job $::job($channel)
    set file [dict get $job dir]/result.tcl
    if {[file exists $file]} {
        set result [read_text $file]
    } else {
        set result [dict create outcome not_run detail "the job ended without a result" seconds 0]
    }
    dict set ::results [dict get $job name] [dict merge $job $result]
    incr ::running -1
    launch
}

launch
if {$running > 0} {
    vwait done
}

# Controls first, since a row's result means nothing without its own
say "results ([elapsed])"
set failed_controls {}
dict for {name result} $results {
    if {[dict get $result kind] ne "control"} {
        continue
    }
    set seconds [format %.0f [dict get $result seconds]]
    if {[dict get $result outcome] eq "passed"} {
        say "[dict get $result label] passes on the unfaulted tree in $seconds s"
    } else {
        lappend failed_controls [dict get $result check]
        problem "[dict get $result label] does not pass on the unfaulted tree ([dict get $result outcome],\
            [dict get $result detail]) in $seconds s, so its rows prove nothing"
    }
}

set caught 0
set classes {}
dict for {name result} $results {
    if {[dict get $result kind] ne "row"} {
        continue
    }
    set seconds [format %.0f [dict get $result seconds]]
    set label [dict get $result label]
    set detail [dict get $result detail]
    if {[dict get $result check] in $failed_controls} {
        problem "$label not judged, its check fails without the fault"
        continue
    }
    switch -- [dict get $result outcome] {
        caught {
            incr caught
            dict incr classes [dict get $result row class]
            say "$label caught in $seconds s: $detail"
        }
        passed {
            problem "$label MISSED in $seconds s: the check passed with the fault in place ($detail)"
        }
        no_build {
            problem "$label does not build ($detail) in $seconds s. Mark it no_build and draw another row"
        }
        default {
            problem "$label could not be judged, the check did not run to a verdict ($detail) in $seconds s"
        }
    }
}

# The stage needs three faults caught, one of them in constraints or flow settings
if {[llength $wanted] == 0} {
    if {$caught < 3} {
        problem "only $caught active rows were caught, and at least three are needed"
    }
    if {![dict exists $classes constraints]} {
        problem "no fault in constraints or flow settings was caught"
    }
}
say "$caught caught, $listed listed only, [llength $problems] problems ([elapsed])"
exit [expr {[llength $problems] > 0 ? 1 : 0}]
