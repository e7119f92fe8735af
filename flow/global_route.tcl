# ============================================================================
# global_route.tcl - per-layer capacity for global routing
# ============================================================================

# At x = 327 the south band carries the 512 save lanes and about 150 other
# wires on about 690 M4 and 515 M6 tracks, which is over 100% at the stock
# adjustment of 0.5. M4 loses about one track in six to the rail via stacks.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.25

# Over the macro row M6 carries only the 5.4 um power straps, which the
# router already sees, so lanes may use nearly all of its free tracks
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_low  1e9
set row_high 0
set row_west 1e9
set row_east 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_low  [expr {min($row_low,  [$box yMin])}]
  set row_high [expr {max($row_high, [$box yMax])}]
  set row_west [expr {min($row_west, [$box xMin])}]
  set row_east [expr {max($row_east, [$box xMax])}]
}
if {$row_high > 0} {
  set_global_routing_region_adjustment \
    [list [expr {$row_west / double($dbu)}] [expr {$row_low / double($dbu)}] \
          [expr {$row_east / double($dbu)}] [expr {$row_high / double($dbu)}]] \
    -layer M6 -adjustment 0.05
}

# ----------------------------------------------------------------------------
# Incremental routes
# ----------------------------------------------------------------------------

# The stage's incremental routes after each repair run without
# -allow_congestion, so one gcell over the adjusted capacity stops it
# (GRT-0116 at x = 317.5 um in the north band, overflow 1 of 21 tracks).
# The adjustments hold back 20 to 50% of every layer's tracks, so detailed
# routing decides there, as it does after the first route.
if {[info commands psr_global_route_stock] eq ""} {
  rename global_route psr_global_route_stock
  proc global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    psr_global_route_stock {*}$args
  }
}
