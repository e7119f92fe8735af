# ============================================================================
# eco_touch.tcl - setup and hold touch-up on the ECO's routed layout
# ============================================================================
#
# The ECO times the nets that it makes with the placement estimate, and its
# own routing then moves the slack around them. This round reads the
# extraction of that routed layout and makes two kinds of edit only: a
# combinational cell on a setup path below setup_target takes its SLVT
# flavour, which shares its layout, and a hold endpoint below hold_target
# gets one delay cell ahead of its pin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(PSR_SDC_FUNC)
set_propagated_clock [all_clocks]

# Extraction of the ECO's finished layout
read_spef -corner slow $::env(PSR_TOUCH_SPEF)
read_spef -corner fast $::env(PSR_TOUCH_SPEF)

# Only the nets that this round makes or changes are estimated
est::set_parasitics_src placement

source $::env(PSR_ROOT)/flow/eco_procs.tcl

psr_report extracted

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The goals (signoff/psr.toml) are +20 ps of setup and +8 ps of hold. The
# flow's extraction reads setup up to 3 ps below sign-off and the hold of
# input port registers up to 2 ps below, and the targets keep 5 and 2 ps
# over the goals for the estimate of the new nets.
set setup_target 25.0
set hold_target  10.0

# Delay cells, shortest first
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set swap_passes 6

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
set route_attempts 10

define_process_corner -ext_model_index 0 X

set snapshot [psr_snapshot]
set changes  [open $::env(REPORTS_DIR)/touch_changes.txt w]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Setup: SLVT flavour on the failing paths
# ----------------------------------------------------------------------------

# The SLVT master of a combinational cell, or "" for a register, a clock
# gate, a delay cell, a cell on a clock net or a cell already in SLVT
proc psr_slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} { return "" }
  if {[psr_is_register $inst] || [regexp {^(ICG|HB)} $base]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} { return "" }
  return ${base}_ASAP7_75t_SL
}

set swapped [dict create]
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $setup_target]
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $swapped [$inst getName]] || [dict exists $cells [$inst getName]]} continue
      set master [psr_slvt_master $inst]
      if {$master ne ""} { dict set cells [$inst getName] [list [$pin instance] $master] }
    }
  }
  puts [format "eco touch: swap pass %d, %d endpoints below %.1f ps, %d cells to SLVT" \
    $pass [llength $paths] $setup_target [dict size $cells]]
  if {![dict size $cells]} break
  dict for {name entry} $cells {
    lassign $entry cell master
    set old [[[sta::sta_to_db_inst $cell] getMaster] getName]
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    dict set swapped $name $old
    puts $changes "swap $name $old $master"
  }
  psr_report "swap $pass"
}
puts "eco touch: [dict size $swapped] cells swapped to SLVT"

# ----------------------------------------------------------------------------
# Hold: a delay cell ahead of each endpoint below hold_target
# ----------------------------------------------------------------------------

proc psr_hold_of {pin} {
  return [expr {min([psr_worst_slack min fast -to $pin], [psr_worst_slack min slow -to $pin])}]
}

# Delay cell removal
proc psr_remove_delay {inst} {
  set input  [[psr_touch_pin $inst A] getNet]
  set output [[psr_touch_pin $inst Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc psr_touch_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "eco touch: [$inst getName] has no pin $name" }
  return $iterm
}

unset_dont_use [get_lib_cells [lmap master $delay_masters { string cat */ $master }]]

set ends [dict create]
foreach scene {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $hold_target] {
    set pin [get_property $path endpoint]
    dict set ends [get_full_name $pin] $pin
  }
}
puts [format "eco touch: %d endpoints below %.1f ps of hold" [dict size $ends] $hold_target]

set inserted 0
set left {}
set dbu [$block getDbUnitsPerMicron]
dict for {name pin} $ends {
  if {[$pin is_top_level_port]} {
    lappend left "$name (a port)"
    continue
  }
  set hold_before  [psr_hold_of $pin]
  set setup_before [psr_worst_slack max slow -to $pin]
  set setup_floor  [expr {min($setup_before, $setup_target)}]
  if {$hold_before >= $hold_target} continue

  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # insert_buffer appends a number to the names that it is given
  set cell [insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins [list $pin] -location $location \
    -buffer_name psr_hold_touch_$inserted -net_name psr_hold_touch_net_$inserted]
  if {$cell eq ""} { error "eco touch: insert_buffer made no cell ahead of $name" }
  set inst [sta::sta_to_db_inst $cell]

  # The smallest delay cell that reaches hold_target within the setup floor,
  # else the largest that keeps the floor
  set kept ""
  foreach master $delay_masters {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    set hold  [psr_hold_of $pin]
    set setup [psr_worst_slack max slow -to $pin]
    if {$setup < $setup_floor} break
    set kept [list $master $hold $setup]
    if {$hold >= $hold_target} break
  }
  if {$kept eq ""} {
    psr_remove_delay $inst
    lappend left [format "%s (%.2f ps; a delay cell would take setup from %.2f to %.2f ps)" \
      $name $hold_before $setup_before $setup]
    continue
  }
  lassign $kept master hold setup
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  puts $changes [format "delay %s %s %s hold %.2f -> %.2f ps setup %.2f -> %.2f ps" \
    $name [$inst getName] $master $hold_before $hold $setup_before $setup]
  if {$hold < $hold_target} {
    lappend left [format "%s (%.2f ps with %s)" $name $hold $master]
  }
  incr inserted
}
set_dont_use [get_lib_cells [lmap master $delay_masters { string cat */ $master }]]
puts "eco touch: $inserted delay cells inserted"
foreach entry $left { puts "eco touch: left below target: $entry" }
close $changes
psr_report "touch"

# ----------------------------------------------------------------------------
# Legalization, routing, extraction
# ----------------------------------------------------------------------------

psr_place_and_route 1 $snapshot $route_args $route_attempts
