# ============================================================================
# scan_stitch.tcl - scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains per clock domain, in scan port order
set ::psr_scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} clk_csr {15}}

# Window along a band, in um. Once the tree was built, nine in ten hops
# between two clock nets were under the hold margin, against one in thirty
# within one net, so each window is walked once for every clock net in it.
# At 20 um that left a quarter of the net changes for twice the wire.
set ::psr_scan_window 20

# A chain may not end on one of these, because its scan_out port would
# then load the first stage of a synchronizer
set ::psr_scan_first_stages {
  u_csr.u_xreq_sync.stage1_q*
  u_csr_bridge.u_xack_sync.stage1_q*
  u_rst_core.u_sync.stage1_q*
  u_rst_csr.u_sync.stage1_q*
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Clock domain of a net, traced back through clock gates to a clock port
proc psr_scan_domain {net} {
  set name [$net getName]
  if {[info exists ::psr_scan_net_domain($name)]} {
    return $::psr_scan_net_domain($name)
  }

  set domain ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [dict exists $::psr_scan_chains [$bterm getName]]} {
      set domain [$bterm getName]
    }
  }
  if {$domain eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net $name has no driver"
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "scan_stitch: clock net $name is driven by [$gate getName] ([[$gate getMaster] getName]), not by a clock gate or clock port"
    }
    set input [[$gate findITerm CLK] getNet]
    if {$input eq "NULL"} {
      error "scan_stitch: clock gate [$gate getName] has no clock"
    }
    set domain [psr_scan_domain $input]
  }

  set ::psr_scan_net_domain($name) $domain
  return $domain
}

# Orders one band of flops: east along its lower half, west along its upper
# half. Each window of the leg is walked once for every clock net in it, in
# narrow columns up and down.
proc psr_scan_order {flops} {
  set flops  [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set half   [expr {[llength $flops] / 2}]
  set window [expr {$::psr_scan_window * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set order  {}

  foreach leg {east west} part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
    if {![llength $part]} continue
    set x_min [tcl::mathfunc::min {*}[lmap flop $part {lindex $flop 1}]]
    set x_max [tcl::mathfunc::max {*}[lmap flop $part {lindex $flop 1}]]
    set y_min [tcl::mathfunc::min {*}[lmap flop $part {lindex $flop 2}]]
    set y_max [tcl::mathfunc::max {*}[lmap flop $part {lindex $flop 2}]]

    # Column width that balances the walk along a column against the walk
    # across it, from the flop density of this leg
    set area  [expr {max(1.0, double($x_max - $x_min + 1) * ($y_max - $y_min + 1))}]
    set width [expr {max(1.0, sqrt(3.0 * $area / [llength $part]))}]

    set windows [dict create]
    foreach flop $part {
      lassign $flop inst x y clock
      set along [expr {$leg eq "east" ? $x - $x_min : $x_max - $x}]
      dict lappend windows [expr {int($along / $window)}] [list $inst $x $y $clock $along]
    }

    foreach index [lsort -integer [dict keys $windows]] {
      set groups [dict create]
      foreach flop [dict get $windows $index] {
        dict lappend groups [lindex $flop 3] $flop
      }

      # The clock net the chain is on goes first, then the larger nets
      set current [expr {[llength $order] ? [lindex $order end 3] : ""}]
      set ranked  {}
      dict for {clock members} $groups {
        lappend ranked [list [expr {$clock ne $current}] [expr {-[llength $members]}] $clock]
      }

      set forward 1
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
        set keyed {}
        foreach flop [dict get $groups [lindex $item 2]] {
          lassign $flop inst x y clock along
          set column [expr {int(floor(($forward ? $along : -$along) / $width))}]
          set rise   [expr {$column % 2 ? -$y : $y}]
          lappend keyed [list $column $rise $inst $x $y $clock]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
          lappend order [lrange $entry 2 5]
        }
        set forward [expr {!$forward}]
      }
    }
  }
  return $order
}

proc psr_scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc psr_scan_first_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::psr_scan_first_stages {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Net on an output pin, made if the pin is open
proc psr_scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net  [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

array unset ::psr_scan_net_domain
set by_domain [dict create]
dict for {domain chains} $::psr_scan_chains {
  dict set by_domain $domain {}
}
set scan_flops {}
set others     {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![string match SDFH* $name]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
      lappend others "[$inst getName] ($name)"
    }
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] already has $pin connected"
    }
  }

  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set domain [psr_scan_domain $clock]
  lassign [psr_scan_center $inst] x y
  dict lappend by_domain $domain [list $inst $x $y [$clock getName]]
  lappend scan_flops $inst
}

if {[llength $others]} {
  error "scan_stitch: [llength $others] registers are not scan flops, such as [lrange $others 0 4]"
}

