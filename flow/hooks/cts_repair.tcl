# Port budgets follow the built tree, so the constraints are read again after the branches are balanced and
# before repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/hooks/clock_fanout.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/hooks/clock_leaf_reach.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/hooks/partition_clock_balance.tcl

read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose

# STAGE SLACK
# The flow's own report of this stage comes before the hook, so the margins check reads this line
estimate_parasitics -placement
puts [format "stage slack: cts setup %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
