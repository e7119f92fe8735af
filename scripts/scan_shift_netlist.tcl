# ============================================================================
# scan_shift_netlist.tcl - netlist for the scan shift simulation
# ============================================================================

read_db $::env(PSR_SCAN_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Broken chain
# ----------------------------------------------------------------------------

# PSR_SCAN_BREAK holds a chain and a position. That flop's SI is moved to
# the shift net at the same position of the next chain, so the simulation
# can be seen to fail.
if {[info exists ::env(PSR_SCAN_BREAK)] && $::env(PSR_SCAN_BREAK) ne ""} {
  lassign $::env(PSR_SCAN_BREAK) chain position
  set other [expr {($chain + 1) % 16}]
  set names [dict create]
  set chain_file [open $::env(PSR_SCAN_CHAINS)]
  while {[gets $chain_file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 3 && [string is integer [lindex $fields 1]]} {
      dict set names [lrange $fields 0 1] [lindex $fields 2]
    }
  }
  close $chain_file

  foreach key [list [list $chain $position] [list $other $position]] {
    if {![dict exists $names $key]} {
      error "scan_shift_netlist: no flop at chain [lindex $key 0] position [lindex $key 1]"
    }
  }
  set victim [$block findInst [dict get $names [list $chain $position]]]
  set donor  [$block findInst [dict get $names [list $other $position]]]
  if {$victim eq "NULL" || $donor eq "NULL"} {
    error "scan_shift_netlist: chain file names a flop that is not in the database"
  }
  set net [[$donor findITerm SI] getNet]
  [$victim findITerm SI] disconnect
  [$victim findITerm SI] connect $net
  puts "scan_shift_netlist: SI of [$victim getName] moved to net [$net getName]"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no model and no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(PSR_SCAN_NETLIST)
puts "scan_shift_netlist: wrote $::env(PSR_SCAN_NETLIST)"
