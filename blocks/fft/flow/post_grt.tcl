# Global route: a full route of the repaired netlist
#
# See pre_grt.tcl. Every net is routed again from scratch with the stock
# arguments, so that congestion is judged on the final netlist by a full
# route and not by the incremental account. Real overflow stops the stage
# here (GRT-0116), and the detailed router then gets these guides.

puts "fft: $::fft_incremental_routes incremental routes ran with -allow_congestion"
puts "fft: full global route of the repaired netlist"
log_cmd ::fft_global_route_stock \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
