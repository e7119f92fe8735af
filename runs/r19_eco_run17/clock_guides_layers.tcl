# Clock guide length on M2 and M3 by net kind in a global-routed database.
# Run as: PSR_ODB=.../5_1_grt.odb openroad -no_init -exit clock_guides_layers.tcl
read_db $::env(PSR_ODB)
set block [ord::get_db_block]
set rows {}
set sum_leaf 0; set sum_non 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set low 0; set all 0
  foreach g [$net getGuides] {
    set b [$g getBox]; set l [[$g getLayer] getName]
    set len [expr {max([$b dx],[$b dy])/1000.0}]
    set all [expr {$all+$len}]
    if {$l in {M2 M3}} {set low [expr {$low+$len}]}
  }
  set regs 0; set bufs 0; set icg 0
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set m [[[$it getInst] getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $m]} {incr regs} elseif {[string match ICG* $m]} {incr icg} else {incr bufs}
  }
  set kind [expr {$regs ? "leaf" : ($icg ? "icg" : "nonleaf")}]
  if {$kind eq "leaf"} {set sum_leaf [expr {$sum_leaf+$low}]} else {set sum_non [expr {$sum_non+$low}]}
  lappend rows [list [$net getName] $kind $regs $icg $bufs [format %.0f $low] [format %.0f $all]]
}
puts "M2/M3 guide length: leaf nets $sum_leaf, other clock nets $sum_non"
foreach r [lrange [lsort -index 5 -real -decreasing [lmap r $rows {expr {[lindex $r 1] ne "leaf" ? $r : [continue]}}]] 0 15] {puts $r}
