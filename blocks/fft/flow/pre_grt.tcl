# Global route: incremental routes after the repair steps
#
# The global-route stage routes every net once, repairs with global-route
# parasitics, and then routes again only the nets that the repair and the
# legaliser changed (global_route -end_incremental). On the full-size block
# that incremental route ended with GRT-0116 (congestion) although the full
# route of the same core had no overflow at 15% of its resources, and the
# legaliser had moved no cell by more than 4.5 um. OpenROAD's incremental
# route keeps its own account of each edge's use across the repair's undo
# steps, and that account is known to drift from a full count (OpenROAD
# issue "grt: routing congestion with 3D edge usage underflow").
#
# So the incremental routes here run with -allow_congestion, and the hook
# after the stage (post_grt.tcl) routes every net again from scratch with the
# stock arguments. That full route fails the stage on any real overflow.
# Hooks are sourced inside a procedure, so names are global.

if {[info commands ::fft_global_route_stock] eq ""} {
  rename ::global_route ::fft_global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      puts "fft: incremental route with -allow_congestion; a full route follows the stage"
      lappend args -allow_congestion
      incr ::fft_incremental_routes
    }
    uplevel 1 [list ::fft_global_route_stock {*}$args]
  }
}
set ::fft_incremental_routes 0
