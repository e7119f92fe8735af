# ============================================================================
# pre_cts.tcl - SRAM clock pins off, clock trunk and ribs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc psr_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives SRAMs a macro tree of their own, which does not
# follow the registers that launch into them. Their clock pins are taken off
# here, and post_cts.tcl hangs them on the spine at a measured arrival.
set ::psr_macro_clock_pins {}

foreach master {fakeram_256x64 fakeregfile_128x64} {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]

    # A gated SRAM clock stays on its gate
    if {$net eq "NULL" || [$net getFirstOutput] ne "NULL"} continue
    lappend ::psr_macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::psr_macro_clock_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_west   [expr {[$die xMin] / double($dbu)}]
set die_east   [expr {[$die xMax] / double($dbu)}]
set die_north  [expr {[$die yMax] / double($dbu)}]
set row_south  1e9
set row_north  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set row_south [expr {min($row_south, [[$inst getBBox] yMin] / double($dbu))}]
  set row_north [expr {max($row_north, [[$inst getBBox] yMax] / double($dbu))}]
}
if {$row_north == 0} {
  error "pre_cts: no fakeram_256x64 instance found to place the spine against"
}

# The trunk stands in the first rows above the macro row
set spine_y [expr {$row_north + 2.5}]
set middle  [expr {($row_south + $row_north) / 2}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set trunk_master  [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set driver_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc psr_clock_buffer {master name x y input} {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $inst setLocation [psr_um $x] [psr_um $y]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]}  { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  return $output
}

set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]

# The root stands on the spine below the pin and drives two arms along the
# strip. Level 1 repeats each arm half-way, and levels 2 to 4 split it at
# 1/4, 1/8 and 1/16 of the length. No stage then drives more than 54 um, and
# every tap sees the same cells and the same wire, so the trunk stays
# balanced at both corners although wire delay does not scale with them.
set width  [expr {$die_east - $die_west}]
set centre [expr {$die_west + $width / 2}]
set root   [psr_clock_buffer $trunk_master psr_clock_root $centre $spine_y $clock_net]
set ::psr_trunk_nets [list [$root getName]]

set level_nets {}
foreach side {-1 1} index {0 1} {
  set net [psr_clock_buffer $trunk_master psr_clock_spine_1_$index [expr {$centre + $side * $width / 8}] $spine_y $root]
  lappend level_nets $net
  lappend ::psr_trunk_nets [$net getName]
}
for {set level 2} {$level <= 4} {incr level} {
  set count [expr {1 << ($level - 1)}]
  set pitch [expr {$width / $count}]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set x      [expr {$die_west + $pitch * ($index + 0.5)}]
    set parent [lindex $level_nets [expr {$level == 2 ? $index : $index / 2}]]
    set net    [psr_clock_buffer $trunk_master psr_clock_spine_${level}_$index $x $spine_y $parent]
    lappend nets $net
    lappend ::psr_trunk_nets [$net getName]
  }
  set level_nets $nets
}
set ::psr_spine_taps $level_nets
set tap_pitch [expr {$width / [llength $::psr_spine_taps]}]

# ----------------------------------------------------------------------------
# Input port registers
# ----------------------------------------------------------------------------

# Registers that capture a core input port within a few cells of the pin.
# Their input delay counts from the mean arrival, so every picosecond that
# they are clocked after the reference register is paid for in hold
# buffers, and at the AXI read data 2,115 of them crowded the north-east
# corner into global-route overflow. They get ribs of their own, which
# post_cts.tcl balances ahead of the rest.
set input_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  if {[regexp {^(clk|clk_csr|rst_n|rst_csr_n|scan_|test_mode|csr_)} [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          dict set input_registers [$inst getName] 1
        } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
}
puts "pre_cts: [dict size $input_registers] registers capture core inputs"

# ----------------------------------------------------------------------------
# Ribs and clock gates
# ----------------------------------------------------------------------------

# Each tap drives one rib into the north band and one into the south band,
# and each register goes to the rib of its column and band. Every clock gate
# gets a driver of its own beside the tap, so that the long wire to a gate
# or a rib's tree carries one load and the tap's own net stays short. The
# rib buffers and gate drivers are the roots that post_cts.tcl balances.
array unset rib_sinks
set gates {}
foreach iterm $sinks {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && ![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    error "pre_cts: [$inst getName] ($master) on clk is neither a register nor a clock gate"
  }
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set column [expr {min([llength $::psr_spine_taps] - 1, max(0, int(($x - $die_west) / $tap_pitch)))}]
  set tap_x  [expr {$die_west + $tap_pitch * ($column + 0.5)}]
  if {[string match ICG* $master]} {
    set driver [psr_clock_buffer $driver_master psr_clock_gate_driver_[llength $gates] $tap_x $spine_y \
                  [lindex $::psr_spine_taps $column]]
    $iterm connect $driver
    lappend gates $inst
  } else {
    set band [expr {$y > $middle ? "north" : "south"}]
    if {[dict exists $input_registers [$inst getName]]} { append band _input }
    lappend rib_sinks($column,$band) $iterm
  }
}

set ::psr_rib_nets {}
for {set column 0} {$column < [llength $::psr_spine_taps]} {incr column} {
  set tap   [lindex $::psr_spine_taps $column]
  set tap_x [expr {$die_west + $tap_pitch * ($column + 0.5)}]
  foreach band {north south north_input south_input} {
    if {![info exists rib_sinks($column,$band)]} continue
    set rib [psr_clock_buffer $branch_master psr_clock_rib_${column}_$band $tap_x $spine_y $tap]
    foreach iterm $rib_sinks($column,$band) {
      $iterm connect $rib
    }
    lappend ::psr_rib_nets [$rib getName]
  }
}
puts "pre_cts: [llength $sinks] clk sinks on [llength $::psr_rib_nets] ribs and [llength $gates] gate drivers,\
      [llength $::psr_spine_taps] spine taps"

# ----------------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------------

# Double spacing only, because the M6 and M7 width tables allow no width
# between 0.032 and 0.16 um
set widths   {}
set spacings {}
foreach layer {M4 M5 M6 M7} {
  set routing [[ord::get_db_tech] findLayer $layer]
  lappend widths   $layer [expr {[$routing getWidth] / double($dbu)}]
  lappend spacings $layer [expr {2 * [$routing getSpacing] / double($dbu)}]
}
create_ndr -name psr_clock_trunk -width $widths -spacing $spacings
foreach name $::psr_trunk_nets {
  assign_ndr -ndr psr_clock_trunk -net $name
}

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# The builder gets the ribs, the gated nets and clk_csr, and leaves the trunk
# as it is. Its own rules stay off the local trees, because repair after the
# tree stopped on them (ODB-0445).
set gated_nets {}
foreach gate $gates {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend gated_nets [[$iterm getNet] getName] }
  }
}
set ::psr_gated_nets $gated_nets
set csr_net [[$block findBTerm clk_csr] getNet]

set ::env(CTS_ARGS) [list \
  -clk_nets          [join [concat $::psr_rib_nets $gated_nets [list [$csr_net getName]]] " "] \
  -root_buf          BUFx16f_ASAP7_75t_L \
  -buf_list          BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr         none]
