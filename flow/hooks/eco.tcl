# Repair of the routed database against its extracted parasitics. Only new and resized cells move, and only
# the nets that the repair touches are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_input.odb 5_route_input.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# As extracted from the same database in the session before, at each corner's scale
foreach {corner scale} $::env(ECO_CAPACITANCE_SCALE) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_input_$corner.spef
}

# STATE BEFORE
# Each net's pins and each cell's master and place, so that the nets that the repair touches can be found
proc ::eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return [lsort $pins]
}

proc ::eco_cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets_before [$net getName] [::eco_net_pins $net] }
}
remove_fillers
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [::eco_cell_state $inst] }

# REPAIR
# The global router follows the edits from here, so that the new and changed nets get guides. No move takes
# a buffer out or swaps pins, so every change shows as a new cell, a new master or a new net.
if {[info exists ::env(ECO_CLOCK_LAYERS)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(ECO_CLOCK_LAYERS)
}
global_route -start_incremental

# FANOUT
# In the first round only. Each net over the fanout limit gets one sg13g2_buf_4 for every group of up to eight neighbouring loads,
# placed among them. repair_design leaves a net whose loads are pins of one macro, such as a memory's tied mask pins, over
# the limit, and elsewhere it split such nets with sg13g2_buf_1 cells that a long wire then slowed by 0.9 ns
# (run T9).
set round $::env(ECO_ROUND)
set fanout_limit 8
set fanout_master [[ord::get_db] findMaster sg13g2_buf_4]
set split 0
foreach net [expr {$round == 1 ? [$block getNets] : {}}] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $fanout_limit} continue
    set keyed {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found px py
        lappend keyed [list $px $py $iterm]
    }
    set loads [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }]
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set buffer [odb::dbInst_create $block $fanout_master eco_fanout_$split]
        set output [odb::dbNet_create $block eco_fanout_net_$split]
        set x 0
        set y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found px py
            set x [expr {$x + $px / [llength $group]}]
            set y [expr {$y + $py / [llength $group]}]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        incr split
    }
}
global_connect
puts "eco: $split buffers split nets over a fanout of $fanout_limit"

# CLOCK REACH
# In the first round only. A leaf of the tree builder can gather registers far apart, and the clock pin slew at
# the distant ones broke sign-off's limit at typical (run T9: one sg13g2_buf_16 clocked five reg_clk registers
# over 1.1 mm). The registers farther than ECO_CLOCK_REACH from their driver get a buffer among them.
set reach [expr {int($::env(ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron])}]
set clock_master [[ord::get_db] findMaster sg13g2_buf_8]
set reached 0
foreach net [expr {$round == 1 ? [$block getNets] : {}}] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { set leaf 0 }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend loads $iterm
            continue
        }
        # A buffer or gate that drives a net continues the tree; antenna cells and the tree builder's dummy
        # loads do not
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set leaf 0 }
        }
    }
    if {$driver eq "" || !$leaf} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found lx ly
        if {abs($lx - $dx) + abs($ly - $dy) > $reach} { lappend far $iterm }
    }

    # Far registers can lie on both sides of the driver (run T15: one buffer between registers 1.8 mm
    # apart), so each group within the reach of its first register gets a buffer of its own
    set far [lsort -real -index 1 [lmap iterm $far { lassign [$iterm getAvgXY] found px py; list $px $py $iterm }]]
    while {[llength $far]} {
        lassign [lindex $far 0] seed_x seed_y
        set group {}
        set rest {}
        foreach load $far {
            lassign $load px py
            if {abs($px - $seed_x) + abs($py - $seed_y) <= $reach} { lappend group $load } else { lappend rest $load }
        }
        set far $rest
        set buffer [odb::dbInst_create $block $clock_master eco_clock_$reached]
        set output [odb::dbNet_create $block eco_clock_net_$reached]
        $output setSigType CLOCK
        set x 0
        set y 0
        foreach load $group {
            lassign $load px py iterm
            set x [expr {$x + double($px) / [llength $group]}]
            set y [expr {$y + double($py) / [llength $group]}]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        incr reached
    }
}
global_connect
puts "eco: $reached clock buffers for registers beyond $::env(ECO_CLOCK_REACH) um of their leaf driver"

# BLOCK ANTENNAS
# The fanout buffers between a block and its loads get their diodes before the repair, which then sees them,
# and the repair's own new cells get theirs after it (hooks/block_antennas.tcl)
source $::env(FLOW_SCRIPTS)/hooks/block_antennas.tcl
::block_antennas

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# The first round's new nets were judged on estimates, so the second round sees their extraction and only
# resizes, which adds no net
set sizing [expr {$round == 1 ? {} : {-skip_buffering -skip_gate_cloning}}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal {*}$sizing -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal -verbose

::block_antennas

# LEGALIZATION
# The cells that were there before stay where they are
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [::eco_cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGED NETS
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [::eco_cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [::eco_net_pins $net]} {
        dict set changed_nets $name $net
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, [dict size $changed_nets] nets to route again"

# ROUTING
# The touched nets lose their wires and are routed again around the others. A round that changed nothing
# routes nothing.
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
# A clock tree net that the router took below the clock layers gets guides on them (flow/hooks/clock_guides.tcl)
if {[info exists ::env(CLOCK_GUIDE_LAYERS)]} { source $::env(FLOW_SCRIPTS)/hooks/clock_guides.tcl }
# Incremental global route can also drop the wires of nets that repair only looked at (R6: after five nets over
# their load limit that the second round could not mend), so the router runs whenever a wire is missing
set bare 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr bare }
}
puts "eco: $bare nets without wires after global route"
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
if {$bare} { detailed_route {*}$route_args }

# ANTENNAS
# A first repair keeps ANTENNA_RATIO_MARGIN of the limit in hand, because the kit's deck measures the metal on
# the GDS and can read a ratio slightly above this checker's. Check and repair then repeat without the margin,
# as in the stock detailed route step. A diode that the router joins above the violating layer does not help, and one Metal2 violation
# at the top took a second pass (release run of eede9ea).
if {[repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]} { detailed_route {*}$route_args }
set limit [expr {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 5}]
set pass 0
while {[check_antennas] && $pass < $limit} {
    repair_antennas
    detailed_route {*}$route_args
    incr pass
}
puts "eco: $pass rounds of antenna repair"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
