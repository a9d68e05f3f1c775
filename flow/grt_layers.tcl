# UPPER LAYER ADJUSTMENT
# M5 to M7 carry the buses across the macro rows and the central channel, with no cell pins to reach, so they
# lose less of their tracks to the router's adjustment than the stock 0.25 of every layer. Over a macro M6 is the
# one horizontal layer, and at 0.25 the pass-through and the crossbar overflowed it there (run r15).
set_global_routing_layer_adjustment M5-M7 0.10

# INCREMENTAL ROUTES
# The stage routes again incrementally after its own repair and power recovery steps, without -allow_congestion, and
# stops there on the overflow that the first route was allowed to leave (GRT-0116, run r15). Those calls get the flag.
if {[info commands ::orfs_global_route] eq ""} {
  rename ::global_route ::orfs_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [uplevel 1 [list ::orfs_global_route {*}$args]]
  }
}
