# Global route of 4_cts.odb with timing loaded, as the flow routes, and the
# clock guide length by layer. Run through the flow's run target with
# RUN_SCRIPT set to this file, PSR_T_PA=0 and PSR_T_CRIT empty or 0.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
proc measure {tag} {
  set tot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach g [$net getGuides] {
      set b [$g getBox]; set l [[$g getLayer] getName]
      dict incr tot $l [expr {int(max([$b dx],[$b dy])/1000.0)}]
    }
  }
  puts "$tag guide length by layer over clock nets: $tot"
}
if {$::env(PSR_T_PA)} { pin_access }
set extra {}
if {$::env(PSR_T_CRIT) ne ""} { set extra [list -critical_nets_percentage $::env(PSR_T_CRIT)] }
global_route -congestion_iterations 30 -verbose -allow_congestion {*}$extra
measure "pa=$::env(PSR_T_PA) crit=$::env(PSR_T_CRIT)"
