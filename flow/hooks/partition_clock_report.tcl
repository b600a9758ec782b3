# Insertion delay and skew of clk at one corner, from the pin to every register and memory clock pin, with
# the SDC's derates: early latency for the minimum, late latency for the maximum.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_STAGE).odb $::env(CLOCK_REPORT_STAGE).sdc
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_STAGE).spef]} {
    read_spef $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_STAGE).spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set groups {free {} gated {} memory {}}
foreach pin [sta::all_registers -clock_pins] {
    set group free
    set load $pin
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_property [$driver instance] ref_name]
        if {[string match *lgcp* $cell]} {
            set group gated
            break
        }
        set load [get_pins -quiet [get_full_name [$driver instance]]/A]
        if {![llength $load]} break
    }
    if {[string match RM_* [get_property [$pin instance] ref_name]]} { set group memory }
    set vertex [lindex [$pin vertices] 0]
    set early [dict values [::clock_arrival::edges $vertex rise min]]
    set late [dict values [::clock_arrival::edges $vertex rise max]]
    if {![llength $early] || ![llength $late]} continue
    dict lappend groups $group [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [get_full_name $pin]]
}

set all {}
puts "clock report: [get_name [lindex [all_clocks] 0]] at $::env(CORNERS), stage $::env(CLOCK_REPORT_STAGE)"
dict for {group pins} $groups {
    if {![llength $pins]} continue
    set early [lsort -real -index 0 $pins]
    set late [lsort -real -index 1 $pins]
    set mean 0.0
    foreach item $pins { set mean [expr {$mean + ([lindex $item 0] + [lindex $item 1]) / 2}] }
    puts [format "clock report: %-7s %5d pins  min %.3f ns (%s)  max %.3f ns (%s)  mean %.3f ns" $group [llength $pins] \
        [expr {[lindex $early 0 0] * 1e9}] [lindex $early 0 2] [expr {[lindex $late end 1] * 1e9}] [lindex $late end 2] \
        [expr {$mean / [llength $pins] * 1e9}]]
    lappend all {*}$pins
}
set early [lindex [lsort -real -index 0 $all] 0 0]
set late [lindex [lsort -real -index 1 $all] end 1]
set middles {}
foreach item $all { lappend middles [expr {([lindex $item 0] + [lindex $item 1]) / 2}] }
puts [format "clock report: all     %5d pins  insertion %.3f to %.3f ns, skew %.3f ns (late max less early min), %.3f ns between mean arrivals" \
    [llength $all] [expr {$early * 1e9}] [expr {$late * 1e9}] [expr {($late - $early) * 1e9}] \
    [expr {([tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]) * 1e9}]]
report_clock_skew -setup
report_clock_skew -hold
puts [format "clock report: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
