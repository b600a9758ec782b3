source $::env(FLOW_SCRIPTS)/hooks/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/hooks/tie_plan.tcl
