# The clock enters at the west edge's middle. A root buffer at the pin drives a Metal5 trunk along the row
# in the middle of the standard-cell area, and tap buffers on that row drive the clock gates and the leaf
# drivers of the free registers directly. The tree builder then builds only the leaves, below each gate
# and leaf driver, so a gated register and a free one pass through the same number of stages.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout 8
set leaf_size 32

# SINKS ON THE CLOCK NET
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set gates {}
set free_sinks {}
set memory_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend memory_pins $iterm
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
        lappend gates $iterm
    } else {
        lappend free_sinks $iterm
    }
}
puts "clock trunk: [llength $gates] clock gates, [llength $free_sinks] free registers, [llength $memory_pins] memory clock pins"

# TRUNK ROW
# The row in the middle of the cells' area, south of the lane memories' halos
set core [$block getCoreArea]
set cells_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cells_top [expr {min($cells_top, [[$inst getBBox] yMin] - $::env(MACRO_HALO) * $dbu)}]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {[$core yMin] + (($cells_top - [$core yMin]) / 2 / $row_height) * $row_height}]
puts "clock trunk: row at y [expr {$trunk_y / double($dbu)}] um"

proc ::trunk_center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc ::trunk_buffer {block master name x y input_net} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $inst
}

# Groups of at most $size, in order of x, split evenly
proc ::trunk_groups {items size} {
    set count [expr {([llength $items] + $size - 1) / $size}]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $items] / $count}]
        set last [expr {($index + 1) * [llength $items] / $count - 1}]
        lappend groups [lrange $items $first $last]
    }
    return $groups
}

proc ::trunk_by_x {iterms} {
    set keyed {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend keyed [list $x $iterm]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] { lappend sorted [lindex $item 1] }
    return $sorted
}

# CLOCK GATES TO THEIR REGISTERS
# Each gate moves to the middle of the registers that it clocks, where its tree starts
foreach iterm $gates {
    set gate [$iterm getInst]
    set loads {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
    }
    lassign [::trunk_center $loads] x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
}

# LEAF DRIVERS
# The free registers, in columns of about $leaf_size, each get a leaf driver on the trunk row. Each memory's
# two clock pins get a driver of their own, so that no tree stage lies between the tap and the pins.
set leaf_master [$db findMaster sg13g2_buf_8]
set leaf_nets {}
set tap_loads $gates
set index 0
foreach group [::trunk_groups [::trunk_by_x $free_sinks] $leaf_size] {
    lassign [::trunk_center $group] x y
    set driver [::trunk_buffer $block $leaf_master "clock_leaf_$index" $x $trunk_y $clock_net]
    set net [[$driver findITerm X] getNet]
    foreach iterm $group { $iterm disconnect; $iterm connect $net }
    lappend leaf_nets [$net getName]
    lappend tap_loads [$driver findITerm A]
    incr index
}
set memories {}
foreach iterm $memory_pins { dict lappend memories [$iterm getInst] $iterm }
dict for {memory pins} $memories {
    lassign [::trunk_center $pins] x y
    set driver [::trunk_buffer $block $leaf_master "clock_memory_$index" $x $trunk_y $clock_net]
    set net [[$driver findITerm X] getNet]
    foreach iterm $pins { $iterm disconnect; $iterm connect $net }
    lappend tap_loads [$driver findITerm A]
    incr index
}

# TAPS
# Taps on the trunk row, each serving up to eight gates and leaf drivers next to it
set tap_master [$db findMaster sg13g2_buf_16]
set level_loads [::trunk_by_x $tap_loads]
set level 0
while {1} {
    set groups [::trunk_groups $level_loads $fanout]
    set next_loads {}
    set index 0
    foreach group $groups {
        lassign [::trunk_center $group] x y
        set tap [::trunk_buffer $block $tap_master "clock_trunk_${level}_$index" $x $trunk_y $clock_net]
        set net [[$tap findITerm X] getNet]
        foreach iterm $group { $iterm disconnect; $iterm connect $net }
        lappend next_loads [$tap findITerm A]
        incr index
    }
    puts "clock trunk: level $level has [llength $groups] buffers"
    set level_loads $next_loads
    incr level
    if {[llength $groups] == 1} break
}

# ROOT
# The root buffer stands at the pin and drives the top of the trunk
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set root_x [expr {[$core xMin] + [$tap_master getWidth]}]
set root_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
set root [::trunk_buffer $block $tap_master clock_root $root_x $root_y $clock_net]
set trunk_top [[lindex $level_loads 0] getInst]
[$trunk_top findITerm A] disconnect
[$trunk_top findITerm A] connect [[$root findITerm X] getNet]

# TRUNK WIRES
# The trunk keeps the default width and spacing, and the detailed router keeps it to Metal5 by its guides.
# An incremental detailed route after a repair broke the wires of nets with a non-default rule (run P8).
set trunk_nets {}
foreach net [$block getNets] {
    if {[string match clock_root* [$net getName]] || [string match clock_trunk_* [$net getName]]} {
        lappend trunk_nets [$net getName]
    }
}

# LEAVES
# The tree builder buffers only the listed nets: the free registers' columns and every gate's branch. It
# takes the names as one string, split at spaces, with their escaped brackets as they stand.
set gated_nets {}
foreach iterm $gates { lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet] }
foreach net $gated_nets { lappend leaf_nets [$net getName] }
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $fanout -sink_clustering_max_diameter 60 \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -apply_ndr none \
    {*}$::env(CLOCK_LEAF_ARGS) -clk_nets [join $leaf_nets " "]]
puts "clock trunk: [llength $trunk_nets] trunk nets, [llength $leaf_nets] leaf nets for the tree builder"
