# Placement check in a fresh process

set args $::env(HELPER_ARGS)
read_db [dict get $args db]
set status [catch {check_placement -verbose} message]
set channel [open [dict get $args out] w]
puts $channel [list legal [expr {$status == 0}] message $message]
close $channel
puts "check_placement: status $status $message"
