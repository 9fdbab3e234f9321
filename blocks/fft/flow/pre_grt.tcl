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
# So an incremental route here may end with congestion, and when it does,
# every net is routed again at once from scratch with the stock arguments.
# That full route stops the stage on real overflow, and it leaves valid
# routes for the steps after it, which a congested route does not (EST-0005).
# Hooks are sourced inside a procedure, so names are global.

if {[info commands ::fft_global_route_stock] eq ""} {
  rename ::global_route ::fft_global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" ni $args || "-allow_congestion" in $args} {
      return [uplevel 1 [list ::fft_global_route_stock {*}$args]]
    }

    # Let the incremental route finish, and read its messages
    lappend args -allow_congestion
    sta::redirect_string_begin
    set failed [catch {uplevel 1 [list ::fft_global_route_stock {*}$args]} message options]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
      return -options $options $message
    }

    # Route every net again after a congested incremental route
    if {[string match {*GRT-0115*} $text]} {
      incr ::fft_congested_routes
      puts "fft: the incremental route ended with congestion, routing every net again"
      log_cmd ::fft_global_route_stock {*}$::env(GLOBAL_ROUTE_ARGS)
    }
  }
}
set ::fft_congested_routes 0
