# Repair after global route on the estimate scaled by track usage (rc_congestion.tcl). The stock repair and
# antenna repair of this stage are skipped (SKIP_INCREMENTAL_REPAIR, SKIP_ANTENNA_REPAIR) and run here instead.
# Antenna jumpers put in before a repair stop it with EST-0104.
source $::env(FLOW_SCRIPTS)/hooks/rc_congestion.tcl
set scales $::env(CONGESTION_CAPACITANCE_SCALE)
set work $::env(RESULTS_DIR)/congestion
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }

proc ::congestion_slack {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc ::congestion_reroute {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report.rpt
}

# DESIGN REPAIR
# Load and slew limits hold on the layer values' estimate and on the scaled one, since either can read a net
# low. On the scaled one alone a lane memory's read data pin came out at 0.07 pF extracted against its 0.06 pF
# limit (R6), where the layer values with CAP_MARGIN had kept it in (P10).
estimate_parasitics -global_routing
repair_design_helper
::congestion_reroute congestion_post_repair_design_layer
::congestion_parasitics $work $scales
repair_design_helper
::congestion_reroute congestion_post_repair_design

# TIMING REPAIR
# The resizer estimates each net that it changes from the layer RC alone. Every round therefore starts from
# the whole design scaled again, and the rounds end once one finds nothing to repair or gains under 5 ps.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set last {}
for {set round 1} {$round <= $::env(CONGESTION_REPAIR_ROUNDS)} {incr round} {
    ::congestion_parasitics $work $scales
    lassign [::congestion_slack] setup hold
    puts [format "congestion repair %d: setup WNS %.3f ns, hold WNS %.3f ns before" $round $setup $hold]
    if {$setup >= $setup_margin - 0.001 && $hold >= $hold_margin - 0.001} {
        puts "congestion repair $round: nothing to repair"
        break
    }
    if {[llength $last] && $setup - [lindex $last 0] < 0.005 && $hold - [lindex $last 1] < 0.005} {
        puts "congestion repair $round: the last round gained under 5 ps"
        break
    }
    if {$round == $::env(CONGESTION_REPAIR_ROUNDS)} {
        puts "congestion repair $round: round limit reached"
        break
    }
    set last [list $setup $hold]
    repair_timing_helper
    ::congestion_reroute congestion_post_repair_timing_$round
}

# BLOCK ANTENNAS
# A repair buffer between a block and its loads is a new gate that a block drives, and gets its diode here
# (hooks/block_antennas.tcl)
source $::env(FLOW_SCRIPTS)/hooks/block_antennas.tcl
global_route -start_incremental
::block_antennas
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_block_antennas.rpt

# ANTENNAS
# With ANTENNA_RATIO_MARGIN in hand (see the repair stage, hooks/eco.tcl)
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# STAGE HOOK
# The level's own hook after global route, which this one takes the place of
if {[env_var_exists_and_non_empty CONGESTION_POST_TCL]} { source $::env(CONGESTION_POST_TCL) }

# STAGE SLACK
# The stock report of this stage ran on the plain estimate before the repair, so it is written again
::congestion_parasitics $work $scales
lassign [::congestion_slack] setup hold
puts [format "stage slack: grt setup %.3f ns, hold %.3f ns (estimate scaled by track usage)" $setup $hold]
report_metrics 5 "global route"
