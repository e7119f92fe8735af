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

# Extraction of the routed block, one file a corner
read_spef -corner slow $::env(PSR_ECO_SPEF_SLOW)
read_spef -corner fast $::env(PSR_ECO_SPEF_FAST)

# Without a parasitics source the resizer gives every net that it touches
# no wire at all (EST-0027). With placement as the source only those nets
# are estimated, and every other net keeps its extracted parasitics.
est::set_parasitics_src placement

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

proc psr_report {stage} {
  foreach corner {slow fast} {
    puts [format "eco: %-10s %-4s setup %8.2f ps  hold %8.2f ps" $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  puts "eco: $stage slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
}

proc psr_clean {} {
  foreach corner {slow fast} {
    if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
      return 0
    }
  }
  return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# A cell's footprint is its master without the Vt suffix, because the
# three Vt flavours share one layout and a Vt swap needs no new wiring
proc psr_footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  return $footprint
}

proc psr_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [psr_footprint $inst] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] { lappend pins "port/[$bterm getName]" }
  return [lsort $pins]
}

proc psr_routed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} { lappend nets $net }
  }
  return $nets
}

proc psr_clear_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}

psr_report extracted

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# The flow's extraction reads the same worst slacks as sign-off, so the
# margins cover only the placement estimate of new and resized nets. On
# run 08 the first round lost 9.1 ps of setup slack and up to 2.5 ps of
# hold slack between its estimate and the extraction after routing.
set slew_margin  10
set cap_margin   10
set setup_margin 15
set hold_margin  8

set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
set route_attempts 4

define_process_corner -ext_model_index 0 X

for {set round 1} {$round <= 2} {incr round} {

  # Cells and connections before the repair
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [psr_footprint $inst]
  }
  set before [dict create]
  foreach net [psr_routed_nets] {
    dict set before [$net getName] [psr_net_pins $net]
  }

  global_route -start_incremental

  # Scan output buffers
  # A chain's last QN drove its scan_out pin and the next functional loads
  # directly, and every switching port needs a buffer of its own
  if {$round == 1} {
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
  }

  # Slew, setup and hold
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  psr_report "design $round"

  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  psr_report "setup $round"

  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use $delay_cells
  psr_report "hold $round"

  # Legalization
  # Cells that kept their footprint are locked, so that only new and
  # resized cells move and the wiring of every other net stays valid
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $cells $name] || [dict get $cells $name] ne [psr_footprint $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  puts "eco: [llength $locked] cells locked of [llength [$block getInsts]]"

  # Changed nets
  set changed {}
  foreach net [psr_routed_nets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [psr_net_pins $net]} continue
    lappend changed $net
  }

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt

  set cleared 0
  foreach net $changed { incr cleared [psr_clear_wire $net] }
  puts "eco: [llength $changed] nets changed, $cleared wires removed"

  # Detailed routing
  # The router can stop on a pin without an access point (DRT-1231) of a
  # net that kept its wire. Every net on that pin's cell then loses its
  # wire too, and routing starts again.
  set attempt 1
  while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $pins] || $attempt == $route_attempts} {
      error "eco: detailed routing stopped: $message"
    }
    foreach {line pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} { error "eco: no cell $name for pin $pin" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { psr_clear_wire $net }
      }
      puts "eco: attempt $attempt stopped at $pin, wires of [$inst getName] removed"
    }
    incr attempt
  }
  unset route_log
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log

  # Extraction of the rerouted block
  set spef $::env(RESULTS_DIR)/eco_round_$round.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  file delete $spef
  psr_report "routed $round"

  if {[psr_clean]} break
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
