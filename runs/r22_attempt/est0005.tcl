# Reproduces run 22's EST-0005 on its tree database: a first global route,
# an incremental route made to end over capacity by stacking the cells near
# the congested gcell, an empty incremental route, the stage's
# repair_antennas, then the parasitics estimate. Run through the flow's run
# target with RUN_SCRIPT set to this file (4 threads).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30
puts "after first route: have_routes [grt::have_routes]"
global_route -start_incremental
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  if {abs($x - 318600) < 4000 && abs($y - 100000) < 6000} {
    $inst setLocation 318600 102600
    incr moved
  }
}
puts "moved $moved"
global_route -end_incremental
puts "after congested incremental route: have_routes [grt::have_routes]"
global_route -start_incremental
global_route -end_incremental
puts "after an empty incremental route: have_routes [grt::have_routes]"
repair_antennas -iterations 5
puts "after repair_antennas: have_routes [grt::have_routes]"
if {[catch {estimate_parasitics -global_routing} msg]} { puts "estimate failed: $msg" } else { puts "estimate passed" }
