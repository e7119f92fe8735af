# ============================================================================
# power_sources.tcl - M9 feed points for the static drop analysis
# ============================================================================
#
# Usage: openroad -no_init -exit scripts/power_sources.tcl with PSR_POWER_ODB
# set to a database that holds the power grid and PSR_POWER_OUT to the file
# that receives the [power] sources of signoff/psr.toml.

set odb   $::env(PSR_POWER_ODB)
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Two rows of pads 50 um apart about the middle of the strip, a pad of 16 um
# on every second M9 strap of each net, and a point every 2 um under a pad
set middle     [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set pad_rows   [list [expr {$middle - 25.0}] [expr {$middle + 25.0}]]
set pad_height 16.0
set pad_step   2.0

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------

set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "power_sources: no net $net_name in $odb" }

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low  [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      lappend straps [list $x $low $high]
    }
  }
  set straps [lsort -real -index 0 -unique $straps]
  if {[llength $straps] < 4} {
    error "power_sources: $net_name has [llength $straps] M9 straps"
  }

  set points {}
  set pads 0
  for {set index 0} {$index < [llength $straps]} {incr index 2} {
    lassign [lindex $straps $index] x low high
    foreach row $pad_rows {
      if {$row - $pad_height / 2 < $low || $row + $pad_height / 2 > $high} {
        error "power_sources: pad at y = $row um leaves the $net_name strap at x = $x um"
      }
      for {set y [expr {$row - $pad_height / 2}]} {$y <= $row + $pad_height / 2 + 1e-6} {set y [expr {$y + $pad_step}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
      incr pads
    }
  }
  lappend lines "# $net_name: $pads pads on [llength $straps] straps, rows at y = [join [lmap row $pad_rows {format %.2f $row}] { and }] um"
  lappend lines "sources.$net_name = \["
  foreach point $points { lappend lines "  $point," }
  lappend lines "\]"
}
set out [open $::env(PSR_POWER_OUT) w]
puts $out [join $lines "\n"]
close $out
