# Global route of a 4_cts.odb without Liberty (PSR_ODB, PSR_ROOT, CLKL=1
# sets the clock layers again, 0 does not), and the clock guide length by
# layer. Run as: openroad -no_init -exit clock_guides_untimed.tcl
# It ran with flow/global_route.tcl of commit 8444e33; the later version
# reads the SDC after the first route and needs Liberty.
read_db $::env(PSR_ODB)
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
if {$::env(CLKL)} { set_routing_layers -clock M4-M7 }
set_routing_layers -signal M2-M7
source $::env(PSR_ROOT)/flow/global_route.tcl
set_thread_count 4
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file cong_$::env(CLKL).rpt
set block [ord::get_db_block]
set tot [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach g [$net getGuides] {
    set b [$g getBox]; set l [[$g getLayer] getName]
    dict incr tot $l [expr {int(max([$b dx],[$b dy])/1000.0)}]
  }
}
puts "CLKL=$::env(CLKL) guide length by layer over clock nets: $tot"
write_db grt_$::env(CLKL).odb
