# ============================================================================
# views_layout.tcl - abstract, netlists and parasitics of the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set views $::env(PSR_VIEWS_DIR)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PSR_VIEWS_ODB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

set routed   0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
if {[llength $unrouted] || !$routed} {
  error "views: [llength $unrouted] of [expr {$routed + [llength $unrouted]}] nets have no routing (first: [lrange $unrouted 0 4])"
}
puts "views: $routed signal and clock nets routed"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/psr.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

write_verilog -remove_cells [find_physical_only_masters] $views/psr.v

# Every instance with its supply pins, for LVS and power-aware simulation
write_verilog -include_pwr_gnd $views/psr_pwr.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/psr.spef