foreach pattern $::psr_scan_first_stages {
  set found 0
  foreach inst $scan_flops {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { incr found }
  }
  if {$found != 1} {
    error "scan_stitch: synchronizer stage $pattern matches $found flops"
  }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The enable is taken after the port buffer, where the clock gates' test
# enables already are
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_stitch: port scan_en is not connected"
}
while 1 {
  set loads {}
  foreach iterm [$scan_en getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
  set scan_en [psr_scan_output_net [[lindex $loads 0] findITerm Y]]
}
puts "scan_stitch: scan enable net [$scan_en getName]"

foreach inst $scan_flops {
  [$inst findITerm SE] connect $scan_en
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chain_file ""
if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
  set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $chain_file "# chain position instance"
}

set total_hops    0
set longest_hop   0
set total_changes 0
set linked        0

dict for {domain chains} $::psr_scan_chains {
  set flops [lsort -integer -index 2 [lsort -integer -index 1 [dict get $by_domain $domain]]]
  set count [llength $flops]
  set bands [llength $chains]
  if {$count < $bands} {
    error "scan_stitch: $count flops in $domain for $bands chains"
  }

  # Bands by height, equal in count to within one flop
  set start 0
  set band  0
  foreach chain $chains {
    set length [expr {$count / $bands + ($band < $count % $bands)}]
    set order  [psr_scan_order [lrange $flops $start [expr {$start + $length - 1}]]]
    incr start $length
    incr band
    if {![llength $order]} {
      error "scan_stitch: chain $chain is empty"
    }

    # Last flop moved forward from the end of a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [psr_scan_first_stage [lindex $order $last 0]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan_stitch: chain $chain holds only synchronizer stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Scan input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net     [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    } elseif {[llength [$net getITerms]]} {
      error "scan_stitch: scan_in\[$chain\] already has loads"
    }
    lassign [psr_scan_center [lindex $order 0 0]] x y
    set pin_box [$scan_in getBBox]
    set in_wire [expr {abs($x - [$pin_box xMax]) + abs($y - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
    if {$chain_file ne ""} { puts $chain_file "$chain in scan_in\[$chain\]" }

    # Shift path
    set hops     0
    set longest  0
    set changes  0
    set position 0
    foreach flop $order {
      lassign $flop inst x y clock
      [$inst findITerm SI] connect $net
      if {$position > 0} {
        set hop [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        set hops    [expr {$hops + $hop}]
        set longest [expr {max($longest, $hop)}]
        incr changes [expr {$clock ne $previous_clock}]
      }
      if {$chain_file ne ""} { puts $chain_file "$chain $position [$inst getName]" }
      set net        [psr_scan_output_net [$inst findITerm QN]]
      set previous_x     $x
      set previous_y     $y
      set previous_clock $clock
      incr position
    }
    incr linked $position

    # Scan output, detached from its tie cell
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net  [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {!$loads && ![llength [$tie_net getBTerms]]} {
        foreach iterm [$tie_net getITerms] {
          set tie [$iterm getInst]
          if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] was driven by [$tie getName], not by a tie cell"
          }
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
      }
    }
    $scan_out connect $net
    set pin_box  [$scan_out getBBox]
    set out_wire [expr {abs($previous_x - [$pin_box xMax]) + abs($previous_y - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
    if {$chain_file ne ""} { puts $chain_file "$chain out scan_out\[$chain\]" }

    set total_hops  [expr {$total_hops + $hops}]
    set longest_hop [expr {max($longest_hop, $longest)}]
    incr total_changes $changes
    puts [format "scan_stitch: chain %2d %-7s %5d flops  hops %8.1f um  longest %6.1f um  clock changes %4d  in %6.1f um  out %6.1f um" \
      $chain $domain $position [expr {$hops / double($dbu)}] [expr {$longest / double($dbu)}] $changes \
      [expr {$in_wire / double($dbu)}] [expr {$out_wire / double($dbu)}]]
  }
}

if {$chain_file ne ""} { close $chain_file }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {$linked != [llength $scan_flops]} {
  error "scan_stitch: $linked flops in chains, [llength $scan_flops] scan flops in the design"
}

set open {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] ne $scan_en} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} {
  error "scan_stitch: [llength $open] scan flops without SI or SE, such as [lrange $open 0 4]"
}

# The edits leave the placement parasitics stale, and the next resizer
# command stops on them (EST-0104)
estimate_parasitics -placement

puts [format "scan_stitch: %d flops in %d chains, hops %.1f um in total, longest %.1f um, %d clock changes" \
  $linked [llength [concat {*}[dict values $::psr_scan_chains]]] \
  [expr {$total_hops / double($dbu)}] [expr {$longest_hop / double($dbu)}] $total_changes]
