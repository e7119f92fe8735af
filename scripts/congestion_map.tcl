# ============================================================================
# congestion_map.tcl - dump global-route usage per gcell and layer
# ============================================================================

read_db  $::env(PSR_CONGESTION_ODB)
set dump $::env(PSR_CONGESTION_DUMP)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_map: $::env(PSR_CONGESTION_ODB) has no gcell grid, so it was not globally routed"
}

set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die    [$block getDieArea]

set out [open $dump w]
puts $out "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $out "x [lmap value $grid_x {expr {$value / double($dbu)}}]"
puts $out "y [lmap value $grid_y {expr {$value / double($dbu)}}]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [string map {\\ ""} [$inst getName]] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
             [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

# ----------------------------------------------------------------------------
# Wires from the guides
# ----------------------------------------------------------------------------

# A guide on a horizontal layer over columns c0 to c1 crosses the edges c0 to
# c1 - 1 of its rows, and a vertical one likewise the row edges
proc psr_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} { set low $middle } else { set high [expr {$middle - 1}] }
  }
  return $low
}

array set wires {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box   [$guide getBox]
    set c0 [psr_index $grid_x [$box xMin]]
    set c1 [psr_index $grid_x [expr {[$box xMax] - 1}]]
    set r0 [psr_index $grid_y [$box yMin]]
    set r1 [psr_index $grid_y [expr {[$box yMax] - 1}]]
    set name [$layer getName]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      for {set row $r0} {$row <= $r1} {incr row} {
        for {set column $c0} {$column < $c1} {incr column} { incr wires($name,$row,$column) }
      }
    } else {
      for {set column $c0} {$column <= $c1} {incr column} {
        for {set row $r0} {$row < $r1} {incr row} { incr wires($name,$row,$column) }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Capacity and usage
# ----------------------------------------------------------------------------

# The usage stored in the grid holds the wires plus every track that layer
# adjustments and obstructions took, so together with the wire count it
# gives the derated capacity of each gcell edge

set total_usage 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
  set direction [string index [$layer getDirection] 0]
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set cells {}
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      set usage [expr {int([$grid getUsage $layer $column $row])}]
      set key   [$layer getName],$row,$column
      set count [expr {[info exists wires($key)] ? $wires($key) : 0}]
      lappend cells "[expr {int([$grid getCapacity $layer $column $row])}],$usage,$count"
      incr total_usage $usage
    }
    puts $out "layer [$layer getName] $direction $row $cells"
  }
}
close $out

# An empty grid means the router's results were not stored
if {$total_usage == 0} {
  error "congestion_map: the gcell grid holds no usage"
}
puts "congestion_map: wrote $dump"
