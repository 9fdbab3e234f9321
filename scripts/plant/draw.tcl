#!/usr/bin/env tclsh
# Planted fault draws

set plant_dir [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $plant_dir]]
source $plant_dir/faults.tcl

proc say {text} {
    puts "plant: $text"
    flush stdout
}

proc fail {text} {
    puts stderr "plant: error: $text"
    exit 2
}

proc usage {} {
    puts stderr "usage: draw.tcl draw -class tool|design|constraints -seed N ?-files PATTERN? ?-count N? ?-table PATH?"
    puts stderr "       draw.tcl carry ID LINE ?-file PATH? ?-site N? ?-table PATH?"
    puts stderr "       draw.tcl mark ID STATUS NOTE ?-table PATH?"
    puts stderr "       draw.tcl sites FILE LINE"
    exit 2
}

proc option {name default} {
    global options
    if {[dict exists $options $name]} {
        return [dict get $options $name]
    }
    return $default
}

# Every site that a class offers in the files that match PATTERN, skipping
# lines that a row already holds
proc candidates {class pattern taken} {
    global root
    set lines_found {}
    foreach {target_class file language check} $plant::targets {
        if {$target_class ne $class || ![string match $pattern $file]} {
            continue
        }
        if {![file exists $root/$file]} {
            fail "target file $file is missing"
        }
        set lines [plant::read_lines $root/$file]
        for {set i 0} {$i < [llength $lines]} {incr i} {
            set text [lindex $lines $i]
            if {[list $file [string trim $text]] in $taken} {
                continue
            }
            set offers {}
            foreach operator $plant::operators {
                set sites [plant::sites $operator $language $text [lindex $lines [expr {$i - 1}]]]
                set kept {}
                foreach site $sites {
                    if {[string trim [plant::apply_site $text $site]] ne [string trim $text]} {
                        lappend kept $site
                    }
                }
                if {[llength $kept] > 0} {
                    lappend offers $operator $kept
                }
            }
            if {[llength $offers] > 0} {
                lappend lines_found [list $file $i $offers [lmap step $check {list {*}$step}]]
            }
        }
    }
    return $lines_found
}

proc next_id {rows} {
    set highest 0
    foreach row $rows {
        if {[regexp {^P([0-9]+)$} [dict get $row id] -> number] && $number > $highest} {
            set highest $number
        }
    }
    return P[expr {$highest + 1}]
}

proc draw {} {
    global root table
    set class [option -class ""]
    if {$class ni {tool design constraints}} {
        usage
    }
    set seed [option -seed ""]
    if {![string is integer -strict $seed]} {
        fail "-seed must be an integer, so that the draw is recorded"
    }
    set count [option -count 1]
    set pattern [option -files *]
    set matched 0
    foreach {target_class file language check} $plant::targets {
        if {$target_class eq $class && [string match $pattern $file]} {
            incr matched
        }
    }
    if {$matched == 0} {
        fail "no target file of class $class matches $pattern"
    }

    # Record the pattern with the seed, since the same seed on other files gives another row
    set recorded "seed $seed"
    if {$pattern ne "*"} {
        append recorded ", files $pattern"
    }
    set rows [plant::read_table $table]
    set taken {}
    foreach row $rows {
        lappend taken [list [dict get $row file] [dict get $row original]]
    }
    expr {srand($seed)}

    set drawn {}
    for {set n 1} {$n <= $count} {incr n} {
        set found [candidates $class $pattern $taken]
        if {[llength $found] == 0} {
            fail "class $class has no line left to draw in $pattern"
        }
        say "draw $n of class $class in $pattern: [llength $found] candidate lines"

        # Pick a line, then an operator that applies to it, then one of its sites
        lassign [lindex $found [expr {int(rand() * [llength $found])}]] file index offers check
        set operator [lindex [dict keys $offers] [expr {int(rand() * [dict size $offers])}]]
        set sites [dict get $offers $operator]
        set site [lindex $sites [expr {int(rand() * [llength $sites])}]]

        set language [plant::language $file]
        set lines [plant::read_lines $root/$file]
        set anchor [plant::anchor $language $lines $index]
        set faulted [string trim [plant::apply_site [lindex $lines $index] $site]]
        set row [dict create id [next_id [concat $rows $drawn]] class $class status active file $file \
            {*}$anchor operator $operator faulted $faulted check $check \
            drawn "$recorded, draw $n of $count" note ""]
        lappend drawn $row
        lappend taken [list $file [dict get $anchor original]]
        say "[dict get $row id]: $file line [expr {$index + 1}] ([dict get $anchor scope]), $operator"
        say "  original: [dict get $anchor original]"
        say "  faulted:  $faulted"
        say "  check:    $check"
    }
    plant::append_rows $table $drawn
    say "appended [llength $drawn] rows to $table"
}

