# Wire share of the failing setup paths
#
# Reads one scene as the judge does (WIRE_SCENE names the scene.tcl that the
# judge wrote for it) and takes the worst path of every endpoint that misses
# setup. A wire's delay is the arrival at a load pin less the arrival at its
# driver. The TNS that the scene would have if every wire on those paths had
# no delay bounds what any wire edit (wider wires, upper layers) can give.
# The bound leaves out the slew that a wire adds to the next cell's input.
# Times are in the Liberty's unit, ps for ASAP7.

set scene_script $::env(WIRE_SCENE)
set channel [open $scene_script]
set first [gets $channel]
close $channel
if {![regexp {^set ::judge_setup } $first]} {
    error "wire_share: $scene_script does not begin with the judge's setup"
}
eval $first
set ::judge_load_only 1
source [file join [file dirname [info script]] .. lib judge scene.tcl]
judge::load $::judge_setup
puts "wire_share: [dict get $::judge_setup scene] loaded"

# Failing endpoints, worst path each
set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
puts "wire_share: [llength $ends] failing endpoints"

# Sum cell and wire delays along each path
set tns 0.0
set tns_bound 0.0
set total_data 0.0
set total_wire 0.0
set long_wires 0
set rows {}
foreach end $ends {
    set slack [get_property $end slack]
    set points [get_property $end points]
    set previous ""
    set start_arrival ""
    set wire 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$start_arrival eq ""} {
            set start_arrival $arrival
        }
        if {$previous ne "" && [$previous is_driver] && ![$pin is_driver]} {
            set delay [expr {$arrival - $previous_arrival}]
            set wire [expr {$wire + $delay}]
            if {$delay > 5.0} {
                incr long_wires
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set data [expr {$previous_arrival - $start_arrival}]
    set tns [expr {$tns + $slack}]
    set tns_bound [expr {$tns_bound + min(0.0, $slack + $wire)}]
    set total_data [expr {$total_data + $data}]
    set total_wire [expr {$total_wire + $wire}]
    lappend rows [list [get_full_name [get_property $end endpoint]] $slack $data $wire]
}

# Report
if {[llength $ends] == 0} {
    puts "wire_share: no failing endpoint"
    exit 0
}
puts [format "wire_share: TNS %.2f ps over %d endpoints" $tns [llength $ends]]
puts [format "wire_share: data-path delay %.1f ps in all, %.1f ps of it in wires (%.1f%%)" \
    $total_data $total_wire [expr {100.0 * $total_wire / $total_data}]]
puts [format "wire_share: TNS with no wire delay %.2f ps, %.1f%% of the TNS removed at most" \
    $tns_bound [expr {100.0 * ($tns - $tns_bound) / $tns}]]
puts "wire_share: $long_wires wires over 5 ps on these paths"
puts "wire_share: worst 20 endpoints (slack, data delay, wire delay in ps)"
foreach row [lrange $rows 0 19] {
    lassign $row pin slack data wire
    puts [format "  %-70s %8.2f %8.1f %6.1f" $pin $slack $data $wire]
}
