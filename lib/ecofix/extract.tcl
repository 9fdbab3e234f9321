# Extraction

namespace eval ecofix::extract {
    variable minutes 60
}

# Extract DB in a short openroad process of its own and write CORNER.spef
# for each corner of the run file.  The process never writes a database,
# because extract_parasitics drops the router's patches.
proc ecofix::extract::spef {config db spef_dir} {
    variable minutes
    set start [clock milliseconds]
    if {![file isfile $db]} {
        error "ecofix: extract: $db does not exist"
    }
    file mkdir $spef_dir
    set corners [dict keys [dict get $config corners]]
    set first [file join $spef_dir [lindex $corners 0].spef]
    foreach corner $corners {
        file delete -force [file join $spef_dir $corner.spef]
    }
    set route [dict get $config route]
    set script [list ecofix::extract::job $db [dict get $route rcx_rules] \
        [dict get $route min_layer] [dict get $route max_layer] $first]
    set result [ecofix::route::child $config [file join $spef_dir extract.log] $script $minutes]

    # The platform has one set of rules, so every corner gets the same file
    foreach corner [lrange $corners 1 end] {
        file copy -force $first [file join $spef_dir $corner.spef]
    }
    set paths {}
    foreach corner $corners {
        dict set paths $corner [file join $spef_dir $corner.spef]
    }
    ecofix::log [format "extract: %d nets into %s in %.0f s" [dict get $result nets] \
        $spef_dir [expr {([clock milliseconds] - $start) / 1000.0}]]
    return $paths
}

proc ecofix::extract::job {db rules min_layer max_layer spef} {
    read_db $db
    set tech [ord::get_db_tech]

    # Check the vias of the routing layers
    set top [[$tech findLayer $max_layer] getRoutingLevel]
    for {set level 1} {$level < $top} {incr level} {
        set cut [[$tech findRoutingLayer $level] getUpperLayer]
        if {$cut ne "NULL" && [$cut getResistance] <= 0} {
            error "ecofix: extract: the database gives the via layer [$cut getName] no resistance"
        }
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef

    # Count what was written
    set count 0
    set channel [open $spef]
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr count
        }
    }
    close $channel
    if {$count == 0} {
        error "ecofix: extract: $spef holds no net"
    }
    ecofix::route::finish [dict create nets $count]
}

# Write the loaded database's netlist without fill, taps and other
# physical-only cells, as a block owner's Verilog has it
proc ecofix::extract::netlist {path} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $path
}
