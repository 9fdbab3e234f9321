# Netlist and placement digests

namespace eval ecofix::digest {}

# Hash with sha1sum where it exists, because the tcllib code takes
# seconds on a large block.  Both give the SHA-1 of the UTF-8 text.
proc ecofix::digest::sha1 {text} {
    set bytes [encoding convertto utf-8 $text]
    if {[auto_execok sha1sum] ne ""} {
        set channel [file tempfile scratch ecofix_digest]
        fconfigure $channel -translation binary
        puts -nonewline $channel $bytes
        close $channel
        set result [exec sha1sum $scratch]
        file delete $scratch
        return [lindex $result 0]
    }
    package require sha1
    return [sha1::sha1 -hex $bytes]
}

# Filler and decap cells are LEF class CORE SPACER
proc ecofix::digest::is_spacer {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# The sorted digest lines of the loaded block
proc ecofix::digest::lines {} {
    set block [ord::get_db_block]
    set lines {}
    foreach inst [$block getInsts] {
        if {[is_spacer $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        set line [join [concat [list [$net getName]] [lsort $pins]] " "]

        # Name the rule of a widened net, and no other rule, so that the
        # digest of a block that ecofix never widened stays as it was
        set rule [widening_rule $net]
        if {$rule ne ""} {
            append line " rule $rule"
        }
        lappend lines $line
    }
    return [lsort $lines]
}

proc ecofix::digest::widening_rule {net} {
    set rule [ecofix::edits::rule_of $net]
    if {[string match ecofix_* $rule]} {
        return $rule
    }
    return ""
}

# Digest with the counts that eco::begin records
proc ecofix::digest::netlist {} {
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        if {![is_spacer $inst]} {
            incr cells
        }
    }
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            incr nets
        }
    }
    set text "[join [lines] \n]\n"
    return [dict create digest [sha1 $text] cells $cells nets $nets]
}
