# The clk pin feeds a root buffer, which drives a trunk of sg13g2_buf_16 stages to the four partitions'
# clock pins and a branch to the top's own sinks. The trunk runs west to the spine and then up it, and splits
# in halves at the midpoints between the partitions' clock pins, so that every partition pin sits at the end
# of an equal path. The leaves of the top's own sinks are left to clock_tree_synthesis.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_net [[$block findBTerm clk] getNet]

proc ::trunk_buffer {block master name x y} {
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net takes its driver's name and a suffix, since the netlist can't give a net and a cell one name
proc ::trunk_drive {block driver} {
    set net [odb::dbNet_create $block "[$driver getName]_output"]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    return $net
}

# SINKS
# The top's own registers in the south band form one group and the master memory another; registers up
# the spine, such as the monitors' error registers beside each partition, join the group of the nearest
# partition.
set partition_pins {}
set partition_centres {}
set band_top 1e9
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "carrier_equalizer"} continue
    set box [$iterm getBBox]
    lappend partition_pins [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm]
    set outline [$inst getBBox]
    dict set partition_centres [$inst getName] [expr {([$outline yMin] + [$outline yMax]) / 2.0 / $dbu}]
    set band_top [expr {min($band_top, [$outline yMin] / double($dbu))}]
}
if {[llength $partition_pins] != 4} {
    utl::error FLW 910 "clock trunk: expected four partition clock pins on clk, found [llength $partition_pins]"
}
set groups {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "carrier_equalizer"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set group band
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set group memory
    } elseif {$y > $band_top} {
        set distance 1e9
        dict for {name centre} $partition_centres {
            if {abs($y - $centre) < $distance} {
                set distance [expr {abs($y - $centre)}]
                set group $name
            }
        }
    }
    dict lappend groups $group [list $iterm $x $y]
}
set partition_pins [lsort -real -decreasing -index 0 $partition_pins]
set partition_x [expr {[[[lindex $partition_pins 0 1] getBBox] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach iterm [$clock_net getITerms] { $iterm disconnect }

# Each group hangs on one buffer at its centroid; the clock tree step builds its leaves, and the padding that
# balances it with the partitions goes in front of this buffer.
proc ::group_root {block master group sinks driver_net} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set root [::trunk_buffer $block $master clock_group_$group \
        [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    [$root findITerm A] connect $driver_net
    set net [::trunk_drive $block $root]
    foreach sink $sinks { [lindex $sink 0] connect $net }
    puts "clock trunk: group $group has [llength $sinks] sinks"
    return $net
}
set leaf_nets {}

# ROOT
# The root stands under the clk pin. Its net runs on Metal5 to the spine (set_routing_layers -clock).
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu - 6.0}]
set root [::trunk_buffer $block $trunk_master clock_trunk_root $root_x [expr {$core_y + 4.0}]]
[$root findITerm A] connect $clock_net
set root_net [::trunk_drive $block $root]
set trunk_buffers [list $root]

# SOUTH BAND AND MASTER MEMORY
# The memory's clock pin has a root of its own, so that it can be balanced with the band's registers
lappend leaf_nets [::group_root $block $trunk_master band [dict get $groups band] $root_net]
lappend leaf_nets [::group_root $block $trunk_master memory [dict get $groups memory] $root_net]

# SPINE
# Stages stand in the spine's eastern part, about 1 mm apart: a repeater halfway from the root to the
# spine's centre, then the centre, then one buffer midway between each pair of partition pins, and one
# buffer beside each pin.
set trunk_x [expr {$partition_x - 40.0}]
set tap_x [expr {$partition_x - 14.0}]
set pin_y [lmap pin $partition_pins { lindex $pin 0 }]
set centre_y [expr {([lindex $pin_y 1] + [lindex $pin_y 2]) / 2.0}]
set reach [expr {($root_x - $trunk_x) + ($centre_y - $core_y)}]
set repeater_y [expr {$core_y + max(4.0, $reach / 2.0 - ($root_x - $trunk_x))}]
set repeater [::trunk_buffer $block $trunk_master clock_trunk_spine $trunk_x $repeater_y]
[$repeater findITerm A] connect $root_net
set repeater_net [::trunk_drive $block $repeater]
set centre [::trunk_buffer $block $trunk_master clock_trunk_centre $trunk_x $centre_y]
[$centre findITerm A] connect $repeater_net
set centre_net [::trunk_drive $block $centre]
lappend trunk_buffers $repeater $centre

foreach half {north south} first {0 2} {
    set upper [lindex $partition_pins $first]
    set lower [lindex $partition_pins [expr {$first + 1}]]
    set split [::trunk_buffer $block $trunk_master clock_trunk_$half $trunk_x \
        [expr {([lindex $upper 0] + [lindex $lower 0]) / 2.0}]]
    [$split findITerm A] connect $centre_net
    set split_net [::trunk_drive $block $split]
    lappend trunk_buffers $split
    foreach pin [list $upper $lower] {
        lassign $pin y iterm
        set name "clock_trunk_[[$iterm getInst] getName]"
        set tap [::trunk_buffer $block $trunk_master $name $tap_x [expr {$y - 1.9}]]
        [$tap findITerm A] connect $split_net
        set tap_net [::trunk_drive $block $tap]
        $iterm connect $tap_net
        lappend trunk_buffers $tap
        # A group beside a partition hangs on that partition's tap, not on the split, because a branch of
        # the split's net delayed its half's two partitions by 0.06 ns against the other half (run T18)
        set partition [[$iterm getInst] getName]
        if {[dict exists $groups $partition]} {
            lappend leaf_nets [::group_root $block $trunk_master $partition [dict get $groups $partition] $tap_net]
        }
    }
}

# REGISTER PORT CLOCK
# reg_clk gets a root of its own beside its pin, so that its tree starts from a strong driver rather than
# from the port. The port's driver alone gave 178 ps of slew at typical on the far pins of the tree.
set reg_clk_net [[$block findBTerm reg_clk] getNet]
set reg_clk_sinks [$reg_clk_net getITerms]
set pin_box [[$block findBTerm reg_clk] getBBox]
set reg_root [::trunk_buffer $block $trunk_master clock_register_root \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu - 6.0}] [expr {[$pin_box yMin] / double($dbu) - 12.0}]]
foreach iterm $reg_clk_sinks { $iterm disconnect }
[$reg_root findITerm A] connect $reg_clk_net
set reg_root_net [::trunk_drive $block $reg_root]
foreach iterm $reg_clk_sinks { $iterm connect $reg_root_net }
lappend trunk_buffers $reg_root
puts "clock trunk: reg_clk root drives [llength $reg_clk_sinks] sinks"

