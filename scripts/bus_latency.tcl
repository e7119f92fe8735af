# ============================================================================
# bus_latency.tcl - stations, timing and wires of the long buses
# ============================================================================
#
# Run through 'make bus-latency' (scripts/checks_timing.mk). The SS Liberty
# alone is loaded.

set report   [open $::env(PSR_CHECK_REPORT) w]
set failures 0

proc psr_line {text} {
  upvar #0 report report
  puts "bus_latency: $text"
  puts $report "bus_latency: $text"
}

proc psr_fail {text} {
  upvar #0 failures failures
  incr failures
  psr_line "FAIL $text"
}

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------

# Each bus is a chain of stages from its source to its sink. A stage is a
# set of ports or of cells (registers or macros), matched by a regular
# expression on the name without escapes. The stations are the stages
# between source and sink, and the planned count is the one in the PSR Bus
# Plan, section 1; "-" marks a bus without a planned count.
set buses {
  read_request_0    1   "2 x 13"  {
    {cell {^u_store\.u_port\[0\]\.(slot|head_bank|cand_bank)\[}}
    {cell {^BANK\.(row_q|read0_issue)}}
    {cell {^BANK\.u_sram\.u_macro$}}
  }
  read_request_1    1   "2 x 13"  {
    {cell {^u_store\.u_port\[1\]\.(slot|head_bank|cand_bank)\[}}
    {cell {^BANK\.(row_q|read1_issue)}}
    {cell {^BANK\.u_sram\.u_macro$}}
  }
  read_return_0     2   "2 x 64"  {
    {cell {^BANK\.u_sram\.u_macro$}}
    {cell {^BANK\.capture_data\[}}
    {cell {^u_store\.g_return\[0\]\.g_side\[\d\]\.half\[}}
    {cell {^u_store\.u_port\[0\]\.rsp_data\[}}
  }
  read_return_1     2   "2 x 64"  {
    {cell {^BANK\.u_sram\.u_macro$}}
    {cell {^BANK\.capture_data\[}}
    {cell {^u_store\.g_return\[1\]\.g_side\[\d\]\.half\[}}
    {cell {^u_store\.u_port\[1\]\.rsp_data\[}}
  }
  update_broadcast  1   "77"      {
    {cell {^u_store\.(upd_slot|upd_head_bank|upd_cand_bank)\[}}
    {cell {^BANK\.(write_data|row_q|write_issue)}}
    {cell {^BANK\.u_sram\.u_macro$}}
  }
  beat_command      1   "21"      {
    {cell {^u_seq\.save_cmd_|^u_unpack\.restore_(valid|ver_a|ver_b|index|count)}}
    {cell {^BANK\.beat_(save|restore|ver_a|ver_b|index|count)_q}}
    {cell {^BANK\.u_sram\.u_macro$}}
  }
  save_lanes        2   "512"     {
    {cell {^BANK\.u_sram\.u_macro$}}
    {cell {^BANK\.capture_data\[}}
    {cell {^u_pack\.capture_lanes_q\[}}
    {cell {^u_pack\.g_entry\[\d+\]\.entry_q\[}}
  }
  restore_data      2   "512"     {
    {cell {^u_axi\.(r_data|rdata_q)\[}}
    {cell {^u_unpack\.restore_data\[}}
    {cell {^BANK\.write_data\[}}
    {cell {^BANK\.u_sram\.u_macro$}}
  }
  descriptor_in     1   "256"     {
    {port {^cp_desc_data\[}}
    {cell {^u_queue\.buffer_data\[}}
    {cell {^u_queue\.g_rf\[\d+\]\.u_rf\.u_macro$}}
  }
  descriptor_out    1   "256"     {
    {cell {^u_queue\.g_rf\[\d+\]\.u_rf\.u_macro$}}
    {cell {^u_queue\.out_data\[}}
    {port {^gd_desc_data\[}}
  }
  feedthrough       2   "128"     {
    {port {^cmdb_in\[}}
    {cell {^u_cmdb\.north_q\[}}
    {cell {^u_cmdb\.(south_q|cmdb_out)\[}}
    {port {^cmdb_out\[}}
  }
  tag_broadcast     -   "11"      {
    {cell {^u_queue\.(enq_tag|enq_slot|enq_valid)}}
    {cell {^u_tracker\.(slot_tag|slot_valid)\[}}
  }
}
set buses [string map {BANK {u_store\.g_bank\[\d+\]\.u_bank}} $buses]

# Single entries of the plan can be replaced, to show that the check fails
set planned [dict create]
foreach {name count width stages} $buses {
  dict set planned $name $count
}
if {[info exists ::env(PSR_BUS_PLAN)] && [string trim $::env(PSR_BUS_PLAN)] ne ""} {
  foreach {name count} $::env(PSR_BUS_PLAN) {
    if {![dict exists $planned $name]} { error "PSR_BUS_PLAN names no bus $name" }
    dict set planned $name $count
    psr_line "plan replaced: $name $count stations"
  }
}

# ----------------------------------------------------------------------------
# Design at SS
# ----------------------------------------------------------------------------

foreach input [list $::env(PSR_CHECK_ODB) $::env(PSR_CHECK_SDC)] {
  if {![file readable $input]} {
    psr_line "RESULT FAIL cannot read $input"
    exit 1
  }
}

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

read_db $::env(PSR_CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

unset -nocomplain ::env(PSR_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PSR_CHECK_SDC)

# The SPEF is read after the SDC, because a later set_load would leave the
# annotated nets timed with the old load
set spef [expr {[info exists ::env(PSR_CHECK_SPEF)] ? [string trim $::env(PSR_CHECK_SPEF)] : ""}]
if {$spef ne ""} {
  if {![file readable $spef]} {
    psr_line "RESULT FAIL cannot read SPEF $spef"
    exit 1
  }
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed && [info exists ::env(RCX_RULES)]} {
    # The extraction reaches the timer only through a SPEF read back
    set spef [file rootname $::env(PSR_CHECK_REPORT)].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set parasitics "extracted by OpenRCX into [file tail $spef]"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF"
  }
}
psr_line "slow corner, [file tail $::env(PSR_CHECK_ODB)], parasitics $parasitics"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

# Registers, macros and clock gates end a cone; every other cell passes it
set ends [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set ends [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}
set cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  dict set cells $name $inst
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    dict set ends [$inst getName] 1
  }
}

# Nets reached from the given nets through logic, forward or back
proc psr_cone {nets direction} {
  upvar #0 ends ends
  set found [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $ends [$inst getName]]} continue
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

# A stage's objects, output nets, data input nets and data input pins.
# Clock, scan and supply pins are no data inputs.
proc psr_stage {spec} {
  upvar #0 cells cells block block
  lassign $spec kind pattern
  set objects {}
  set outputs {}
  set inputs  {}
  set pins    {}
  set places  {}
  if {$kind eq "port"} {
    foreach bterm [$block getBTerms] {
      if {![regexp -- $pattern [$bterm getName]]} continue
      set port [get_ports [$bterm getName]]
      lappend objects $port
      if {[$bterm getIoType] eq "INPUT"} {
        lappend outputs [$bterm getNet]
      } else {
        lappend inputs [$bterm getNet]
        lappend pins $port
      }
      set box [$bterm getBBox]
      lappend places [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  } else {
    dict for {name inst} $cells {
      if {![regexp -- $pattern $name]} continue
      lappend objects $inst
      set box [$inst getBBox]
      lappend places [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm isOutputSignal]} {
          lappend outputs [$iterm getNet]
        } elseif {[$iterm isInputSignal] && ![get_property $pin is_register_clock] &&
                  [[$iterm getMTerm] getName] ni {SI SE}} {
          lappend inputs [$iterm getNet]
          lappend pins $pin
        }
      }
    }
  }
  return [list $kind $objects [lsort -unique $outputs] [lsort -unique $inputs] $places $pins]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Length by layer from the routed wire, or from the route guides where a net
# has no wire yet; a net with neither is unrouted
proc psr_wire {net lengths_name source_name} {
  upvar $lengths_name lengths $source_name source
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer    ""
    set previous {}
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      switch -- $opcode \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set layer    [[$decoder getLayer] getName]
          set previous {}
        } \
        $odb::dbWireDecoder_VIA - \
        $odb::dbWireDecoder_TECH_VIA {
          set layer [[$decoder getLayer] getName]
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          set point [lrange [$decoder getPoint] 0 1]
          if {[llength $previous]} {
            dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          }
          set previous $point
        }
    }
    $decoder -delete
    dict incr source routed
    return
  }
  set guides [$net getGuides]
  if {[llength $guides]} {
    foreach guide $guides {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    dict incr source guides
    return
  }
  dict incr source unrouted
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Worst setup path of a hop: slack, and the data delay from the launching
# clock pin (or the input pin) to the capturing pin
proc psr_hop_timing {from_objects to_pins} {
  set from {}
  foreach object $from_objects {
    if {[string match *dbInst* $object]} {
      lappend from [sta::find_instance [$object getName]]
    } else {
      lappend from $object
    }
  }

  # Path ends are freed by the next timing query, so their figures are
  # copied out first
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -from $from -to $to_pins -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {[llength $worst] && $slack >= [lindex $worst 0]} continue
    set points [get_property $path_end points]
    set worst  [list $slack \
      [get_property [lindex $points 0] pin] [get_property [lindex $points 0] arrival] \
      [get_property [lindex $points end] arrival] [get_full_name [get_property $path_end endpoint]]]
  }
  if {![llength $worst]} { return "" }
  lassign $worst slack start launch arrival end
  set start_name [get_full_name $start]
  if {![$start is_top_level_port]} {
    foreach pin [get_pins -of_objects [$start instance]] {
      if {[get_property $pin is_register_clock]} {
        set launch [get_property $pin arrival_max_rise]
      }
    }
  }
  return [list $slack [expr {$arrival - $launch}] $start_name $end]
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

proc psr_um {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

set summary {}
foreach {name count width specs} $buses {
  set plan   [dict get $planned $name]
  set broken 0

  # Stages
  set stages {}
  set index  0
  foreach spec $specs {
    set stage [psr_stage $spec]
    lassign $stage kind objects outputs inputs places
    set role [expr {$index == 0 ? "source" : ($index == [llength $specs] - 1 ? "sink" : "station $index")}]
    if {![llength $objects]} {
      psr_fail "$name $role: [lindex $spec 1] matches nothing"
      set broken 1
    } else {
      psr_line [format "%-16s %-9s %5d %-5s x %6.1f to %6.1f um (mean %6.1f)  %s" \
        $name $role [llength $objects] [expr {$kind eq "port" ? "ports" : "cells"}] \
        [psr_um [tcl::mathfunc::min {*}$places]] [psr_um [tcl::mathfunc::max {*}$places]] \
        [psr_um [expr {[::tcl::mathop::+ {*}$places] / double([llength $places])}]] [lindex $spec 1]]
    }
    lappend stages $stage
    incr index
  }
  if {$broken} {
    lappend summary [format "%-16s FAIL  planned %s, stages not found" $name $plan]
    continue
  }

  # Cones: each stage must reach the next through logic alone and no stage
  # further on, so that every station is exactly one cycle
  set forward  {}
  set backward {}
  foreach stage $stages {
    lappend forward  [psr_cone [lindex $stage 2] forward]
    lappend backward [psr_cone [lindex $stage 3] backward]
  }
  set hops 0
  for {set from 0} {$from < [llength $stages] - 1} {incr from} {
    for {set to [expr {$from + 1}]} {$to < [llength $stages]} {incr to} {
      set reached 0
      foreach net [lindex $stages $to 3] {
        if {[dict exists [lindex $forward $from] $net]} { incr reached }
      }
      if {$to == $from + 1} {
        if {$reached} {
          incr hops
        } else {
          psr_fail "$name: stage $from reaches no input of stage $to through logic"
          set broken 1
        }
      } elseif {$reached} {
        psr_fail "$name: stage $from bypasses stage [expr {$from + 1}] into $reached inputs of stage $to"
        set broken 1
      }
    }
  }
  set stations [expr {$broken ? "?" : [llength $stages] - 2}]

  # Hops: worst setup path and wires at SS
  set worst_slack 1e9
  set lengths [dict create]
  set source  [dict create]
  set nets    0
  for {set from 0} {$from < [llength $stages] - 1} {incr from} {
    set timing [psr_hop_timing [lindex $stages $from 1] [lindex $stages [expr {$from + 1}] 5]]
    if {$timing eq ""} {
      psr_fail "$name hop $from: no timed path"
      continue
    }
    lassign $timing slack delay start end
    set worst_slack [expr {min($worst_slack, $slack)}]
    psr_line [format "%-16s hop %d     slack %7.1f ps  data path %6.1f ps  %s -> %s" \
      $name $from $slack $delay $start $end]
    if {$slack < 0} {
      psr_fail "$name hop $from: negative slack $slack ps"
    }
    dict for {net found} [lindex $forward $from] {
      if {![dict exists [lindex $backward [expr {$from + 1}]] $net]} continue
      psr_wire $net lengths source
      incr nets
    }
  }

  # Wire totals
  set total 0
  dict for {layer length} $lengths { incr total $length }
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    if {[dict get $lengths $layer] > 0} {
      lappend layers [format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / max(1, $total)}]]
    }
  }
  set routed [expr {[dict exists $source routed] ? [dict get $source routed] : 0}]
  set guided [expr {[dict exists $source guides] ? [dict get $source guides] : 0}]
  psr_line [format "%-16s wires     %d nets (%d routed, %d by guides)  %.0f um  %s" \
    $name $nets $routed $guided [psr_um $total] [join $layers ", "]]
  if {[dict exists $source unrouted]} {
    psr_fail "$name: [dict get $source unrouted] nets have neither wires nor guides"
  }

  # Verdict
  set verdict PASS
  if {$broken || $worst_slack < 0 || [dict exists $source unrouted]} {
    set verdict FAIL
  }
  if {$plan ne "-" && $stations ne $plan} {
    psr_fail "$name: $stations stations measured, $plan planned"
    set verdict FAIL
  }
  lappend summary [format "%-16s %-4s  width %-7s stations %s (planned %s)  worst slack %6.1f ps  wire %6.0f um  %s" \
    $name $verdict $width $stations $plan $worst_slack [psr_um $total] [join $layers ", "]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach line $summary {
  psr_line $line
}
if {$failures} {
  psr_line "RESULT FAIL: $failures items"
  close $report
  exit 1
}
psr_line "RESULT PASS: every bus at its planned stations with positive slack"
close $report
