# ============================================================================
# check_pins.tcl - pin sides and feedthrough position
# ============================================================================
#
# Run with openroad -no_init -exit on the database named by PSR_CHECK_ODB.

proc psr_fail {message} {
  puts "check_pins: FAIL  $message"
  exit 1
}

if {[catch {

  if {![info exists ::env(PSR_CHECK_ODB)] || ![file readable $::env(PSR_CHECK_ODB)]} {
    psr_fail "no database [expr {[info exists ::env(PSR_CHECK_ODB)] ? $::env(PSR_CHECK_ODB) : {(PSR_CHECK_ODB not set)}}]"
  }
  read_db $::env(PSR_CHECK_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { psr_fail "no block in $::env(PSR_CHECK_ODB)" }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]

  # --------------------------------------------------------------------------
  # Edge of each port
  # --------------------------------------------------------------------------

  set sides {
    {cmdb_in*  north}
    {cmdb_out* south}
    {cp_*      north}
    {csr_*     north}
    {clk       north}
    {clk_csr   north}
    {rst_n     north}
    {rst_csr_n north}
    {gd_*      south}
    {m_axi_*   east}
    {scan_*    west}
    {test_mode west}
  }

  set placed [dict create north {} south {} east {} west {}]
  set misses [dict create north {} south {} east {} west {}]
  set orphans {}
  set centers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach rule $sides {
      if {[string match [lindex $rule 0] $name]} {
        set side [lindex $rule 1]
        break
      }
    }
    if {$side eq ""} {
      lappend orphans $name
      continue
    }

    # A port is on its edge when every shape of it touches that edge
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} continue
      lappend boxes {*}[$bpin getBoxes]
    }
    set on_edge [expr {[llength $boxes] > 0}]
    set where "unplaced"
    foreach box $boxes {
      switch $side {
        north { set touch [expr {[$box yMax] == [$die yMax]}] }
        south { set touch [expr {[$box yMin] == [$die yMin]}] }
        east  { set touch [expr {[$box xMax] == [$die xMax]}] }
        west  { set touch [expr {[$box xMin] == [$die xMin]}] }
      }
      if {!$touch} { set on_edge 0 }
      set where [format "at (%.3f, %.3f)" [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
      dict set centers $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    if {$on_edge} {
      dict lappend placed $side $name
    } else {
      dict lappend misses $side "$name $where"
    }
  }

  set results {}
  foreach side {north south east west} {
    set wrong [dict get $misses $side]
    set good  [llength [dict get $placed $side]]
    lappend results [list "${side}_side" [expr {$good > 0 && ![llength $wrong]}] \
      [string trim "$good of [expr {$good + [llength $wrong]}] pins on the $side edge [lrange $wrong 0 4]"]]
  }
  lappend results [list side_rule [expr {![llength $orphans]}] \
    [string trim "[llength $orphans] signal ports without a side [lrange $orphans 0 4]"]]

  # --------------------------------------------------------------------------
  # Feedthrough in the middle third
  # --------------------------------------------------------------------------

  set west_x  [expr {[$die xMin] / $dbu}]
  set width   [expr {[$die dx] / $dbu}]
  set third_1 [expr {$west_x + $width / 3.0}]
  set third_2 [expr {$west_x + 2.0 * $width / 3.0}]
  foreach bus {cmdb_in cmdb_out} {
    set outside {}
    set xs {}
    for {set bit 0} {$bit < 128} {incr bit} {
      set name "$bus\[$bit\]"
      if {![dict exists $centers $name]} {
        lappend outside "$name missing"
        continue
      }
      set x [dict get $centers $name]
      lappend xs $x
      if {$x < $third_1 || $x > $third_2} { lappend outside [format "%s at x %.3f" $name $x] }
    }
    set span [expr {[llength $xs] ? [format "x %.3f to %.3f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] : "no pins"}]
    lappend results [list "${bus}_middle" [expr {[llength $xs] == 128 && ![llength $outside]}] [string trim [format \
      "128 bits, %s in the middle third %.3f to %.3f, %d outside %s" $span $third_1 $third_2 \
      [llength $outside] [lrange $outside 0 3]]]]
  }

  # Bit i of cmdb_out sits at the x of bit i of cmdb_in
  set skewed {}
  for {set bit 0} {$bit < 128} {incr bit} {
    set in  "cmdb_in\[$bit\]"
    set out "cmdb_out\[$bit\]"
    if {![dict exists $centers $in] || ![dict exists $centers $out]} continue
    set offset [expr {[dict get $centers $out] - [dict get $centers $in]}]
    if {abs($offset) > 0.0005} { lappend skewed [format "bit %d off by %.3f" $bit $offset] }
  }
  lappend results [list cmdb_straight [expr {![llength $skewed]}] \
    [string trim "[llength $skewed] of 128 cmdb_out bits away from the x of their cmdb_in bit [lrange $skewed 0 3]"]]

  # --------------------------------------------------------------------------
  # Verdict
  # --------------------------------------------------------------------------

  puts "check_pins: database $::env(PSR_CHECK_ODB)"
  puts [format "check_pins: die %.3f x %.3f um" $width [expr {[$die dy] / $dbu}]]
  set failed 0
  foreach result $results {
    lassign $result name ok detail
    puts [format "check_pins: %-16s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} { incr failed }
  }
  if {$failed} {
    puts "check_pins: FAIL  $failed of [llength $results] checks"
    exit 1
  }
  puts "check_pins: PASS"

} message]} {
  psr_fail "error: $message"
}
