# Planted fault library

namespace eval plant {
    variable columns {id class status file scope before original after operator faulted check drawn note}
    variable statuses {active equivalent no_build deleted}
    variable operators {relational arithmetic constant negate logical delete min_max setup_hold
        early_late rise_fall}

    # Target files, each with its class, language and the check that must catch a fault in it
    variable targets {
        tool lib/ecofix/runfile.tcl tcl {{unit runfile}}
        tool lib/ecofix/validate.tcl tcl {{unit badinput}}
        design blocks/fft/rtl/fft_async_fifo.sv sv {{bench full reduced}}
        design blocks/fft/rtl/fft_core.sv sv {{bench full reduced}}
        design blocks/fft/rtl/fft_delay_ram.sv sv {{bench full reduced}}
        design blocks/fft/rtl/fft_registers.sv sv {{bench full reduced}}
        design blocks/fft/rtl/fft_reorder.sv sv {{bench full reduced}}
        design blocks/fft/rtl/fft_reset_sync.sv sv {{bench full reduced}}
        design blocks/fft/rtl/fft_rotate.sv sv {{bench full reduced}}
        design blocks/fft/rtl/fft_stage.sv sv {{bench full reduced}}
        design blocks/fft/rtl/fft_sync.sv sv {{bench full reduced}}
        design blocks/fft/rtl/fft_top.sv sv {{bench full reduced}}
        design blocks/ldpc/rtl/ldpc_async_fifo.sv sv {{ldpc_bench short conflict}}
        design blocks/ldpc/rtl/ldpc_check_node.sv sv {{ldpc_bench short conflict}}
        design blocks/ldpc/rtl/ldpc_decoder.sv sv {{ldpc_bench short conflict}}
        design blocks/ldpc/rtl/ldpc_input_buffer.sv sv {{ldpc_bench short conflict}}
        design blocks/ldpc/rtl/ldpc_registers.sv sv {{ldpc_bench short conflict}}
        design blocks/ldpc/rtl/ldpc_reset_sync.sv sv {{ldpc_bench short conflict}}
        design blocks/ldpc/rtl/ldpc_rotate.sv sv {{ldpc_bench short conflict}}
        design blocks/ldpc/rtl/ldpc_sync.sv sv {{ldpc_bench short conflict}}
        design blocks/ldpc/rtl/ldpc_top.sv sv {{ldpc_bench short conflict}}
        constraints tests/cases/basic/func.sdc sdc {{cases basic} {unit cases_constraints}
            {unit review_cases s2_hold_guard_band-1 s4_mode_targets-1}}
        constraints tests/cases/basic/half.sdc sdc {{cases basic} {unit cases_constraints}
            {unit review_cases s2_hold_guard_band-1 s4_mode_targets-1}}
        constraints tests/cases/modes/func.sdc sdc {{cases modes} {unit modes_run}}
        constraints tests/cases/modes/half.sdc sdc {{cases modes} {unit modes_run}}
    }

    # Declarations, whose faults mostly fail to build or change nothing
    variable sv_skip {input output inout logic wire reg bit genvar module typedef parameter}
}

proc plant::language {file} {
    variable targets
    foreach {class path language check} $targets {
        if {$path eq $file} {
            return $language
        }
    }
    switch -- [file extension $file] {
        .sv - .v {return sv}
        .sdc {return sdc}
        default {return tcl}
    }
}

proc plant::read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {[string index $text end] eq "\n"} {
        set text [string range $text 0 end-1]
    }
    return [split $text \n]
}

proc plant::write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}

# Table

proc plant::escape {text} {
    return [string map [list \\ \\\\ \t \\t \n \\n] $text]
}

proc plant::unescape {text} {
    return [string map [list \\\\ \\ \\t \t \\n \n] $text]
}

