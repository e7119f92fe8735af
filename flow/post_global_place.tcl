# ============================================================================
# post_global_place.tcl - scan chains, port buffers and supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(PSR_ROOT)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Stitching hangs about 14,000 scan enable pins on one net, and repair_design
# then chains BUFx24s with 60 to 70 loads each over about 30 um. Routed,
# such a net read 332 ps of slew at a pin where the placement estimate read
# 137 ps (run 17, u_unpack.qrestore_words[110]/SE), so no repair that times
# with an estimate sees it. The tree is built here instead, by location:
# the pins are binned in tiles of scan_enable_tile um, each leaf buffer
# drives at most scan_enable_fanout pins of one tile, found by cutting the
# tile's pins across their longer side at the median, and each level above
# is cut the same way over the whole net until the net's own driver has at
# most that many loads. Without the tiles, median cuts alone left leaf
# groups up to 83 um wide where flops are sparse, beside the macro row.
set scan_enable_fanout 16
set scan_enable_tile   12.0

proc psr_tiles {iterms size} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set tiles [dict create]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict lappend tiles [list [expr {int($x / ($size * $dbu))}] [expr {int($y / ($size * $dbu))}]] $iterm
  }
  return [dict values $tiles]
}

proc psr_groups {iterms limit} {
  if {[llength $iterms] <= $limit} { return [list $iterms] }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  # The cut keeps whole groups on one side where it can
  set groups [expr {([llength $points] + $limit - 1) / $limit}]
  set cut [expr {(($groups + 1) / 2) * $limit}]
  if {$cut >= [llength $points]} { set cut [expr {[llength $points] / 2}] }
  set low  [lmap point [lrange $points 0 [expr {$cut - 1}]] { lindex $point 0 }]
  set high [lmap point [lrange $points $cut end] { lindex $point 0 }]
  return [concat [psr_groups $low $limit] [psr_groups $high $limit]]
}

proc psr_scan_enable_tree {net limit tile leaf_master upper_master} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set level 0
  set made  0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $limit} break
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $upper_master}]]
    if {$master eq "NULL"} { error "post_global_place: no master for the scan enable tree" }
    set groups {}
    if {$level == 0} {
      foreach tile_loads [psr_tiles $loads $tile] {
        set groups [concat $groups [psr_groups $tile_loads $limit]]
      }
    } else {
      set groups [psr_groups $loads $limit]
    }
    set index 0
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {$x + $pin_x / double($dbu) / [llength $group]}]
        set y [expr {$y + $pin_y / double($dbu) / [llength $group]}]
      }
      # Made in the database: with insert_buffer, the stage had not ended
      # 9 minutes after stitching (0.4 s in a session without timing)
      set buffer [odb::dbInst_create $block $master psr_scan_enable_${level}_$index]
      set width  [$master getWidth]
      $buffer setLocation [expr {int($x * $dbu) - $width / 2}] [expr {int($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block psr_scan_enable_net_${level}_$index]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $leaf
        }
      }
      incr index
    }
    puts "post_global_place: scan enable level $level, [llength $loads] loads in $index groups"
    incr made $index
    incr level
  }
  return $made
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
while 1 {
  set loads {}
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
  set scan_enable [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set made [psr_scan_enable_tree $scan_enable $scan_enable_fanout $scan_enable_tile BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L]
puts "post_global_place: scan enable tree of $made buffers below [$scan_enable getName]"

# The estimate must be made again after edits in the database, or the next
# resizer command stops on EST-0104 (inconsistent parasitics state)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports leaves out inputs under case analysis (test_mode in the
# flow's SDC), and every port that switches in some mode needs a buffer
set block    [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk clk_csr}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name psr_input_buffer_$buffered -net_name psr_input_net_$buffered
  incr buffered
}
puts "post_global_place: $buffered more input ports buffered"

# Scan outputs
# Stitching connects each scan_out port to its chain's last QN net, after
# buffer_ports has run, so the port would meet that net's functional loads
# with no buffer of its own (7 unbuffered scan outputs in sign-off of run
# 17's routed base). Only the port moves behind the buffer, and the
# functional loads stay on the flop's net.
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "post_global_place: [$bterm getName] is not connected" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "post_global_place: [$bterm getName] has no driver" }
  if {[string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
    -buffer_name psr_scan_out_buffer_$buffered -net_name psr_scan_out_net_$buffered
  incr buffered
}
puts "post_global_place: $buffered scan outputs buffered"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# Timing-driven placement adds buffers after the grid's global_connect
global_connect
