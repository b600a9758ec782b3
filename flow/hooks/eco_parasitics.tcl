# OpenRCX on a routed database with the flow's rules, then one copy a corner whose capacitance unit carries the
# corner's scale. Extraction changes the wires in memory, so it runs in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DATABASE).odb $::env(ECO_DATABASE).sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/via_resistance.tcl
::kit_via_resistance $::env(TECH_LEF)
set nominal $::env(RESULTS_DIR)/$::env(ECO_DATABASE).spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
foreach {corner scale} $::env(ECO_CAPACITANCE_SCALE) {
    set handle [open $::env(RESULTS_DIR)/$::env(ECO_DATABASE)_$corner.spef w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $handle
}

# TIMING AND LIMITS
foreach {corner scale} $::env(ECO_CAPACITANCE_SCALE) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_DATABASE)_$corner.spef
}
puts [format "eco %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns" $::env(ECO_DATABASE) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