proc plant::read_table {path} {
    variable columns
    if {![file exists $path]} {
        return {}
    }
    set lines [read_lines $path]
    while {[string match #* [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set header [split [lindex $lines 0] \t]
    if {$header ne $columns} {
        error "$path: the header is not [join $columns {, }]"
    }
    set rows {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        if {[catch {parse_line $line} row]} {
            error "$path line $number: $row"
        }
        lappend rows $row
    }
    return $rows
}

proc plant::parse_line {line} {
    variable columns
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
        error "[llength $fields] fields, not [llength $columns]"
    }
    set row {}
    foreach column $columns field $fields {
        dict set row $column [unescape $field]
    }
    return $row
}

proc plant::row_line {row} {
    variable columns
    set fields {}
    foreach column $columns {
        lappend fields [escape [dict get $row $column]]
    }
    return [join $fields \t]
}

# Rows are only ever appended, so that an existing row keeps its bytes
proc plant::append_rows {path rows} {
    variable columns
    set fresh [expr {![file exists $path]}]
    set channel [open $path a]
    if {$fresh} {
        puts $channel "# Planted faults, drawn by scripts/plant/draw.tcl, which only appends rows"
        puts $channel [join $columns \t]
    }
    foreach row $rows {
        puts $channel [row_line $row]
    }
    close $channel
}

# Masks

# Replace quoted strings and comments by a filler of the same length, so
# that operators find code alone and every index stays that of the line
proc plant::mask {language text} {
    set filler \x01
    set out ""
    set quoted 0
    set length [string length $text]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $text $i]
        if {$char eq "\\"} {
            set pair [string range $text $i [expr {$i + 1}]]
            append out [expr {$quoted ? [string repeat $filler [string length $pair]] : $pair}]
            incr i
            continue
        }
        if {$quoted} {
            if {$char eq "\""} {
                set quoted 0
            }
            append out $filler
            continue
        }
        if {$char eq "\""} {
            set quoted 1
            append out $filler
            continue
        }
        set rest [expr {$length - $i}]
        if {$language eq "sv" && [string range $text $i [expr {$i + 1}]] eq "//"} {
            append out [string repeat $filler $rest]
            break
        }
        if {$language ne "sv" && $char eq "#"} {
            set before [string trimright [string range $text 0 [expr {$i - 1}]]]
            if {$before eq "" || [string index $before end] eq ";"} {
                append out [string repeat $filler $rest]
                break
            }
        }
        append out $char
    }
    return $out
}

