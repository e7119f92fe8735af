# ============================================================================
# check_floorplan.tcl - placed design against floorplan and scan targets
# ============================================================================
#
# Run through 'make floorplan-check' for the flow's settings. The scan chains
# are judged only with PSR_CHECK_CHAINS=1, until stitching exists.

read_db $::env(PSR_CI_ODB)
source $::env(PSR_PIN_ORDER)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set results {}
proc psr_item {name ok detail} {
  upvar results results
  lappend results [list $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
}
proc psr_um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ----------------------------------------------------------------------------
# Outline, utilization and Vt mix
# ----------------------------------------------------------------------------

# The first plan's strip; at RTL freeze the die is rebuilt for 46% starting
# utilization, and placement may add two points of taps and repair
set die_size [list [psr_um [$die dx]] [psr_um [$die dy]]]
psr_item outline [expr {$die_size eq {423.36 105.84}}] "die [join $die_size { x }] um"

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
psr_item utilization [expr {$utilization <= 48.0}] [format "%.1f%% of the core (at most 48%%)" $utilization]

set flavors [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor]} { dict incr flavors $flavor }
}
set slvt [expr {[dict exists $flavors SL] ? 100.0 * [dict get $flavors SL] / $cells : 0.0}]
psr_item vt_mix [expr {$slvt <= 32.0}] [format "%.1f%% of %d cells SLVT (at most 32%%)" $slvt $cells]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

# Origins on the manufacturing grid and on y = 32.40 um, so every M4 pin of
# the macros lies on an M4 track
set grid      [expr {max(1, [$tech getManufacturingGrid])}]
set row_y     [expr {round(32.40 * $dbu)}]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set off_grid  {}
set off_track 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] != $row_y || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend off_grid [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[expr {([$pin yMin] + [$pin yMax]) / 2}] ni $m4_tracks} { incr off_track }
  }
}
psr_item macro_grid [expr {[llength $macros] && ![llength $off_grid]}] \
  "[llength $macros] macros, [llength $off_grid] off y = 32.40 or the grid [lrange $off_grid 0 2]"
psr_item macro_pins_on_tracks [expr {!$off_track}] "$off_track macro pins off the M4 tracks"

# Pair k: bank k in MY, bank k + 8 in R0 and 6 um east of it, pins facing
proc psr_pair_check {members label} {
  upvar results results
  set misses {}
  foreach {west east} $members {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap [psr_um [expr {[$east_box xMin] - [$west_box xMax]}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || abs($gap - 6.0) > 0.001} {
      lappend misses "[$west getName] [$west getOrient] / [$east getName] [$east getOrient] gap $gap"
    }
  }
  psr_item "${label}_pairs" [expr {[llength $members] && ![llength $misses]}] \
    "[expr {[llength $members] / 2}] pairs mirrored MY / R0 around 6 um [lrange $misses 0 1]"
}

set banks [dict create]
set rfs   [dict create]
foreach inst $macros {
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} { dict set banks $bank $inst }
  if {[regexp {g_rf\\?\[(\d+)\\?\]}   [$inst getName] -> rf]}   { dict set rfs $rf $inst }
}
set bank_members {}
for {set pair 0} {$pair < 8} {incr pair} {
  if {[dict exists $banks $pair] && [dict exists $banks [expr {$pair + 8}]]} {
    lappend bank_members [dict get $banks $pair] [dict get $banks [expr {$pair + 8}]]
  }
}
psr_pair_check $bank_members bank
set rf_members {}
for {set rf 0} {$rf + 1 < [dict size $rfs]} {incr rf 2} {
  lappend rf_members [dict get $rfs $rf] [dict get $rfs [expr {$rf + 1}]]
}
psr_pair_check $rf_members descriptor

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows stop 2 um from every macro, and no row enters a pair's channel
set halo [expr {round(2.0 * $dbu)}]
set crowded 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      incr crowded
    }
  }
}
psr_item row_cut_back [expr {!$crowded}] "$crowded rows within 2 um of a macro"

set channels {}
foreach {west east} [concat $bank_members $rf_members] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
}
set open_channels 0
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      set covered 0
    }
  }
  if {!$covered} { incr open_channels }
}
psr_item channel_blockages [expr {[llength $channels] && !$open_channels}] \
  "[llength $channels] channels, $open_channels without a full hard blockage or with rows"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc psr_expand_pins {names} {
  set expanded {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} { lappend expanded "$base\[$bit\]" }
    } else {
      lappend expanded $name
    }
  }
  return $expanded
}

