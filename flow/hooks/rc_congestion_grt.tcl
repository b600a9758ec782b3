# Repair after global route on the estimate scaled by track usage. The flow's own repair and antenna repair in
# this stage are skipped (SKIP_INCREMENTAL_REPAIR, SKIP_ANTENNA_REPAIR) and this hook runs both after the
# route instead. Antenna jumpers put in before a repair stop it with EST-0104.
source $::env(FLOW_SCRIPTS)/hooks/rc_congestion.tcl
set scales $::env(CONGESTION_CAPACITANCE_SCALE)
set work $::env(RESULTS_DIR)/congestion
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }

# REPAIR
# A repaired net falls back to the plain estimate when the resizer updates it, so each round first scales
# the whole design again
::congestion_parasitics $work $scales
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

foreach round {1 2} {
    ::congestion_parasitics $work $scales
    puts [format "congestion repair %d: setup WNS before %.3f ns" $round [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    repair_timing_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing_$round.rpt
}

# ANTENNAS
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# STAGE SLACK
::congestion_parasitics $work $scales
puts [format "stage slack: grt setup %.3f ns, hold %.3f ns (estimate scaled by track usage)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# STAGE HOOK
# The level's own hook after global route, which this one takes the place of
if {[env_var_exists_and_non_empty CONGESTION_POST_TCL]} { source $::env(CONGESTION_POST_TCL) }

# CLOCK TRUNK GUIDES
# A Metal4 to Metal5 via guide at the foot of each riser of the partition's trunk. Without it the estimate
# read from these guides leaves the riser apart from the Metal5 run, and the clock root's net loses its wire
# (run P9: 0.016 pF at the root buffer against 0.158 pF extracted).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
foreach name {clock_root_net clock_trunk_1_0_net} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set row ""
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] eq "Metal5" && [[$guide getBox] dx] > $gcell} { set row [[$guide getBox] yMin] }
    }
    if {$row eq ""} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getName] eq "Metal4" && [$box dy] > $gcell} {
            odb::dbGuide_create $net [$tech findLayer Metal4] [$tech findLayer Metal5] \
                [odb::new_Rect [$box xMin] $row [expr {[$box xMin] + $gcell}] [expr {$row + $gcell}]] 0
        }
    }
}
