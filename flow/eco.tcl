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

source $::env(PSR_ROOT)/flow/eco_procs.tcl

# ----------------------------------------------------------------------------
# Clock tree helpers
# ----------------------------------------------------------------------------

# Clock arrival at a register's clock pin in one scene, midway between the
# early and the late arrival, in ps (as in post_cts.tcl)
proc psr_arrival {iterm scene} {
  set pin    [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk } [$path tag] -> found] && $found eq $scene} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

proc psr_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return "NULL"
}

proc psr_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# Register clock pins below a net, through tree buffers and clock gates
proc psr_branch_sinks {net} {
  set sinks {}
  set nets  [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[psr_is_register $inst]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [psr_output_net $inst]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $sinks
}

# The rib buffer above a register's clock pin, or NULL for a register on a
# gate driver's branch or on the trunk
proc psr_rib_of {clock_iterm} {
  set net [$clock_iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match psr_clock_rib_* $name]} { return $inst }
    if {[regexp {^psr_clock_(root|spine|pad|gate)} $name]} { return "NULL" }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[psr_input $inst] getNet]
    } else {
      return "NULL"
    }
  }
  return "NULL"
}

# A pad buffer ahead of a rib buffer, as post_cts.tcl adds them
proc psr_add_pad {inst master name} {
  set block  [ord::get_db_block]
  set input  [psr_input $inst]
  set net    [$input getNet]
  set pad    [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  foreach iterm [$pad getITerms] {
    if {[$iterm isInputSignal]}  { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  $input disconnect
  $input connect $output
  return $pad
}

proc psr_remove_pad {inst pad} {
  set input  [psr_input $inst]
  set output [$input getNet]
  set net    [[psr_input $pad] getNet]
  $input disconnect
  $input connect $net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Clock arrivals of every register of clk in both scenes
proc psr_clock_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set names [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {$names ne "clk"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set slow  [psr_arrival $iterm slow]
    set fast  [psr_arrival $iterm fast]
    if {$slow eq "" || $fast eq ""} continue
    dict set arrivals [[$iterm getInst] getName] [list $slow $fast]
  }
  return $arrivals
}

proc psr_means {arrivals} {
  set slow 0.0
  set fast 0.0
  dict for {name entry} $arrivals {
    set slow [expr {$slow + [lindex $entry 0]}]
    set fast [expr {$fast + [lindex $entry 1]}]
  }
  set count [dict size $arrivals]
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# Worst offsets from the means among the named registers
proc psr_offsets {arrivals means names} {
  set early 0.0
  set late  0.0
  foreach name $names {
    if {![dict exists $arrivals $name]} continue
    foreach value [dict get $arrivals $name] mean $means {
      set early [expr {min($early, $value - $mean)}]
      set late  [expr {max($late, $value - $mean)}]
    }
  }
  return [list $early $late]
}

psr_report extracted

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# The flow's extraction reads the same worst slacks as sign-off, so the
# margins cover only the placement estimate of new and resized nets. On
# run 08 the first round lost 9.1 ps of setup slack and up to 2.5 ps of
# hold slack between its estimate and the extraction after routing. The
# setup and hold margins are the goals of release 1.1 (+20 ps and +8 ps,
# signoff/psr.toml) with 5 and 4 ps over them: with 15 and 8 ps, run 18
# ended at +16.6 ps of setup at SS and +7.4 ps of hold at FF.
set slew_margin  10
set cap_margin   10
set setup_margin 25
set hold_margin  12

# The SDC's transition limit (psr_common.tcl), which sign-off applies as
# [timing] max_slew_ns
set slew_limit 300.0

# Port registers must lie within 30 ps of the mean clock arrival at SS and
# FF (Design Plan, section 6.1). Routing moved them up to 12 ps after
# the tree, so the ECO aims at 20 ps.
set skew_bound 20.0

# A launching register that is clocked one level earlier keeps this much
# setup slack on its own inputs
set skew_floor 50.0

set pad_master   [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set split_master BUFx6f_ASAP7_75t_R

set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
# Each stop on DRT-1231 names one pin, and a start costs about 6 minutes of
# pin access at 4 threads. Run 18 needed three starts, and the ECO on run
# 17's routed block at least four.
set route_attempts 10

define_process_corner -ext_model_index 0 X

# One round, because a second would have to read the written database
# again
set rounds 1

for {set round 1} {$round <= $rounds} {incr round} {

  # Cells and connections before the repair
  set snapshot [psr_snapshot]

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
        -buffer_name psr_scan_out_buffer_eco_$buffered -net_name psr_scan_out_net_eco_$buffered
      incr buffered
    }
    puts "eco: $buffered scan outputs buffered"
  }

  # Port register skew
  # The tree stage already pads the ribs of early input port registers
  # against the placement estimate (post_cts.tcl). This part takes only
  # what routing moved beyond skew_bound since then, and adds nothing when
  # every port register lies within it. After routing, the AXI read data
  # and queue buffer registers arrived up to 36.5 ps before the mean at SS
  # in run 09. The rib above each input port register beyond skew_bound
  # gets one pad, which stays where every port register below it then lies
  # within skew_bound of the mean at both corners.
  if {$round == 1} {
    set left_out {clk clk_csr rst_n rst_csr_n scan_en test_mode scan_in* scan_out*}
    set inputs {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {[get_property $port direction] ne "input"} continue
      set skip 0
      foreach pattern $left_out {
        if {[string match $pattern $name]} { set skip 1 }
      }
      if {!$skip} { lappend inputs $port }
    }
    set port_registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [psr_is_register [$iterm getInst]]} {
        lappend port_registers [[$iterm getInst] getName]
      }
    }
    set port_registers [lsort -unique $port_registers]

    set arrivals [psr_clock_arrivals]
    set means    [psr_means $arrivals]
    lassign [psr_offsets $arrivals $means $port_registers] early late
    puts [format "eco: %d input port registers, offsets %.1f to %.1f ps at the worse corner, means %.1f and %.1f ps" \
      [llength $port_registers] $early $late {*}$means]

    set ribs [dict create]
    foreach name $port_registers {
      if {![dict exists $arrivals $name]} continue
      lassign [psr_offsets $arrivals $means [list $name]] early late
      if {$early >= -$skew_bound} continue
      set rib [psr_rib_of [[$block findInst $name] findITerm CLK]]
      if {$rib ne "NULL"} { dict set ribs [$rib getName] $rib }
    }
    puts "eco: [dict size $ribs] ribs above port registers beyond $skew_bound ps"
    set pads [dict create]
    dict for {name rib} $ribs {
      dict set pads $name [psr_add_pad $rib $pad_master psr_clock_pad_eco_[dict size $pads]]
    }
    set arrivals [psr_clock_arrivals]
    set means    [psr_means $arrivals]
    dict for {name rib} $ribs {
      set below [lmap iterm [psr_branch_sinks [psr_output_net $rib]] { [$iterm getInst] getName }]
      set below [lmap register $below { expr {$register in $port_registers ? $register : [continue]} }]
      lassign [psr_offsets $arrivals $means $below] early late
      if {$late > $skew_bound} {
        psr_remove_pad $rib [dict get $pads $name]
        puts [format "eco: pad on %s removed, its port registers would reach %.1f ps late" $name $late]
      } else {
        puts [format "eco: pad on %s, its %d port registers at %.1f to %.1f ps" $name [llength $below] $early $late]
      }
    }
    set arrivals [psr_clock_arrivals]
    set means    [psr_means $arrivals]
    lassign [psr_offsets $arrivals $means $port_registers] early late
    puts [format "eco: input port registers now at %.1f to %.1f ps" $early $late]
  }

  # Useful skew for launching registers
  # The tree stage already applies useful skew against the placement
  # estimate (post_cts.tcl), so this part takes only the launching
  # registers whose paths routing has since pushed below setup_margin.
  # In sign-off of run 09's ECO layout every failing setup path started at
  # the W entry select pointer, whose clock arrived 58 ps after that of the
  # W data registers it feeds, while its own input had 262 ps of slack.
  # A register that starts a path below setup_margin is clocked from the
  # input of its leaf buffer instead, one level earlier, twice at most,
  # while its own inputs keep skew_floor. Input port registers stay, since
  # the port bound above holds them to the mean.
  if {$round == 1} {
    set starts [dict create]
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
      set pin [get_property $path startpoint]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![psr_is_register [$iterm getInst]]} continue
      if {[[$iterm getInst] getName] in $port_registers} continue
      dict set starts [[$iterm getInst] getName] [$iterm getInst]
    }
    puts "eco: [dict size $starts] launching registers start paths below $setup_margin ps"
    dict for {name inst} $starts {
      set cell  [sta::find_instance $name]
      set data  [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" ? [sta::find_pin "$name/[[$iterm getMTerm] getName]"] : [continue]}
      }]
      set clock [$inst findITerm CLK]
      for {set level 1} {$level <= 2} {incr level} {
        set out [psr_worst_slack max slow -from $cell]
        if {$out >= $setup_margin} break
        set driver [[$clock getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]] || [regexp {^psr_clock_(root|spine|pad|rib|gate)} [$buffer getName]]} break
        set leaf  [$clock getNet]
        set upper [[psr_input $buffer] getNet]
        $clock disconnect
        $clock connect $upper
        set in [psr_worst_slack max slow -to $data]
        if {$in < $skew_floor} {
          $clock disconnect
          $clock connect $leaf
          puts [format "eco: %s stays on %s, its inputs would keep %.1f ps" $name [$leaf getName] $in]
          break
        }
        puts [format "eco: %s clocked from %s, paths from it %.1f to %.1f ps, its inputs %.1f ps" \
          $name [$upper getName] $out [psr_worst_slack max slow -from $cell] $in]
      }
    }

    # Port budgets count from the register nearest the mean arrival, which
    # sign-off picks on the final tree. With the pads the budgets of the
    # session's first SDC read were 20 ps off, and sign-off found an input
    # path 3.1 ps short that the ECO had timed at +17.6 ps.
    source $::env(PSR_SDC_FUNC)
    set_propagated_clock [all_clocks]
    psr_report "budgets"
  }

  # Slew, setup and hold
  # Nets that the repairs make are timed with the placement estimate, and
  # every other net keeps its extraction. For a new net with many loads the
  # estimate is far too kind: on the ECO layout of run 17's block a scan
  # enable net of 68 loads that repair_design had made read 137 ps of slew
  # with the estimate and 332 ps once routed, and 231 ps with twice the
  # wire resistance. While the slew repairs run, new nets are estimated
  # with twice the platform's signal wire resistance and 1.2 times its
  # capacitance; setup and hold repair then use the platform's values again.
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set rc_text [read $rc_file]
  close $rc_file
  if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rc_text -> wire_r wire_c]} {
    error "eco: no set_wire_rc -signal line in the platform's setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {2.0 * $wire_r}] -capacitance [expr {1.2 * $wire_c}]
  puts [format "eco: new nets estimated at %.4g and %.4g per um during slew repair" [expr {2.0 * $wire_r}] [expr {1.2 * $wire_c}]]

  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  psr_report "design $round"

  # Slew on routed nets
  # repair_design judges a net by its placement estimate, so a routed net
  # whose wiring runs from pin to pin keeps its miss: run 09 after the ECO
  # had 18 scan enable pins at up to 327.6 ps at FF behind a BUFx24 whose
  # own output read 24 ps. The loads still within slew_margin of the limit
  # move behind a buffer at their centre, and both nets are routed again.
  set_max_transition [expr {$slew_limit * (1 - $slew_margin / 100.0)}] [current_design]
  report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco_slew_$round.rpt
  set_max_transition $slew_limit [current_design]
  set report [open $::env(REPORTS_DIR)/eco_slew_$round.rpt]
  set loads [dict create]
  set unmapped 0
  foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)/(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> name mterm]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [regsub -all {([][])} $name {\\\1}]] }
    if {$inst eq "NULL"} {
      incr unmapped
      continue
    }
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    dict set loads [[$iterm getNet] getName] [$inst getName]/$mterm $iterm
  }
  close $report
  set split 0
  dict for {net pins} $loads {
    set x 0.0
    set y 0.0
    dict for {pin iterm} $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double([$block getDbUnitsPerMicron]) / [dict size $pins]}]
      set y [expr {$y + $pin_y / double([$block getDbUnitsPerMicron]) / [dict size $pins]}]
    }
    set names [lmap iterm [dict values $pins] { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell $split_master -load_pins $names -location [list $x $y] \
      -buffer_name psr_slew_buffer_${round}_$split -net_name psr_slew_net_${round}_$split
    incr split
  }
  puts "eco: $split nets split for slew ([dict size $loads] nets listed, $unmapped pins not found)"
  psr_report "slew $round"

  set_wire_rc -signal -resistance $wire_r -capacitance $wire_c

  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  psr_report "setup $round"

  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use $delay_cells
  psr_report "hold $round"

  psr_place_and_route $round $snapshot $route_args $route_attempts

  if {[psr_clean]} break
  if {$round < $rounds} {
    error "eco: a second round needs the written database read again, which this script does not do"
  }
}