# Rewrite one row in place, keeping every other line of the table as it is
proc replace_row {id change} {
    global table
    set lines [plant::read_lines $table]
    set done 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {[string match #* [lindex $lines $i]] || [lindex [split [lindex $lines $i] \t] 0] ne $id} {
            continue
        }
        set row [{*}$change [plant::parse_line [lindex $lines $i]]]
        lset lines $i [plant::row_line $row]
        set done 1
    }
    if {!$done} {
        fail "no row $id in $table"
    }
    plant::write_lines $table $lines
}

# Carry a row's fault to the line that now holds its logic
proc carry_to {line_number site_index file row} {
    global root
    if {$file eq ""} {
        set file [dict get $row file]
    }
    if {![file exists $root/$file]} {
        fail "$file does not exist"
    }
    dict set row file $file
    set language [plant::language $file]
    set lines [plant::read_lines $root/$file]
    set index [expr {$line_number - 1}]
    if {$index < 0 || $index >= [llength $lines]} {
        fail "$file has no line $line_number"
    }
    set text [lindex $lines $index]
    set sites [plant::sites [dict get $row operator] $language $text [lindex $lines [expr {$index - 1}]]]
    if {[llength $sites] == 0} {
        fail "[dict get $row operator] does not apply to line $line_number: [string trim $text]"
    }
    if {$site_index eq "" && [llength $sites] > 1} {
        set listing {}
        set k 0
        foreach site $sites {
            lappend listing "  -site [incr k]: [string trim [plant::apply_site $text $site]]"
        }
        fail "line $line_number has [llength $sites] sites of [dict get $row operator]; choose one:\n[join $listing \n]"
    }
    if {$site_index eq ""} {
        set site_index 1
    }
    if {![string is integer -strict $site_index] || $site_index < 1 || $site_index > [llength $sites]} {
        fail "line $line_number has [llength $sites] sites of [dict get $row operator], so -site $site_index does not exist"
    }
    set site [lindex $sites [expr {$site_index - 1}]]
    set anchor [plant::anchor $language $lines $index]
    set row [dict merge $row $anchor]
    dict set row faulted [string trim [plant::apply_site $text $site]]
    say "[dict get $row id] now at $file line $line_number: [dict get $row faulted]"
    return $row
}

proc mark_as {status note row} {
    dict set row status $status
    dict set row note $note
    return $row
}

set command [lindex $argv 0]
set words {}
set options {}
set rest [lrange $argv 1 end]
for {set i 0} {$i < [llength $rest]} {incr i} {
    set word [lindex $rest $i]
    if {[string match -* $word] && ![string is double -strict $word]} {
        dict set options $word [lindex $rest [incr i]]
    } else {
        lappend words $word
    }
}
set table [file normalize [option -table $root/tests/planted/faults.tsv]]

switch -- $command {
    draw {
        draw
    }
    carry {
        lassign $words id line_number
        if {![string is integer -strict $line_number]} {
            usage
        }
        replace_row $id [list carry_to $line_number [option -site ""] [option -file ""]]
    }
    mark {
        lassign $words id status note
        if {$status ni $plant::statuses || $note eq ""} {
            fail "a mark needs one of [join $plant::statuses {, }] and its reason"
        }
        replace_row $id [list mark_as $status $note]
        say "$id marked $status"
    }
    sites {
        lassign $words file line_number
        set lines [plant::read_lines $root/$file]
        set index [expr {$line_number - 1}]
        set text [lindex $lines $index]
        foreach operator $plant::operators {
            foreach site [plant::sites $operator [plant::language $file] $text [lindex $lines [expr {$index - 1}]]] {
                say "$operator: [string trim [plant::apply_site $text $site]]"
            }
        }
    }
    default {
        usage
    }
}
