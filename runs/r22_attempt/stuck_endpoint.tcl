# Global route of run 22's 4_cts.odb as the stage routes (the SDC is read
# again after the route), then the hold and setup paths of the endpoint on
# which the stage's hold repair stuck. Run through the flow's run target
# with RUN_SCRIPT set to this file (4 threads).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose
set pin {u_pack.capture_lanes_q[511]$_DFF_P_/D}
report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded -fields {slew cap fanout} -corner fast
report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded -fields {slew cap fanout} -corner slow
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end -corner fast
