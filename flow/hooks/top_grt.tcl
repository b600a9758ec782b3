set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)

# CLOCK TRUNK LAYERS
# Clock nets without flip-flop pins, the trunk and the upper levels of the trees, take Metal5 and TopMetal1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal5-TopMetal1

# BLOCK ANTENNAS
# Diodes beside the inputs of the partitions and the master memory and beside the gates that they drive
# (hooks/block_antennas.tcl)
source $::env(FLOW_SCRIPTS)/hooks/block_antennas.tcl
set block [ord::get_db_block]
::block_antennas
detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)
check_placement

# CLOCK BALANCE ON GLOBAL ROUTES
# The tree step balanced on placement estimates, which put every clock wire on one middle layer, while the
# trunk runs on Metal5 and TopMetal1 and is faster. A first global route gives every wire its layer, and
# the padding in front of each group's root is trimmed or extended towards the same target, twice.
source $::env(FLOW_SCRIPTS)/hooks/top_clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set dbu [$block getDbUnitsPerMicron]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set arrivals [::top_clock_arrivals]
set steps {}
for {set round 0} {$round < 2} {incr round} {
    set pins [dict values [dict get $arrivals partitions]]
    set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [tcl::mathop::+ {*}[dict get $arrivals inside]] / 2.0}]
    set changes {}
    global_route -start_incremental
    foreach root [$block getInsts] {
        set name [$root getName]
        if {![string match clock_group_* $name] || [string match *_padding* $name]} continue
        set sinks [::top_group_sinks $root]
        set mean [::top_group_mean $arrivals $sinks]
        set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 0.1}]
        set count [expr {round(($target - $mean) / $step)}]
        set padding {}
        foreach inst [$block getInsts] {
            if {[string match ${name}_padding* [$inst getName]]} { lappend padding [$inst getName] }
        }
        if {$count < 0 && [llength $padding]} {
            set count [expr {max($count, -[llength $padding])}]
            remove_buffers {*}[lrange $padding 0 [expr {-$count - 1}]]
        }
        lassign [$root getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/A] \
                -buffer_name ${name}_padding -net_name ${name}_delayed \
                -location [list [expr {$x / double($dbu) - 4.0 * ($index + 1)}] [expr {$y / double($dbu) + 3.78}]]
        }
        dict set changes $name [list $count $mean]
        puts [format "clock: %-24s round %d, mean %.3f ns, target %.3f ns, padding %+d" $name $round $mean $target $count]
    }
    detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)
    global_route -end_incremental
    estimate_parasitics -global_routing
    set arrivals [::top_clock_arrivals]
    dict for {name change} $changes {
        lassign $change count mean
        if {$count == 0} continue
        set moved [expr {[::top_group_mean $arrivals [::top_group_sinks [$block findInst $name]]] - $mean}]
        if {$moved / $count > 0.03} { dict set steps $name [expr {$moved / $count}] }
    }
}
::top_clock_report $arrivals grt

# LEGALIZING REPAIRS
# Repair at this stage can put a buffer midway between a partition pin and its load, over a partition, and
# the stock script legalizes with the default reach of 240 um. Its detailed_placement takes the flow's own
# limit instead.
if {[info commands ::detailed_placement_stock] eq ""} {
    rename ::detailed_placement ::detailed_placement_stock
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} { lappend args -max_displacement $::env(LEGALIZE_DISPLACEMENT) }
        ::detailed_placement_stock {*}$args
    }
}
