# Router markers of a routed database

set args $::env(HELPER_ARGS)
read_db [dict get $args db]
set report [dict get $args out].drc
drt::check_drc -output_file $report
set count 0
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr count
  }
}
close $channel
set channel [open [dict get $args out] w]
puts $channel [list markers $count]
close $channel
puts "markers: $count"
