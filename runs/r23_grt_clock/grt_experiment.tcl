# Global route of the tree database with the stage's settings, then the
# route length of every clock net above the leaves and the hold list with
# the SDC read again. Knobs: PSR_EXP_CLOCK_LAYERS (clock layer range) and
# PSR_EXP_ARGS (more global_route flags). Run through the flow's run target
# with RUN_SCRIPT set to this file.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set extra {}
if {[info exists ::env(PSR_EXP_CLOCK_LAYERS)]} { set_routing_layers -signal M2-M7 -clock $::env(PSR_EXP_CLOCK_LAYERS) }
if {[info exists ::env(PSR_EXP_ARGS)]} { set extra $::env(PSR_EXP_ARGS) }
set t0 [clock seconds]
global_route -congestion_iterations 30 -verbose {*}$extra
puts "EXP seconds [expr {[clock seconds]-$t0}]"
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clknet_0_* $name] || [string match psr_clock_half_*_net $name]} {
    set box [$net getTermBBox]
    puts "HPWL $name [expr {([$box dx] + [$box dy]) / 1000.0}]"
    lappend names $name
  }
}
report_wire_length -net [get_nets $names] -global_route
set n0 0; set tns 0.0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -corner fast] {
  incr n0; set tns [expr {$tns + [get_property $path slack]}]
}
puts [format "EXP hold<0 %d tns %.1f worst setup %.2f hold %.2f" $n0 $tns [expr {[sta::worst_slack -max]*1e12}] [expr {[sta::worst_slack -min]*1e12}]]
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end -corner fast