proc plant::is_comment {language text} {
    set trimmed [string trim $text]
    if {$language eq "sv"} {
        return [expr {[string match //* $trimmed] || [string match /\\** $trimmed] || [string match \\** $trimmed]}]
    }
    return [string match #* $trimmed]
}

# Operators

# Sites of an operator on a line, as {first last replacement}
proc plant::sites {operator language text {previous ""}} {
    variable sv_skip
    if {[string trim $text] eq "" || [is_comment $language $text]} {
        return {}
    }
    if {$language eq "sv" && [lindex [regexp -inline {^\s*([A-Za-z_]+)} $text] 1] in $sv_skip} {
        return {}
    }
    set masked [mask $language $text]
    return [sites_$operator $language $text $masked $previous]
}

proc plant::group_sites {pattern masked swaps} {
    set found {}
    foreach {whole group} [regexp -all -indices -inline $pattern $masked] {
        lassign $group first last
        set token [string range $masked $first $last]
        if {[dict exists $swaps $token]} {
            lappend found [list $first $last [dict get $swaps $token]]
        }
    }
    return $found
}

proc plant::sites_relational {language text masked previous} {
    set swaps {< >= > <= <= > >= < == != != ==}
    if {$language eq "tcl"} {
        lappend swaps eq ne ne eq in ni ni in
        return [group_sites {(?:^|\s)(<=|>=|==|!=|<|>|eq|ne|in|ni)(?=\s)} $masked $swaps]
    }
    if {$language eq "sv"} {
        # A spaced <= is the nonblocking assignment as often as a comparison
        dict unset swaps <=
        return [group_sites {(?:^|\s)(<=|>=|==|!=|<|>)(?=\s)} $masked $swaps]
    }
    return {}
}

proc plant::sites_arithmetic {language text masked previous} {
    if {$language eq "tcl"} {
        return [group_sites {(?:^|\s)([-+])(?=\s)} $masked {+ - - +}]
    }
    if {$language ne "sv"} {
        return {}
    }
    set found {}
    set length [string length $masked]
    for {set i 1} {$i < $length - 1} {incr i} {
        set char [string index $masked $i]
        if {$char ni {+ -}} {
            continue
        }
        set left [string index $masked [expr {$i - 1}]]
        set right [string index $masked [expr {$i + 1}]]
        if {[string first $left "+-=<>:!"] >= 0 || [string first $right "+-=<>:"] >= 0} {
            continue
        }
        set before [string trimright [string range $masked 0 [expr {$i - 1}]]]
        set after [string trimleft [string range $masked [expr {$i + 1}] end]]
        if {[regexp {[A-Za-z0-9_)\]]$} $before] && [regexp {^[A-Za-z0-9_($']} $after]} {
            lappend found [list $i $i [expr {$char eq "+" ? "-" : "+"}]]
        }
    }
    return $found
}

proc plant::changed_number {value} {
    if {$value eq "0"} {
        return 1
    }
    if {$value eq "1"} {
        return 0
    }
    if {[string is integer -strict $value]} {
        return [expr {2 * $value}]
    }
    return [format %g [expr {2.0 * $value}]]
}

proc plant::sites_constant {language text masked previous} {
    set found {}
    foreach {whole group} [regexp -all -indices -inline \
            {(?:^|[^A-Za-z0-9_.$'\\])([0-9]+(?:\.[0-9]+)?)(?![A-Za-z0-9_'.])} $masked] {
        lassign $group first last
        lappend found [list $first $last [changed_number [string range $masked $first $last]]]
    }
    if {$language eq "sv"} {
        # Sized and unsized literals: flip the lowest bit of the value
        foreach {whole group} [regexp -all -indices -inline {'[sS]?([bdhBDH][0-9a-fA-F_]+|[01])(?![A-Za-z0-9_])} $masked] {
            lassign $group first last
            set literal [string range $masked $first $last]
            if {[string length $literal] == 1} {
                lappend found [list $first $last [expr {$literal eq "0" ? 1 : 0}]]
                continue
            }
            set base [string tolower [string index $literal 0]]
            set digits [string map {_ {}} [string range $literal 1 end]]
            set value [expr {$base eq "b" ? "0b$digits" : ($base eq "h" ? "0x$digits" : [scan $digits %d])}]
            set flipped [expr {$value ^ 1}]
            switch -- $base {
                b {set digits [string range [format %0*llb [string length $digits] $flipped] 0 end]}
                h {set digits [format %0*llx [string length $digits] $flipped]}
                d {set digits $flipped}
            }
            lappend found [list [expr {$first + 1}] $last $digits]
        }
    }
    return $found
}

# Index of the bracket that closes the one at OPEN, or -1
proc plant::closing {masked open} {
    set left [string index $masked $open]
    set right [dict get {( ) \{ \} [ ]} $left]
    set depth 0
    set length [string length $masked]
    for {set i $open} {$i < $length} {incr i} {
        set char [string index $masked $i]
        if {$char eq "\\"} {
            incr i
            continue
        }
        if {$char eq $left} {
            incr depth
        } elseif {$char eq $right} {
            incr depth -1
            if {$depth == 0} {
                return $i
            }
        }
    }
    return -1
}

proc plant::sites_negate {language text masked previous} {
    switch -- $language {
        tcl {set pattern {(?:^|[\s\}])(?:if|elseif|while) (\{)}}
        sv {set pattern {(?:^|[^A-Za-z0-9_$])(?:if|while) ?(\()}}
        default {return {}}
    }
    set found {}
    foreach {whole group} [regexp -all -indices -inline $pattern $masked] {
        set open [lindex $group 0]
        set close [closing $masked $open]
        if {$close < 0} {
            continue
        }
        set condition [string range $text [expr {$open + 1}] [expr {$close - 1}]]
        lappend found [list [expr {$open + 1}] [expr {$close - 1}] "!($condition)"]
    }
    return $found
}

proc plant::sites_logical {language text masked previous} {
    if {$language eq "sdc"} {
        return {}
    }
    return [group_sites {(&&|\|\|)} $masked {&& || || &&}]
}

proc plant::sites_delete {language text masked previous} {
    set trimmed [string trim $masked]
    if {[string index [string trimright $previous] end] eq "\\" || [string index [string trimright $text] end] eq "\\"} {
        return {}
    }
    switch -- $language {
        tcl {
            if {[string index $trimmed end] eq "\{" || [string index $trimmed 0] eq "\}"
                    || [regexp {^(proc|namespace|package|source)\s} $trimmed]} {
                return {}
            }
            set depth 0
            foreach char [split $trimmed ""] {
                if {$char eq "\{"} {
                    incr depth
                } elseif {$char eq "\}"} {
                    incr depth -1
                }
                if {$depth < 0} {
                    return {}
                }
            }
            if {$depth != 0} {
                return {}
            }
        }
        sv {
            if {[string index $trimmed end] ne ";" || [regexp {^(localparam|assert|\$)} $trimmed]
                    || ![regexp {(^assign\s)|([^=!<>]=[^=])|(<=)} $trimmed]} {
                return {}
            }
        }
        sdc {
            if {[regexp {^set\s} $trimmed]} {
                return {}
            }
        }
    }
    return [list [list 0 [expr {[string length $text] - 1}] ""]]
}

proc plant::sites_min_max {language text masked previous} {
    if {$language eq "sv"} {
        return {}
    }
    return [group_sites {(?:^|[^A-Za-z0-9_$:])(-?(?:min|max))(?![A-Za-z0-9_])} $masked \
        {min max max min -min -max -max -min}]
}

proc plant::sites_setup_hold {language text masked previous} {
    if {$language eq "sv"} {
        return {}
    }
    return [group_sites {(?:^|\s)(-setup|-hold)(?![A-Za-z0-9_])} $masked {-setup -hold -hold -setup}]
}

proc plant::sites_early_late {language text masked previous} {
    if {$language eq "sv"} {
        return {}
    }
    return [group_sites {(?:^|\s)(-early|-late)(?![A-Za-z0-9_])} $masked {-early -late -late -early}]
}

proc plant::sites_rise_fall {language text masked previous} {
    if {$language eq "sv"} {
        return [group_sites {(?:^|[^A-Za-z0-9_])(posedge|negedge)(?![A-Za-z0-9_])} $masked \
            {posedge negedge negedge posedge}]
    }
    return [group_sites {(?:^|\s)(-rise|-fall)(?![A-Za-z0-9_])} $masked {-rise -fall -fall -rise}]
}

proc plant::apply_site {text site} {
    lassign $site first last replacement
    return [string replace $text $first $last $replacement]
}

# Anchors

proc plant::scope_of {language lines index} {
    for {set i $index} {$i >= 0} {incr i -1} {
        set line [lindex $lines $i]
        switch -- $language {
            tcl {
                if {[regexp {^(proc|namespace eval) (\S+)} $line -> kind name]} {
                    return "[lindex $kind 0] $name"
                }
                if {$i < $index && [string index $line 0] eq "\}"} {
                    return file
                }
            }
            sv {
                if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
                    return "module $name"
                }
            }
            sdc {
                if {$i < $index && [regexp {^#\s*(.+)$} $line -> heading]} {
                    return "section [string trim $heading]"
                }
            }
        }
    }
    return file
}

proc plant::neighbour {lines index step} {
    for {set i [expr {$index + $step}]} {$i >= 0 && $i < [llength $lines]} {incr i $step} {
        set line [string trim [lindex $lines $i]]
        if {$line ne ""} {
            return $line
        }
    }
    return ""
}

proc plant::anchor {language lines index} {
    return [dict create scope [scope_of $language $lines $index] \
        before [neighbour $lines $index -1] \
        original [string trim [lindex $lines $index]] \
        after [neighbour $lines $index 1]]
}

# Find a row's line again. Returns {ok INDEX} or {lost REASON}.
proc plant::locate {row root} {
    set file [dict get $row file]
    set path $root/$file
    if {![file exists $path]} {
        return [list lost "$file no longer exists"]
    }
    set language [language $file]
    set lines [read_lines $path]
    set original [dict get $row original]
    set matches {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {[string trim [lindex $lines $i]] eq $original} {
            lappend matches $i
        }
    }
    if {[llength $matches] == 0} {
        return [list lost "no line of $file reads \"$original\""]
    }
    set scoped {}
    foreach i $matches {
        if {[scope_of $language $lines $i] eq [dict get $row scope]} {
            lappend scoped $i
        }
    }
    if {[llength $scoped] == 0} {
        return [list lost "the line is no longer in [dict get $row scope]"]
    }
    if {[llength $scoped] == 1} {
        return [list ok [lindex $scoped 0]]
    }
    set near {}
    foreach i $scoped {
        if {[neighbour $lines $i -1] eq [dict get $row before] && [neighbour $lines $i 1] eq [dict get $row after]} {
            lappend near $i
        }
    }
    if {[llength $near] == 1} {
        return [list ok [lindex $near 0]]
    }
    return [list lost "[llength $scoped] lines of [dict get $row scope] read \"$original\" and the neighbours do not tell them apart"]
}

# The faulted file as lines, or an error when the fault no longer applies
proc plant::faulted_lines {row root} {
    lassign [locate $row $root] status found
    if {$status ne "ok"} {
        error $found
    }
    set lines [read_lines $root/[dict get $row file]]
    set line [lindex $lines $found]
    regexp {^\s*} $line indent
    set faulted [dict get $row faulted]
    if {$faulted ne ""} {
        set faulted $indent$faulted
    }
    return [list $found [lreplace $lines $found $found $faulted]]
}
