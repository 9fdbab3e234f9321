# Settings send ECO

# Read the routed start
set start $::env(ECO_START)
set edited $::env(ECO_EDITED)
set nets_file $::env(ECO_NETS)

read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "settings_eco: no instance $name in the start"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "settings_eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Find the send flops
set state {}
foreach index {0 1 2 3} {
    lappend state [inst_of "registers.send_state\\\[$index\\\]\$_DFF_PN[expr {$index == 0}]_"]
}
set loaded [lindex $state 1]
set request [inst_of {registers.settings_request$_DFFE_PN0P_}]
set sent [inst_of {registers.sent$_DFFE_PN0P_}]
set word {}
foreach index {0 1 2 3 4 5} {
    lappend word [inst_of "registers.settings_word\\\[$index\\\]\$_DFFE_PN[expr {$index == 0 || $index == 5}]P_"]
}
set control {}
foreach name {{offset\[0\]$_DFFE_PN1P_} {offset\[1\]$_DFFE_PN0P_} {max_iterations\[0\]$_DFFE_PN0P_}
              {max_iterations\[1\]$_DFFE_PN0P_} {max_iterations\[2\]$_DFFE_PN0P_} {max_iterations\[3\]$_DFFE_PN1P_}} {
    lappend control [inst_of registers.$name]
}

# Take the inputs of the new logic from the flops, inverted at QN
set inputs [dict create \
    loaded_n [pin_net $loaded QN] request_n [pin_net $request QN] sent_n [pin_net $sent QN] \
    acknowledge [pin_net [inst_of {acknowledge_sync.synced$_DFF_P_}] Q] \
    needed [pin_net [inst_of {status_sync.synced\[4\]$_DFF_P_}] Q]]
foreach index {0 1 2 3 4 5} {
    dict set inputs word_n$index [pin_net [lindex $word $index] QN]
    dict set inputs control_n$index [pin_net [lindex $control $index] QN]
}

# Cut the old logic at the D pins that it fed
set touched {}
foreach flop [concat $loaded $request $sent $word] {
    set iterm [$flop findITerm D]
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
}

# Remove the other three states with their tie cells
set removed 0
set orphans {}
foreach flop [list [lindex $state 0] [lindex $state 2] [lindex $state 3]] {
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched [$net getName]
            if {[$iterm isOutputSignal]} {
                lappend orphans [$net getName]
            }
        }
    }
    odb::dbInst_destroy $flop
    incr removed
}

# Remove, until none is left, every logic cell whose outputs have no load
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    foreach net [outputs $inst] {
        if {[loads $net] > 0} {
            return 0
        }
    }
    return 1
}

set candidates $touched
while {$candidates ne {}} {
    set next {}
    foreach name $candidates {
        set net [$block findNet $name]
        if {$net eq "NULL" || [loads $net] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || ![removable $inst]} {
                continue
            }
            foreach input [$inst getITerms] {
                set driven [$input getNet]
                if {[$input isInputSignal] && $driven ne "NULL" && [$driven getSigType] ni {POWER GROUND}} {
                    lappend touched [$driven getName]
                    lappend next [$driven getName]
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    set candidates [lsort -unique $next]
}

# Keep the nets that lost a pin for the route, and drop the empty ones
set rerouted [dict create]
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        dict set rerouted $name 1
    }
}
foreach name $orphans {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        error "settings_eco: the removed state flop's net $name still has loads"
    }
}
puts "settings_eco: removed $removed cells"

# Name the remaining state flop as synthesis names it now
$loaded rename {registers.loaded$_DFF_PN0_}

# Add the new logic: changed = word != control, send = handshake idle and
# (not sent, needed or changed), load = not loaded and send, match_n =
# not (loaded and not changed)
set cells {
    XOR2x2   difference0 {A word_n0 B control_n0 Y difference0}
    XOR2x2   difference1 {A word_n1 B control_n1 Y difference1}
    XOR2x2   difference2 {A word_n2 B control_n2 Y difference2}
    XOR2x2   difference3 {A word_n3 B control_n3 Y difference3}
    XOR2x2   difference4 {A word_n4 B control_n4 Y difference4}
    XOR2x2   difference5 {A word_n5 B control_n5 Y difference5}
    NOR3x1   same_low    {A difference0 B difference1 C difference2 Y same_low}
    NOR3x1   same_high   {A difference3 B difference4 C difference5 Y same_high}
    NAND2x1  changed     {A same_low B same_high Y changed}
    XOR2x2   idle        {A request_n B acknowledge Y idle}
    OR3x1    wanted      {A sent_n B needed C changed Y wanted}
    AND2x2   send        {A idle B wanted Y send}
    AND2x2   load        {A loaded_n B send Y load}
    INVx1    keep        {A load Y keep}
    OR2x2    match_n     {A loaded_n B changed Y match_n}
    XOR2x2   request_d   {A request_n B match_n Y request_d}
    NAND2x1  sent_d      {A sent_n B match_n Y sent_d}
    AOI22x1  word_d0     {A1 load A2 control_n0 B1 keep B2 word_n0 Y word_d0}
    AOI22x1  word_d1     {A1 load A2 control_n1 B1 keep B2 word_n1 Y word_d1}
    AOI22x1  word_d2     {A1 load A2 control_n2 B1 keep B2 word_n2 Y word_d2}
    AOI22x1  word_d3     {A1 load A2 control_n3 B1 keep B2 word_n3 Y word_d3}
    AOI22x1  word_d4     {A1 load A2 control_n4 B1 keep B2 word_n4 Y word_d4}
    AOI22x1  word_d5     {A1 load A2 control_n5 B1 keep B2 word_n5 Y word_d5}
}
set nets $inputs
foreach {cell name pins} $cells {
    foreach {pin signal} $pins {
        if {![dict exists $nets $signal]} {
            dict set nets $signal [odb::dbNet_create $block registers.settings_send_$signal]
        }
    }
}
set added {}
foreach {cell name pins} $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "settings_eco: no cell ${cell}_ASAP7_75t_R"
    }
    set inst [odb::dbInst_create $block $master registers.settings_send_${name}_cell]
    foreach {pin signal} $pins {
        [$inst findITerm $pin] connect [dict get $nets $signal]
    }
    lappend added $inst
}

# Drive the send flops from it
[$loaded findITerm D] connect [dict get $nets load]
[$request findITerm D] connect [dict get $nets request_d]
[$sent findITerm D] connect [dict get $nets sent_d]
foreach index {0 1 2 3 4 5} {
    [[lindex $word $index] findITerm D] connect [dict get $nets word_d$index]
}
puts "settings_eco: added [llength $added] cells"

# Refuse an input or new net that drives nothing
foreach {signal net} $nets {
    if {[loads $net] == 0} {
        error "settings_eco: the net of $signal has no load"
    }
}

# Place the new cells beside the send flops, and legalise them alone
set xs {}
set ys {}
foreach flop [concat $loaded $request $sent $word] {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
}
set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $added {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Hand the touched nets, still unrouted, to the ECO route
foreach net [dict values $nets] {
    dict set rerouted [$net getName] 1
}
set channel [open $nets_file w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel
set channel [open [file rootname $nets_file].cells w]
puts $channel [join [lmap inst $added {$inst getName}] \n]
close $channel
puts "settings_eco: [dict size $rerouted] nets to route, [llength $added] new cells"
write_db $edited
