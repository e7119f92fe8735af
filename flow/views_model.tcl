# ============================================================================
# views_model.tcl - Liberty timing model of the block at one corner
# ============================================================================

set views  $::env(PSR_VIEWS_DIR)
set corner $::env(PSR_VIEWS_CORNER)
set output $::env(PSR_VIEWS_LIB)

# Only this corner's libraries are loaded. With both corners in one session
# the fast model takes the slow clock-to-output, which hides hold at the top.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PSR_VIEWS_ODB)
read_spef $views/psr.spef

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------

unset -nocomplain ::env(PSR_SCAN_EN_FREE)

# The model would count the input driving cell into every arc
set ::psr_no_driving_cell 1

# Port delays are taken against the clock alone. The model sets its own
# input delays on every port, and OpenSTA can crash once an input delay
# with a reference pin has been removed.
set ::clock_tree_built 0

read_sdc $::env(PSR_ROOT)/constraints/psr_func.sdc
set_propagated_clock [all_clocks]

# The constraints behind the model are kept with its log, and must set no
# driving cell
set name [file rootname [file tail $output]]
write_sdc -no_timestamp $::env(LOG_DIR)/$name.sdc
set channel [open $::env(LOG_DIR)/$name.sdc]
set constraints [read $channel]
close $channel
if {[string match "*set_driving_cell*" $constraints]} {
  error "views: the constraints for $name still set a driving cell"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name $name -cell_name psr $output
