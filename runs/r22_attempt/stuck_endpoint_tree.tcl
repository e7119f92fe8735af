# The same endpoint on run 22's tree database with the placement estimate,
# and the places of the two buffers of the pack capture root. Run through
# the flow's run target with RUN_SCRIPT set to this file.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_checks -path_delay min -to [get_pins {u_pack.capture_lanes_q[511]$_DFF_P_/D}] -format full_clock_expanded -fields {slew cap fanout} -corner fast
set block [ord::get_db_block]
foreach name {psr_clock_half_2 clkbuf_0_u_pack.capture_clk} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts "$name at [expr {$x/1000.0}] [expr {$y/1000.0}]"
}
