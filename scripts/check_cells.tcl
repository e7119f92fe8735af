# ============================================================================
# check_cells.tcl - Vt mix, utilization and cell count
# ============================================================================
#
# Run with openroad -no_init -exit. The inputs are environment variables,
# set by scripts/checks_design.mk.

proc psr_fail {message} {
  puts "check_cells: FAIL  $message"
  exit 1
}

proc psr_group {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

if {[catch {

  foreach name {PSR_CHECK_ODB PSR_CHECK_UTIL_BAND PSR_CHECK_SLVT_MAX PSR_CHECK_LIMITS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { psr_fail "$name is not set" }
  }
  if {![file readable $::env(PSR_CHECK_ODB)]} { psr_fail "no database $::env(PSR_CHECK_ODB)" }
  if {[llength $::env(PSR_CHECK_UTIL_BAND)] != 2 || ![string is double -strict [lindex $::env(PSR_CHECK_UTIL_BAND) 0]]
      || ![string is double -strict [lindex $::env(PSR_CHECK_UTIL_BAND) 1]]} {
    psr_fail "PSR_CHECK_UTIL_BAND '$::env(PSR_CHECK_UTIL_BAND)' is not two numbers"
  }
  lassign $::env(PSR_CHECK_UTIL_BAND) util_min util_max
  set slvt_max $::env(PSR_CHECK_SLVT_MAX)
  if {![string is double -strict $slvt_max]} { psr_fail "PSR_CHECK_SLVT_MAX '$slvt_max' is not a number" }

  # --------------------------------------------------------------------------
  # Cell limit
  # --------------------------------------------------------------------------

  set cell_limit ""
  set limits [open $::env(PSR_CHECK_LIMITS)]
  foreach line [split [read $limits] "\n"] {
    if {[regexp {^\s*cells\s*=\s*(\d+)\s*(#.*)?$} $line -> value]} { set cell_limit $value }
  }
  close $limits
  set limit_source "cells in [file tail $::env(PSR_CHECK_LIMITS)]"
  if {[info exists ::env(PSR_CHECK_CELL_LIMIT)] && $::env(PSR_CHECK_CELL_LIMIT) ne ""} {
    set cell_limit $::env(PSR_CHECK_CELL_LIMIT)
    set limit_source "PSR_CHECK_CELL_LIMIT"
  }
  if {![string is integer -strict $cell_limit]} { psr_fail "no cell limit in $::env(PSR_CHECK_LIMITS)" }

  # --------------------------------------------------------------------------
  # Census
  # --------------------------------------------------------------------------

  read_db $::env(PSR_CHECK_ODB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { psr_fail "no block in $::env(PSR_CHECK_ODB)" }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Fillers and decaps only fill gaps, so they count toward neither the Vt
  # mix nor the utilization. Taps occupy rows and count as area only.
  set count [dict create logic 0 tap 0 fill 0 macro 0]
  set area  [dict create logic 0.0 tap 0.0 fill 0.0 macro 0.0]
  set flavors [dict create R 0 L 0 SL 0]
  set unclassified {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      set kind fill
    } elseif {$type eq "CORE_WELLTAP"} {
      set kind tap
    } elseif {[string match CORE* $type] && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
      set kind logic
      dict incr flavors $flavor
    } else {
      lappend unclassified "[$inst getName] ($name, $type)"
      continue
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
  }
  if {[llength $unclassified]} {
    psr_fail "[llength $unclassified] instances of no known kind or Vt: [lrange $unclassified 0 4]"
  }
  set logic [dict get $count logic]
  if {$logic == 0} { psr_fail "no standard cells in $::env(PSR_CHECK_ODB)" }

  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  if {$core_area <= 0} { psr_fail "the core area is empty" }

  # --------------------------------------------------------------------------
  # Checks
  # --------------------------------------------------------------------------

  set results {}

  set slvt [expr {100.0 * [dict get $flavors SL] / $logic}]
  lappend results [list vt_mix [expr {$slvt <= $slvt_max}] [format \
    "%.1f%% of %s logic cells SLVT (at most %g%%), R %s, L %s, SL %s" $slvt [psr_group $logic] $slvt_max \
    [psr_group [dict get $flavors R]] [psr_group [dict get $flavors L]] [psr_group [dict get $flavors SL]]]]

  set cell_area [expr {[dict get $area logic] + [dict get $area tap]}]
  set utilization [expr {100.0 * ($cell_area + [dict get $area macro]) / $core_area}]
  lappend results [list utilization [expr {$utilization >= $util_min && $utilization <= $util_max}] [format \
    "%.1f%% of the core (band %g to %g%%), %.0f um2 of cells and %.0f um2 of %d macros in %.0f um2" \
    $utilization $util_min $util_max $cell_area [dict get $area macro] [dict get $count macro] $core_area]]

  lappend results [list cell_count [expr {$logic <= $cell_limit}] [format \
    "%s logic cells (at most %s, %s), with %s taps and %s fill cells besides" [psr_group $logic] \
    [psr_group $cell_limit] $limit_source [psr_group [dict get $count tap]] [psr_group [dict get $count fill]]]]

  # --------------------------------------------------------------------------
  # Verdict
  # --------------------------------------------------------------------------

  puts "check_cells: database $::env(PSR_CHECK_ODB)"
  set failed 0
  foreach result $results {
    lassign $result name ok detail
    puts [format "check_cells: %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} { incr failed }
  }
  if {$failed} {
    puts "check_cells: FAIL  $failed of [llength $results] checks"
    exit 1
  }
  puts "check_cells: PASS"

} message]} {
  psr_fail "error: $message"
}
