# The tree builder does not balance one leaf net against another, so a small gated branch arrives earlier
# than the delay line's. Each branch whose registers arrive early at the slow corner gets buffers in front
# of its gate or leaf driver, one a round, until it is within a buffer's delay of the latest branch. The
# memories' clock pins are brought to the same time less CLOCK_MEMORY_LEAD, which the read path keeps.
source /opt/signoff/sdc.tcl
set pad_cell sg13g2_buf_2
set memory_lead [expr {$::env(CLOCK_MEMORY_LEAD) * 1e-9}]

proc ::branch_root {pin} {
    set load $pin
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        if {![llength $driver]} { return "" }
        set inst [$driver instance]
        set name [get_full_name $inst]
        if {[string match *lgcp* [get_property $inst ref_name]] || [string match clock_leaf_* $name]
            || [string match clock_memory_* $name]} {
            return $inst
        }
        set load [get_pins -quiet $name/A]
        if {![llength $load]} { return "" }
    }
    return ""
}

proc ::branch_means {corner} {
    sta::worst_slack_cmd max
    set sums {}
    foreach pin [sta::all_registers -clock_pins] {
        set root [::branch_root $pin]
        if {$root eq ""} continue
        set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
        if {![dict exists $late [list clk $corner rise]]} continue
        dict lappend sums [get_full_name $root] [dict get $late [list clk $corner rise]]
    }
    set means {}
    dict for {root values} $sums { dict set means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
    return $means
}

# The target stays at the latest branch's first arrival, and a branch is padded only while it is short by more
# than one buffer's delay, so that no padded branch overtakes the target
set corner slow
set step 0.12e-9
set means [::branch_means $corner]
set target 0.0
dict for {root mean} $means {
    if {![string match clock_memory_* $root]} { set target [expr {max($target, $mean)}] }
}
for {set round 0} {$round < 6} {incr round} {
    if {$round} { set means [::branch_means $corner] }
    set padded 0
    dict for {root mean} $means {
        set wanted [expr {[string match clock_memory_* $root] ? $target - $memory_lead : $target}]
        if {$wanted - $mean < $step} continue
        set input [get_pins $root/[expr {[string match *lgcp* [get_property [get_cells $root] ref_name]] ? "CLK" : "A"}]]
        set net [get_nets -of_objects $input]
        set db_inst [sta::sta_to_db_inst [get_cells $root]]
        lassign [$db_inst getLocation] x y
        set name "clock_pad_${round}_$padded"
        insert_buffer -buffer_cell $pad_cell -net [get_full_name $net] -load_pins [list $input] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
        incr padded
    }
    puts [format "clock balance: round %d, target %.3f ns, %d branches padded" $round [expr {$target * 1e9}] $padded]
    if {!$padded} break
    estimate_parasitics -placement
}
