# ============================================================================
# check_port_skew.tcl - clock insertion delay at port registers
# ============================================================================
#
# One corner per session, so only that corner's Liberty is loaded. Run it
# through 'make check-port-skew' (scripts/checks_timing.mk).

set corner    $::env(PSR_CHECK_CORNER)
set tolerance $::env(PSR_SKEW_TOLERANCE)
set report    [open $::env(PSR_CHECK_REPORT) w]
set failures  0

proc psr_line {text} {
  upvar #0 report report
  puts "port_skew: $text"
  puts $report "port_skew: $text"
}

proc psr_fail {text} {
  upvar #0 failures failures
  incr failures
  psr_line "FAIL $text"
}

# ----------------------------------------------------------------------------
# Design, one corner
# ----------------------------------------------------------------------------

foreach input [list $::env(PSR_CHECK_ODB) $::env(PSR_CHECK_SDC)] {
  if {![file readable $input]} {
    psr_line "RESULT FAIL cannot read $input"
    exit 1
  }
}

set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}

read_db $::env(PSR_CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

# Sign-off reads the SDC without the flow's scan_en exception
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
psr_line "$corner corner, [file tail $::env(PSR_CHECK_ODB)], parasitics $parasitics, tolerance $tolerance ps"

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------

# Midway between the early and the late arrival, since the derates split them
proc psr_insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e20} { return "" }
  return [expr {($early + $late) / 2.0}]
}

sta::worst_slack_cmd max

set clock_of    [dict create]
set insertion   [dict create]
set all_arrival [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set inst  [[[sta::sta_to_db_pin $pin] getInst] getName]
  set names [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
  dict set clock_of $inst $names
  if {[llength $names] != 1} continue
  set arrival [psr_insertion $pin]
  if {$arrival eq ""} continue
  dict set insertion $inst $arrival
  dict lappend all_arrival $names $arrival
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Ports without a functional budget are left out: clocks, the asynchronous
# reset pins (timed from their own latency), the pins held by case analysis
# and the scan ports, which carry data only in shift mode
set left_out {clk clk_csr rst_n rst_csr_n scan_en test_mode scan_in* scan_out*}

set inputs  {}
set outputs {}
set skipped {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $left_out {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    lappend skipped $name
  } elseif {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
psr_line "[llength $inputs] input and [llength $outputs] output ports, [llength $skipped] left out ($left_out)"
if {![llength $inputs] || ![llength $outputs]} {
  psr_fail "no functional ports found"
}

set port_side [dict create]
set others    0
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![dict exists $clock_of [[$iterm getInst] getName]]} {
    incr others
    continue
  }
  dict set port_side [[$iterm getInst] getName] in 1
}

# get_fanin -startpoints_only crashes on these outputs, so the registers
# behind each output are found by walking back through its logic
set block   [ord::get_db_block]
set pending {}
foreach port $outputs {
  lappend pending [[$block findBTerm [get_full_name $port]] getNet]
}
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_of [$inst getName]]} {
      dict set port_side [$inst getName] out 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend pending [$input getNet] }
    }
  }
}
psr_line "[dict size $port_side] port registers, $others other port path ends (ports, clock gates)"
if {![dict size $port_side]} {
  psr_fail "no register found on a port path"
}

# ----------------------------------------------------------------------------
# Insertion delay by register
# ----------------------------------------------------------------------------

set port_arrival [dict create]
set rows {}
foreach inst [lsort [dict keys $port_side]] {
  set side  [join [lsort [dict keys [dict get $port_side $inst]]] +]
  set clock [dict get $clock_of $inst]
  if {[llength $clock] != 1} {
    psr_fail [format "%-8s %-60s %-4s reached by %d clocks (%s)" $corner [string map {\\ ""} $inst] $side [llength $clock] $clock]
    continue
  }
  if {![dict exists $insertion $inst]} {
    psr_fail [format "%-8s %-60s %-4s no propagated arrival on %s" $corner [string map {\\ ""} $inst] $side $clock]
    continue
  }
  dict lappend port_arrival $clock [dict get $insertion $inst]
  lappend rows [list [string map {\\ ""} $inst] $side $clock [dict get $insertion $inst]]
}

proc psr_mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Port budgets count from the mean over every register of the clock, so
# each port register is held to that mean
set means [dict create]
dict for {clock values} $all_arrival {
  dict set means $clock [psr_mean $values]
}

set worst [dict create]
set over  [dict create]
foreach row $rows {
  lassign $row inst side clock arrival
  set offset  [expr {$arrival - [dict get $means $clock]}]
  set verdict [expr {abs($offset) > $tolerance ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    incr failures
    dict incr over $clock
  }
  if {![dict exists $worst $clock] || abs($offset) > abs([dict get $worst $clock])} {
    dict set worst $clock $offset
  }
  psr_line [format "%-4s %-8s %-7s %-64s %-6s insertion %7.1f ps  offset %+6.1f ps" \
    $verdict $corner $clock $inst $side $arrival $offset]
}

# ----------------------------------------------------------------------------
# Summary by clock
# ----------------------------------------------------------------------------

foreach clock [lsort [dict keys $all_arrival]] {
  if {![dict exists $port_arrival $clock]} {
    psr_fail [format "%-8s %-7s no port registers" $corner $clock]
    continue
  }
  set values [dict get $port_arrival $clock]
  set low    [tcl::mathfunc::min {*}$values]
  set high   [tcl::mathfunc::max {*}$values]
  set count  [expr {[dict exists $over $clock] ? [dict get $over $clock] : 0}]
  psr_line [format "%-8s %-7s %5d port registers  insertion min %6.1f mean %6.1f max %6.1f ps  spread %5.1f ps  clock mean %6.1f ps over %d registers  worst offset %+6.1f ps  %d beyond %s ps" \
    $corner $clock [llength $values] $low [psr_mean $values] $high [expr {$high - $low}] \
    [dict get $means $clock] [llength [dict get $all_arrival $clock]] \
    [dict get $worst $clock] $count $tolerance]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  psr_line "RESULT FAIL $corner: $failures items"
  close $report
  exit 1
}
psr_line "RESULT PASS $corner: every port register within $tolerance ps of its clock's mean"
close $report
