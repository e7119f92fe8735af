# Global route of the tree database as the stage routes it, then the
# half-perimeter and routed length of the trunk, the gated roots and the
# half nets. Run through the flow's run target with RUN_SCRIPT set to
# this file (4 threads).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose
write_guides $::env(RESULTS_DIR)/exp_route.guide
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clknet_0_* $name] || [string match psr_clock_half_*_net $name] || [regexp {^psr_clock_(root|spine)} $name]} {
    set box [$net getTermBBox]
    set hp [expr {([$box dx] + [$box dy]) / 1000.0}]
    puts "LEN $name hpwl $hp ndr [expr {[$net getNonDefaultRule] ne "NULL"}]"
    report_wire_length -net [get_nets $name] -global_route -verbose
  }
}
report_net -digits 2 clknet_0_u_unpack.restore_data_clk
