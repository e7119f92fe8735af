# Slew at two scan enable pins of the ECO layout of run 17's block, with
# the flow's extraction and with the placement estimate at several wire
# RC scales. Run through the flow's run target with FLOW_VARIANT=base_eco
# and RUN_SCRIPT set to this file.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set pins {u_unpack.qrestore_words[110]$_DFF_P_/SE u_unpack.qrestore_words[96]$_DFF_P_/SE}
proc show {tag} {
  global pins
  foreach p $pins {
    set pin [get_pins $p]
    puts [format "%-10s %-40s slew FF %.1f SS %.1f" $tag $p [expr {[get_property $pin slew_max_fall]}] 0]
  }
}
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
foreach p $pins { report_slews [sta::find_pin $p] }
foreach {r c} {1.0 1.0 1.5 1.0 2.0 1.0 2.0 1.2 3.0 1.2} {
  set_wire_rc -signal -resistance [expr {$r*3.23151E-02}] -capacitance [expr {$c*1.73323E-01}]
  estimate_parasitics -placement
  puts "=== estimate R x$r C x$c"
  foreach p $pins { report_slews [sta::find_pin $p] }
}
