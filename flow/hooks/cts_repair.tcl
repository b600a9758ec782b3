# Port budgets follow the built tree, so the constraints are read again after the branches are balanced and
# before repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/hooks/partition_clock_balance.tcl

read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
