# ============================================================================
# eco_procs.tcl - procedures of the ECO rounds on the routed block
# ============================================================================
#
# Sourced by eco.tcl (the repair round) and eco_touch.tcl (the touch-up
# round on the repair round's routed layout). Each round reads a routed
# database and the extraction of its finished layout, edits cells and
# connections, and hands the edits to psr_place_and_route.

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

# A wire's geometry as vias, patch origins and length per layer, so that
# two encodings of the same metal compare equal. The router encodes every
# net again when it writes the database, kept nets included.
proc psr_wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set vias    {}
  set patches {}
  set lengths [dict create]
  set layer   ""
  set last    {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch $op {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set last  {}
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last]} {
          lassign $last x0 y0
          lassign $point x1 y1
          dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set last $point
      }
      6 {
        set last  [lrange [$decoder getPoint] 0 1]
        set layer [[$decoder getLayer] getName]
        lappend vias "[[$decoder getVia] getName] $last"
      }
      7 {
        set last  [lrange [$decoder getPoint] 0 1]
        set layer [[$decoder getLayer] getName]
        lappend vias "[[$decoder getTechVia] getName] $last"
      }
      8 { lappend patches "$layer $last" }
    }
  }
  return [list [lsort $vias] [lsort $patches] [lsort -stride 2 [dict get $lengths]]]
}

proc psr_is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc psr_worst_slack {delay scene args} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args]
  if {![llength $ends]} { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}

# ----------------------------------------------------------------------------
# Legalization and routing of an edit
# ----------------------------------------------------------------------------

# Cells, places and net connections before an edit, which
# psr_place_and_route compares against
proc psr_snapshot {} {
  set block [ord::get_db_block]
  set cells  [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set cells  [$inst getName] [psr_footprint $inst]
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set before [dict create]
  foreach net [psr_routed_nets] {
    dict set before [$net getName] [psr_net_pins $net]
  }
  return [list $cells $places $before]
}

# Legalizes the new and resized cells, routes the nets whose pins changed,
# writes 5_2_route.odb and reads the extraction of the routed result
proc psr_place_and_route {round snapshot route_args route_attempts} {
  set block [ord::get_db_block]
  lassign $snapshot cells places before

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

  # Changed nets and cells
  set changed {}
  foreach net [psr_routed_nets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [psr_net_pins $net]} continue
    lappend changed $net
  }
  set added   0
  set resized 0
  set moved   0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
    } elseif {[dict get $cells $name] ne [psr_footprint $inst]} {
      incr resized
    } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
  set net_count  [llength [psr_routed_nets]]
  set cell_count [llength [$block getInsts]]
  set cell_changes [expr {$added + $resized + $moved + $removed}]
  puts [format "eco: %d of %d signal and clock nets changed (%.2f%%)" \
    [llength $changed] $net_count [expr {100.0 * [llength $changed] / $net_count}]]
  puts [format "eco: %d of %d cells changed (%.2f%%): %d added, %d resized, %d moved, %d removed" \
    $cell_changes $cell_count [expr {100.0 * $cell_changes / $cell_count}] $added $resized $moved $removed]

  set bare [llength [lmap net [psr_routed_nets] { expr {[$net getWire] eq "NULL" ? 1 : [continue]} }]]
  puts "eco: $bare nets without a wire after legalization"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt

  # Only the changed nets lose their wires, and the router reads every other
  # wire with its patches. Run 09's ECO seemed to show that the router drops
  # the patches of kept wires, but that layout was written after
  # extract_parasitics, which is what drops them (see the database write
  # below). global_route -end_incremental already removes the wires of the
  # nets that it routes again, so this loop is only a guard.
  set removed_wires 0
  foreach net $changed { incr removed_wires [psr_clear_wire $net] }

  # Nets to route, and the kept wires, to find the nets that the router
  # changes while it repairs its own violations
  set cleared [dict create]
  set kept    [dict create]
  set patches 0
  foreach net [psr_routed_nets] {
    set print [psr_wire_print $net]
    if {$print eq ""} {
      dict set cleared [$net getName] 1
      continue
    }
    dict set kept [$net getName] $print
    incr patches [llength [lindex $print 1]]
  }
  puts "eco: [dict size $cleared] nets to route, $removed_wires wires removed after global routing, [dict size $kept] wires kept with $patches patches"

  # Detailed routing
  # The router can stop on a pin without an access point (DRT-1231), also on
  # kept nets: on run 13's block it stopped twice, each time on a kept net,
  # and each start took 6 minutes of pin access. Every net on that pin's
  # cell then loses its wire, and routing starts again.
  set attempt 1
  set route_start [clock seconds]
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
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        psr_clear_wire $net
        dict set cleared [$net getName] 1
        dict unset kept [$net getName]
      }
      puts "eco: attempt $attempt stopped at $pin, wires of [$inst getName] removed"
    }
    incr attempt
  }
  unset route_log
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
  # The router writes its report only when violations are left
  set violations 0
  if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
    set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
    set violations [regexp -all {violation type:} [read $report]]
    close $report
  }
  # The router's list can hold markers of its incremental passes that its
  # own checker no longer finds on the written wires. On run 13's block it
  # kept 531 through 60 idle passes, and sign-off's routing check, which
  # runs that checker afresh, found none.
  puts [format "eco: detailed routing left %d violations after %.1f minutes" $violations $route_minutes]

  # Kept wires that the router changed
  set touched {}
  set patches 0
  dict for {name print} $kept {
    set net   [$block findNet $name]
    set after [psr_wire_print $net]
    incr patches [llength [lindex $after 1]]
    if {$after ne $print} { lappend touched $name }
  }
  set rerouted [expr {[dict size $cleared] + [llength $touched]}]
  puts [format "eco: %d kept wires changed by the router, %d nets routed again in all (%.2f%%), %d patches on kept nets" \
    [llength $touched] $rerouted [expr {100.0 * $rerouted / $net_count}] $patches]
  set report [open $::env(REPORTS_DIR)/eco_rerouted_$round.txt w]
  foreach name [lsort [concat [dict keys $cleared] $touched]] { puts $report $name }
  close $report
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log

  # The database is written before the extraction, because extract_parasitics
  # drops the wires' patch rectangles: the layout of the clean rebuild at
  # commit 1f83960, written after it, had none, and sign-off's routing check
  # found 22,490 M2 minimum-area misses on it. A further round would have to
  # read the written database again.
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

  # Extraction of the rerouted block
  set spef $::env(RESULTS_DIR)/eco_round_$round.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  file delete $spef
  psr_report "routed $round"
}
