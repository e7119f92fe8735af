# ============================================================================
# eco.tcl - timing, slew and port-buffer repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]

# Port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(PSR_SDC_FUNC)
set_propagated_clock [all_clocks]

# Sign-off's own extraction of the routed block, one file a corner
read_spef -corner slow $::env(PSR_ECO_SPEF_SLOW)
read_spef -corner fast $::env(PSR_ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Connections before the repair
# ----------------------------------------------------------------------------

proc psr_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] { lappend pins "port/[$bterm getName]" }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set before [$net getName] [psr_net_pins $net]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Scan output buffers
# ----------------------------------------------------------------------------

# A chain's last QN drove its scan_out pin and the next functional loads
# directly, and every switching port needs a buffer of its own
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name psr_scan_out_buffer_$buffered -net_name psr_scan_out_net_$buffered
  incr buffered
}
puts "eco: $buffered scan outputs buffered"

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------

# Routing left 25 pins up to 80 ps over the 320 ps slew limit at SS
repair_design -slew_margin 20 -cap_margin 20

repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# Hold repair may use the HB delay cells, as after the tree
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

# Nets whose pins changed or moved are routed globally again. Detailed
# routing with only their wires removed stopped on a pin of an untouched
# net without an access point (DRT-1231), so every signal wire is removed
# and routed again along the kept guides.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [psr_net_pins $net]} continue
  incr changed
}
puts "eco: $changed nets changed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
