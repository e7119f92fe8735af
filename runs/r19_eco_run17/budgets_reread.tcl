# Worst setup path of a 5_1_grt.odb with the SDC that the stage wrote, and
# again with the SDC read at the routed mean. Run through the flow's run
# target with RUN_SCRIPT set to this file.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
puts [format "as written: setup %.2f hold %.2f" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
set ::clock_tree_built 1
source $::env(PSR_SDC_FUNC)
set_propagated_clock [all_clocks]
puts [format "re-read: setup %.2f hold %.2f" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