# Each port on its edge, on its layer, inside its range and in order
set listed [dict create]
set pin_misses {}
foreach edge {north south east west} {
  set previous -1
  foreach group [dict get $psr_pin_order $edge] {
    lassign $group name from to layers names
    foreach pin [psr_expand_pins $names] {
      dict set listed $pin 1
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
        lappend pin_misses "$pin has no single pin"
        continue
      }
      set bpin [lindex [$bterm getBPins] 0]
      set box  [lindex [$bpin getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      switch $edge {
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}] }
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}] }
      }
      set along_um [psr_um $along]
      if {!$on_edge || $layer ni $layers || $along_um < $from - 0.5 || $along_um > $to + 0.5 || $along <= $previous} {
        lappend pin_misses "$pin on $layer at $along_um um"
      }
      set previous $along
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    lappend pin_misses "[$bterm getName] is not in the pin order"
  }
}
psr_item pin_sides [expr {![llength $pin_misses]}] \
  "[dict size $listed] pins, [llength $pin_misses] misplaced [lrange $pin_misses 0 2]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match ICG* $name] || ![$master isSequential]} continue
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } else {
    lappend plain "[$inst getName] ($name)"
  }
}
psr_item scan_flops [expr {[llength $scan_flops] && ![llength $plain]}] \
  "[llength $scan_flops] SDFH, [llength $plain] other registers [lrange $plain 0 2]"

# Each chain runs from scan_in[i] through SI and QN (and any buffers) to
# scan_out[i]
proc psr_follow {net} {
  set seen 0
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list $seen [$bterm getName]] }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [[$iterm getInst] getMaster]
      set pin  [[$iterm getMTerm] getName]
      if {[string match SDFH* [$cell getName]] && $pin eq "SI"} {
        incr seen
        set next [[[$iterm getInst] findITerm QN] getNet]
        break
      }
      # A chain's last QN net also feeds functional loads, which may be
      # buffers; the scan output's own buffer is the one whose net reaches
      # the port
      if {[regexp {^(BUF|INV|HB)} [$cell getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          set to_port 0
          foreach bterm [[$out getNet] getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { set to_port 1 }
          }
          if {$next eq "" || $to_port} { set next [$out getNet] }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} { return [list $seen ""] }
    set net $next
  }
  return [list $seen ""]
}

set open_si 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_si }
}
if {$open_si} {
  set chain_detail "not stitched yet ($open_si SI pins open)"
  set chains_ok 0
} else {
  set chain_lengths {}
  set chains_ok 1
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    lassign [psr_follow [$port getNet]] length end
    lappend chain_lengths $length
    if {$end ne "scan_out\[$chain\]"} { set chains_ok 0 }
  }
  set total [tcl::mathop::+ {*}$chain_lengths]
  if {$total != [llength $scan_flops]} { set chains_ok 0 }
  set chain_detail "16 chains of $chain_lengths flops, $total of [llength $scan_flops]"
}
if {[info exists ::env(PSR_CHECK_CHAINS)] && $::env(PSR_CHECK_CHAINS)} {
  psr_item scan_chains $chains_ok $chain_detail
} else {
  puts "check_floorplan: scan chains not asked for: $chain_detail"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set settings "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clock from $::env(MIN_CLK_ROUTING_LAYER)"
psr_item routing_settings \
  [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] "signals $settings"

set top_signal [[$tech findLayer M7] getRoutingLevel]
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M9"} { lappend supply_pins "[$bterm getName] on [$layer getName]" }
      } elseif {[$layer getRoutingLevel] > $top_signal} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
psr_item signal_pins_up_to_M7 [expr {![llength $high_pins]}] "[llength $high_pins] above M7 [lrange $high_pins 0 2]"
psr_item supply_pins_on_M9 [expr {![llength $supply_pins]}] "[llength $supply_pins] elsewhere [lrange $supply_pins 0 2]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
foreach result $results {
  lassign $result name verdict detail
  puts [format "check_floorplan: %-22s %s  %s" $name $verdict $detail]
  if {$verdict eq "FAIL"} { incr failed }
}
if {$failed} {
  error "check_floorplan: $failed of [llength $results] items failed"
}
puts "check_floorplan: all [llength $results] items passed"
