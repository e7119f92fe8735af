# ============================================================================
# views_sdc.tcl - one mode's constraints as read on the final layout
# ============================================================================

set views $::env(PSR_VIEWS_DIR)
set mode  $::env(PSR_VIEWS_MODE)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PSR_VIEWS_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/psr.spef
}

# The constraints are read as sign-off reads them, so port delays count from
# the tree's mean arrival and functional mode holds scan_en low
unset -nocomplain ::env(PSR_SCAN_EN_FREE)
set ::clock_tree_built 1

read_sdc $::env(PSR_ROOT)/constraints/psr_$mode.sdc
write_sdc -no_timestamp $views/psr_$mode.sdc
