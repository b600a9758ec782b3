# LEAF REACH
# The tree builder places a leaf buffer at its H-tree point, which can lie far from the registers that it
# drives when they are few and spread: in run T29 a top leaf buffer of reg_clk lay 514 um from the centre of its
# loads, and the repair stage then gave its far registers a buffer of their own 800 um away. A partition leaf
# lay 160 um from its loads (P27). Each leaf driver, a clock buffer that drives a register clock pin, must lie
# within CTS_BUF_DISTANCE of the centre of its loads. A driver farther than that is moved to that centre when
# its loads lie within that distance of the first of them. Otherwise the loads are split into such groups, in
# order of y, each group gets a copy of the driver at its centre, and the driver drives the copies. The tree
# builder's dummy loads stay on the driver's net, and move with the driver.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int($::env(CTS_BUF_DISTANCE) * $dbu)}]
set moved 0
set copies 0
set kept {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set dummies {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        if {![$iterm isInputSignal]} continue
        # The tree builder's dummy loads, cells without an output net, stay with the driver
        set dummy 1
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set dummy 0 }
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set dummy 0 }
        if {$dummy} {
            lappend dummies [$iterm getInst]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} { incr registers }
    }
    if {$driver eq "" || !$registers} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / double([llength $loads])}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads])}]
    lassign [$driver getAvgXY] found dx dy
    if {abs($dx - $mean_x) + abs($dy - $mean_y) <= $reach} continue
    if {![string match sg13g2_buf_* [$master getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend kept [$inst getName]
        continue
    }

    set groups {}
    set rest [lsort -real -index 1 $loads]
    while {[llength $rest]} {
        lassign [lindex $rest 0] seed_x seed_y
        set group {}
        set others {}
        foreach load $rest {
            lassign $load px py
            if {abs($px - $seed_x) + abs($py - $seed_y) <= $reach} { lappend group $load } else { lappend others $load }
        }
        lappend groups $group
        set rest $others
    }

    # A copy's pin lies off its cell's origin as the driver's does
    lassign [$inst getLocation] ix iy
    set offset_x [expr {$dx - $ix}]
    set offset_y [expr {$dy - $iy}]
    if {[llength $groups] == 1} {
        set shift_x [expr {int($mean_x - $dx)}]
        set shift_y [expr {int($mean_y - $dy)}]
        foreach cell [concat [list $inst] $dummies] {
            lassign [$cell getLocation] cx cy
            $cell setLocation [expr {$cx + $shift_x}] [expr {$cy + $shift_y}]
            $cell setPlacementStatus PLACED
        }
        incr moved
        continue
    }
    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])}]
        set name "[$inst getName]_reach_$index"
        set copy [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $output
        }
        [$copy findITerm A] connect $net
        [$copy findITerm X] connect $output
        $copy setLocation [expr {int($x - $offset_x)}] [expr {int($y - $offset_y)}]
        $copy setPlacementStatus PLACED
        incr index
        incr copies
    }
}
global_connect
detailed_placement
puts "clock leaf reach: $moved leaf drivers moved among their loads, $copies copies for loads beyond\
    $::env(CTS_BUF_DISTANCE) um of each other"
foreach name $kept {
    puts "clock leaf reach: $name lies beyond $::env(CTS_BUF_DISTANCE) um of its loads and is not a placed buffer"
}