# PORT BUFFERS
# Scan stitching, after the ports were buffered, joined scan_in[16] straight to its chain's first flip-flop.
# Every input port other than the clocks that still meets a gate directly gets a buffer beside its pin.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk reg_clk}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![string match sg13g2_buf_* [$master getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name "[string map {[ _ ] {}} [$bterm getName]]_buffer" \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 10.0}]]
    puts "clock trunk: buffer for input [$bterm getName]"
}

# LEGALIZE AND FIX
global_connect
detailed_placement -max_displacement $::env(LEGALIZE_DISPLACEMENT)
foreach inst $trunk_buffers {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "clock trunk: %-28s at %8.2f %8.2f" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# LEAVES
# Only the groups' nets, the clock gates' nets and reg_clk get a tree; the trunk is not buffered again. A
# gate's net is listed too, since the tree builder leaves an unlisted net behind a gate unbuffered. The flags
# repeat the flow's settings, since CTS_ARGS replaces them.
lappend leaf_nets $reg_root_net
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} { lappend leaf_nets [$gated getNet] }
}
set ::env(CTS_ARGS) [list -clk_nets [join [lmap net $leaf_nets { $net getName }] " "] \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -apply_ndr none \
    {*}$::env(CLOCK_LEAF_ARGS)]
puts "clock trunk: CTS_ARGS $::env(CTS_ARGS)"

# LEGALIZATION REACH
# The flow's tree step legalizes the tree's buffers with the placer's default reach of 240 um, and a branch
# point between sinks on both sides of a partition lies farther than that from a free row (DPL-0036, run T8).
# Its detailed_placement takes the flow's own limit, as at global route.
if {[info commands ::detailed_placement_stock] eq ""} {
    rename ::detailed_placement ::detailed_placement_stock
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} { lappend args -max_displacement $::env(LEGALIZE_DISPLACEMENT) }
        ::detailed_placement_stock {*}$args
    }
}
