# Hand-planted clone

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "plant_clone: error: set $name (CLONE_START, CLONE_RESULT, CLONE_INST, CLONE_NAME and CLONE_NET are needed)"
        exit 2
    }
    return $::env($name)
}

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Read the settings
set start [setting CLONE_START]
set result [file normalize [setting CLONE_RESULT]]
set original_name [setting CLONE_INST]
set clone_name [setting CLONE_NAME]
set clone_net_name [setting CLONE_NET]
if {![file isfile $start]} {
    puts "plant_clone: error: the start database $start does not exist"
    exit 2
}
if {[file normalize $start] eq $result} {
    puts "plant_clone: error: CLONE_RESULT must not be the start database"
    exit 2
}

# Read the start
read_db $start
set block [ord::get_db_block]
set original [$block findInst $original_name]
if {$original eq "NULL"} {
    puts "plant_clone: error: no instance $original_name in $start"
    exit 2
}
if {[$block findInst $clone_name] ne "NULL" || [$block findNet $clone_net_name] ne "NULL"} {
    puts "plant_clone: error: $clone_name or $clone_net_name is already in $start"
    exit 2
}
set master [$original getMaster]

# Find the single output
set output ""
foreach iterm [$original getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$iterm isOutputSignal]} {
        if {$output ne ""} {
            puts "plant_clone: error: $original_name has more than one output"
            exit 2
        }
        set output $iterm
    }
}
if {$output eq "" || [$output getNet] eq "NULL"} {
    puts "plant_clone: error: $original_name has no connected output"
    exit 2
}
set driven [$output getNet]
puts "plant_clone: cloning $original_name ([$master getName], sequential [$master isSequential]), output [[$output getMTerm] getName] on [$driven getName] with [expr {[$driven getITermCount] - 1}] cell loads"

# Use the fft run file's routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Remove fill and keep its masters
set fill_masters {}
set spacers 0
foreach inst [$block getInsts] {
    set spacer [$inst getMaster]
    if {[$spacer getType] eq "CORE_SPACER"} {
        lappend fill_masters [$spacer getName]
        odb::dbInst_destroy $inst
        incr spacers
    }
}
set fill_masters [lsort -unique $fill_masters]
puts "plant_clone: removed $spacers filler and decap cells ([llength $fill_masters] masters)"

# Open an incremental global route before the netlist changes
global_route -start_incremental

# Create the clone on top of the original
set clone [odb::dbInst_create $block $master $clone_name]
$clone setOrient [$original getOrient]
$clone setLocation {*}[$original getLocation]
$clone setPlacementStatus PLACED

# Legalize the clone alone. Every other cell is locked for the legalizer
# and gets its own status back afterwards.
set statuses {}
foreach inst [$block getInsts] {
    if {$inst ne $clone} {
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
}
puts "plant_clone: original at [$original getLocation], clone at [$clone getLocation]"

# Connect every input as on the original
set changed [list $driven]
foreach iterm [$original getITerms] {
    set net [$iterm getNet]
    if {$iterm eq $output || $net eq "NULL"} {
        continue
    }
    [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    if {[$net getSigType] ni {POWER GROUND}} {
        lappend changed $net
        puts "plant_clone: [[$iterm getMTerm] getName] on [$net getName]"
    }
}
set clone_net [odb::dbNet_create $block $clone_net_name]
[$clone findITerm [[$output getMTerm] getName]] connect $clone_net
lappend changed $clone_net

# Split the loads by location. Loads are ranked by how much nearer they lie
# to the clone than to the original, and the first half moves to the clone.
set original_center [center $output]
set clone_center [center [$clone findITerm [[$output getMTerm] getName]]]
set loads {}
foreach iterm [$driven getITerms] {
    if {$iterm eq $output} {
        continue
    }
    set here [center $iterm]
    lappend loads [list $iterm [expr {[distance $here $clone_center] - [distance $here $original_center]}]]
}
set loads [lsort -integer -index 1 $loads]
set moved [expr {max(1, [llength $loads] / 2)}]
foreach entry [lrange $loads 0 [expr {$moved - 1}]] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $clone_net
    puts "plant_clone: moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to $clone_net_name"
}
puts "plant_clone: $moved of [llength $loads] loads moved, [$driven getBTermCount] ports kept on [$driven getName]"

# Destroy the changed nets' wires
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "plant_clone: rerouting [llength $changed] nets: [lmap net $changed {$net getName}]"

# Route the changed nets
global_route -end_incremental -congestion_iterations 30
detailed_route -output_drc [file rootname $result].drc.rpt -droute_end_iter 64 -verbose 1

# Restore fill and supplies
filler_placement $fill_masters
global_connect
check_placement -verbose
puts "plant_clone: placement is legal"

write_db $result
puts "plant_clone: wrote $result"
