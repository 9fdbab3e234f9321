# Loading of the controller and of a scene

namespace eval ecofix::load {
    variable removed_spacers 0
}

proc ecofix::load::slow_corner {config} {
    dict for {name corner} [dict get $config corners] {
        if {[dict get $corner role] eq "slow"} {
            return $name
        }
    }
    ecofix::fail "no corner has the role slow"
}

proc ecofix::load::liberty {files} {
    foreach file $files {
        if {[catch {read_liberty $file} message]} {
            ecofix::fail "Liberty file $file: $message"
        }
    }
}

proc ecofix::load::database {file} {
    if {[catch {read_db $file} message]} {
        ecofix::fail "database $file: $message"
    }
    if {[ord::get_db_block] eq "NULL"} {
        ecofix::fail "database $file holds no block"
    }
}

# Delete filler and decap cells so that free sites show as free
proc ecofix::load::remove_spacers {} {
    variable removed_spacers
    set block [ord::get_db_block]
    set removed_spacers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $inst
            incr removed_spacers
        }
    }
    return $removed_spacers
}

proc ecofix::load::check_top {config} {
    set top [dict get $config design top]
    set name [[ord::get_db_block] getName]
    if {$name ne $top} {
        ecofix::fail "the database's block is $name, not the run file's top $top"
    }
}

# The controller holds the slow corner's Liberty and no SDC or SPEF.
# Liberty goes in before the database, so that read_db links the network.
proc ecofix::load::controller {config {log ""}} {
    if {$log ne ""} {
        utl::redirectFileAppendBegin $log
    }
    set failed [catch {
        liberty [dict get $config corners [slow_corner $config] liberty]
        database [dict get $config design db]
        check_top $config
        remove_spacers
    } message options]
    if {$log ne ""} {
        utl::redirectFileEnd
    }
    if {$failed} {
        return -options $options $message
    }
    ecofix::log "removed $ecofix::load::removed_spacers filler and decap cells"
}

# Load one scene and return the list of problems found in its inputs
proc ecofix::load::scene {config scene} {
    lassign [split $scene /] mode corner_name
    set corner [dict get $config corners $corner_name]
    set problems {}

    puts "ecofix: reading Liberty of corner $corner_name"
    liberty [dict get $corner liberty]
    set ecofix::parasitics::liberty_files [dict get $corner liberty]
    if {[dict exists $config route rcx_rules]} {
        set ecofix::parasitics::rules_path [dict get $config route rcx_rules]
    }

    puts "ecofix: reading [dict get $config design db]"
    database [dict get $config design db]
    check_top $config
    puts "ecofix: removed [remove_spacers] filler and decap cells"

    # Read the parasitics before the constraints, as sign-off does, because
    # an SDC can set its port budgets from the clock arrivals it times
    set spef [dict get $corner spef]
    puts "ecofix: reading SPEF $spef"
    ecofix::parasitics::load $spef
    lappend problems {*}[ecofix::validate::spef_nets $spef]

    foreach sdc [dict get $config modes $mode sdc] {
        puts "ecofix: reading SDC $sdc"
        lappend problems {*}[ecofix::validate::read_sdc $sdc]
    }
    if {[llength $problems] == 0} {
        set calibration [ecofix::parasitics::calibrate]
        puts "ecofix: wire estimate calibrated on [dict get $calibration nets] nets:\
            [dict get $calibration r_per_um] ohm/um,\
            [dict get $calibration c_per_um] SPEF capacitance units/um"
    }
    flush stdout
    return $problems
}
