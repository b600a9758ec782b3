source [file join [file dirname [info script]] flat_design.tcl]

set latency_limit 4.6
set skew_limit 0.6
if {$::env(FLAT_CLOCKS) ne "propagated"} {
    puts "FAIL  the clock tree is not built at both levels, so there is no insertion delay to measure"
    exit 1
}

# SINKS OF clk
# Every flip-flop and memory clock pin that clk reaches, the reg_clk domain aside
set clock [get_clocks clk]
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {$clock in [get_property $pin clocks]} {
        lappend sinks $pin
    }
}
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set memory_pins [lmap pin [get_pins -of_objects $memories -filter "is_clock == 1"] {
    if {$clock in [get_property $pin clocks]} { set pin } else { continue }
}]
foreach pin $memory_pins {
    if {$pin ni $sinks} {
        puts "FAIL  memory clock pin [get_full_name $pin] is no register clock pin to the timer"
        exit 1
    }
}
if {[llength $memories] != 9 || [llength $memory_pins] < 9} {
    puts "FAIL  nine memories with clocked pins ([llength $memories] memories, [llength $memory_pins] clock pins)"
    exit 1
}

# ARRIVALS
# Late arrivals carry the SDC's late derate, early ones its early derate
set late {}
set early {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {![string is double -strict $slow] || ![string is double -strict $fast] || $slow > 1e6 || $fast < -1e6} {
        puts "FAIL  $name has no clock arrival ($slow, $fast)"
        exit 1
    }
    lappend late [list $slow $name]
    lappend early [list $fast $name]
}
set late [lsort -real -index 0 $late]
set early [lsort -real -index 0 $early]
lassign [lindex $late end] latest latest_pin
lassign [lindex $late 0] least least_pin
lassign [lindex $early 0] earliest earliest_pin
set skew [expr {$latest - $least}]
set spread [expr {$latest - $earliest}]

set output [open $reports/clock_arrivals_$corner.txt w]
foreach entry $late {
    puts $output [format "%.4f %s" {*}$entry]
}
close $output

# BY LEVEL
foreach group [concat $partitions top] {
    set times [lmap entry $late {
        set name [lindex $entry 1]
        set inside [expr {$group eq "top" ? [lsearch -glob $partitions [lindex [split $name /] 0]] < 0 \
                                          : [string match $group/* $name]}]
        if {$inside} { lindex $entry 0 } else { continue }
    }]
    if {![llength $times]} {
        puts "FAIL  no clk sink in $group"
        exit 1
    }
    puts [format "note  %s: %d sinks, late arrival %.3f to %.3f ns" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

puts "FIGURE clock_sinks [llength $sinks]"
puts [format "FIGURE clock_latency_max_ns %.3f" $latest]
puts [format "FIGURE clock_latency_min_ns %.3f" $least]
puts [format "FIGURE clock_skew_ns %.3f" $skew]
puts [format "FIGURE clock_skew_early_late_ns %.3f" $spread]
set failures 0
if {$latest > $latency_limit} {
    puts [format "FAIL  insertion delay %.3f ns at %s, at most %.1f" $latest $latest_pin $latency_limit]
    incr failures
} else {
    puts [format "pass  insertion delay %.3f ns at most, limit %.1f" $latest $latency_limit]
}
if {$skew > $skew_limit} {
    puts [format "FAIL  skew %.3f ns between %s and %s, at most %.1f" $skew $latest_pin $least_pin $skew_limit]
    incr failures
} else {
    puts [format "pass  skew %.3f ns, limit %.1f" $skew $skew_limit]
}
if {$unread} {
    puts "FAIL  $unread lines of the SPEF files could not be placed ($reports/spef_$corner.log)"
    incr failures
}
if {[llength $missing]} {
    puts "FAIL  [llength $missing] drivers have no parasitics, such as [lindex $missing 0]"
    incr failures
}
puts "clock insertion at $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
