# ============================================================================
# ci_check.tcl - CI gate on constraints, macros and supplies
# ============================================================================
#
# flow.mk runs this once a mode and fails on any warning printed between the
# two SDC markers below, which is how a name that matches nothing shows.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PSR_CI_ODB)
source $::env(LAYER_PARASITICS_FILE)

set block  [ord::get_db_block]
set misses {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Sign-off reads the SDC without the flow's scan_en exception
unset -nocomplain ::env(PSR_SCAN_EN_FREE)
set ::clock_tree_built 0

puts "ci: reading SDC $::env(PSR_CI_SDC)"
read_sdc $::env(PSR_CI_SDC)
puts "ci: SDC read"

# Two kinds of unconstrained endpoint are left out and counted. Until the
# chains are stitched every scan flop has SI and SE open. An ICG whose SE is
# held at 1 passes no clock edge in OpenSTA, so in shift mode its registers
# look unclocked, and so does every endpoint that only they and constants
# feed, although the gate is open and sign-off times them.
proc psr_behind_open_gate {clock_pin} {
  set net [$clock_pin net]
  if {$net eq "NULL"} { return 0 }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
    set gate [$driver instance]
    if {[string match ICG* [get_property $gate ref_name]] &&
        [sta::pin_sim_logic_value [get_pins -of_objects $gate -filter "lib_pin_name == SE"]] eq "1"} {
      return 1
    }
  }
  return 0
}

proc psr_fed_by_open_gates {pin} {
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[$start instance] eq "NULL" || ![psr_behind_open_gate $start]} { return 0 }
  }
  return 1
}

# Every ICG has its test enable on scan_en (synth.tcl checks it), so a
# register whose clock comes from one is behind a gate held open in shift
proc psr_clock_from_gate {net} {
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A chain that ends on a register behind such a gate leaves its scan_out
# port unconstrained too. The port is traced back through buffers in the
# database, because get_fanin from an output port crashes this build.
proc psr_scan_out_behind_open_gate {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 0 }
  set net [$bterm getNet]
  for {set step 0} {$step < 20} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [psr_clock_from_gate [[$inst findITerm CLK] getNet]]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]

set findings {}
set open_scan_pins 0
set gated_pins 0
set section ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
  set item [string trim $line]
  if {$item eq ""} continue
  if {[string match "*unconstrained endpoint*" $section]} {
    set pin [get_pins -quiet $item]
    if {[llength $pin] == 1 && [$pin instance] ne "NULL"} {
      set inst [$pin instance]
      if {[regexp {/(SI|SE)$} $item] && [$pin net] eq "NULL" &&
          [string match SDFH* [get_property $inst ref_name]]} {
        incr open_scan_pins
        continue
      }
      if {[psr_fed_by_open_gates $pin]} {
        incr gated_pins
        continue
      }
    }
    if {[string match scan_out* $item] && [psr_scan_out_behind_open_gate $item]} {
      incr gated_pins
      continue
    }
  }
  lappend findings "$section: $item"
}
puts "ci: left out $open_scan_pins open SI and SE pins and $gated_pins endpoints fed only through gates held open by SE"
foreach finding [lrange $findings 0 19] {
  puts "ci: check_setup $finding"
}
if {[llength $findings]} {
  lappend misses "check_setup in $::env(PSR_CI_MODE) mode has [llength $findings] findings"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid < 1} { set grid 1 }
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  lappend misses "no macro found"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend misses "$name at ([$box xMin], [$box yMin]) DBU is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "$name lies outside the core"
  }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend misses "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin sits on a net of its own kind
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_pins < 10} {
        puts "ci: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend misses "$open_pins supply pins are unconnected"
}

# The grid itself reaches every macro and the supply pins; cells are not
# legalized yet at global placement, so only the grid is traced
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend misses "no $net_name net"
    continue
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend misses "check_power_grid on $net_name: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach miss $misses {
  puts "ci: FAIL $miss"
}
if {[llength $misses]} {
  error "ci: [llength $misses] misses in $::env(PSR_CI_MODE) mode"
}
puts "ci: $::env(PSR_CI_MODE) mode clean, [llength $macros] macros legal, supplies connected"
