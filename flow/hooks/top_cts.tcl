source $::env(FLOW_SCRIPTS)/hooks/top_clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The trunk and the upper levels of the trees are routed on Metal5 and TopMetal1 (set_routing_layers
# -clock), so clock wires are estimated on Metal5 rather than on the platform's middle layer
set_wire_rc -clock -layer Metal5
estimate_parasitics -placement

# FANOUT
# The builder can give a compact gated net one root for all its leaf clusters, 16 behind two of the
# monitors' and the engine's gates (run T20), so such a buffer is cloned before the gates move
source $::env(FLOW_SCRIPTS)/hooks/clock_fanout.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/hooks/clock_leaf_reach.tcl
estimate_parasitics -placement

# REGISTER PORT CLOCK
# The reg_clk tree spans the die's height. On sg13g2_buf_8 it gave 144 ps of slew at typical against the limit
# of 150 ps (run T19), so its buffers take sg13g2_buf_16, as the builder's own choice had them (66 ps, T18).
set db_master [[ord::get_db] findMaster sg13g2_buf_16]
set nets [list [[[[ord::get_db_block] findInst clock_register_root] findITerm X] getNet]]
set upsized 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [[$iterm getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend nets [$output getNet]
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_buf_16"} {
            [$iterm getInst] swapMaster $db_master
            incr upsized
        }
    }
}
puts "clock: $upsized buffers of the reg_clk tree upsized to sg13g2_buf_16"
estimate_parasitics -placement

# GATED BRANCHES
set ::gate_balance_pass tree
source $::env(FLOW_SCRIPTS)/hooks/top_gate_balance.tcl

# BALANCE THE TOP WITH THE PARTITIONS
# Each group of the top's own sinks must be reached when the partitions' flip-flops are, at the partition
# pins' mean arrival plus the partitions' mean insertion. Buffers go in front of the group's root, first
# one to measure a buffer's delay and then as many as the remainder needs, until the group's mean arrival
# is within half a buffer's delay of the target.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set arrivals [::top_clock_arrivals]
set pins [dict values [dict get $arrivals partitions]]
set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [tcl::mathop::+ {*}[dict get $arrivals inside]] / 2.0}]
set names {}
foreach inst [$block getInsts] {
    if {[string match clock_group_u_* [$inst getName]]} { lappend names [$inst getName] }
}
set names [concat clock_group_band clock_group_memory [lsort $names]]
foreach name $names {
    set root [$block findInst $name]
    set sinks [::top_group_sinks $root]
    lassign [$root getLocation] x y
    set padding 0
    set step 0.0
    for {set round 0} {$round < 6} {incr round} {
        set mean [::top_group_mean $arrivals $sinks]
        if {$target - $mean < max($step / 2.0, 0.02)} break
        set count [expr {$step > 0 ? max(1, round(($target - $mean) / $step)) : 1}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/A] \
                -buffer_name ${name}_padding -net_name ${name}_delayed \
                -location [list [expr {$x / double($dbu) - 4.0 * ($padding + 1)}] [expr {$y / double($dbu)}]]
            incr padding
        }
        estimate_parasitics -placement
        set arrivals [::top_clock_arrivals]
        set step [expr {([::top_group_mean $arrivals $sinks] - $mean) / $count}]
    }
    puts [format "clock: %-24s %4d sinks, %2d padding buffers, mean %.3f ns, target %.3f ns" \
        $name [llength $sinks] $padding [::top_group_mean $arrivals $sinks] $target]
}
set ::gate_balance_pass padding
source $::env(FLOW_SCRIPTS)/hooks/top_gate_balance.tcl
detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)
estimate_parasitics -placement
::top_clock_report [::top_clock_arrivals] cts

# REPAIR
# Port budgets follow the built tree, so the constraints are read again before repair
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_MARGIN)
repair_timing_helper
detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)
check_placement -verbose
estimate_parasitics -placement
::top_clock_report [::top_clock_arrivals] cts_repaired

# STAGE SLACK
# The flow's own report of this stage comes before the hook, so the margins check reads this line
puts [format "stage slack: cts setup %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
