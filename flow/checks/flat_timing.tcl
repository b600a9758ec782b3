source [file join [file dirname [info script]] flat_design.tcl]

# TIMING
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/setup_$corner.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/hold_$corner.txt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set failures 0
if {$::env(FLAT_CLOCKS) eq "ideal"} {
    puts "note  clocks are ideal, because a level has no clock tree yet"
}
foreach {figure value} [list setup_wns $setup setup_tns $tns hold_wns $hold hold_tns $hold_tns] {
    puts [format "FIGURE flat_%s_%s_ns %.3f" $figure $corner $value]
}
foreach {label value} [list "setup slack" $setup "hold slack" $hold] {
    if {$value < 0} {
        puts [format "FAIL  flat %s at %s is %.3f ns" $label $corner $value]
        incr failures
    } else {
        puts [format "pass  flat %s at %s is %.3f ns" $label $corner $value]
    }
}
if {$unread} {
    puts "FAIL  $unread lines of the SPEF files could not be placed ($reports/spef_$corner.log)"
    incr failures
}
if {[llength $missing]} {
    puts "FAIL  [llength $missing] drivers have no parasitics, such as [lindex $missing 0] ($reports/annotation_$corner.txt)"
    incr failures
}
puts "flat timing at $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
