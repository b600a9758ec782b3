# Spare cells for metal-only ECOs, placed with the floorplan before any data cell (POST_PDN_TCL). The
# specification's section "Spare cells" gives the mix, the reach and the grid. Each group is a block two rows
# high: SPARE_GATES and SPARE_FLOP, with its own tie-low cells (at most SPARE_TIE_LOADS inputs each) before the
# inputs that they serve, split between the rows at half the group's width.
# Groups stand on a staggered grid over the standard-cell rows: rows of groups SPARE_PITCH apart, groups
# twice that apart along a row, every other row shifted by one pitch, so that any point lies within one
# pitch (Manhattan) of a grid point. A grid point on a macro or blockage moves to the nearest free span; one
# that lands farther than a pitch away is dropped. Then every row is sampled, and where a sample lies farther
# than SPARE_PITCH from every group (beside macros and blockages), a group is added at the nearest free span
# until none does. Every cell is FIRM and dont_touch, and so is each tie net: no placement or repair step
# moves, sizes or removes them. The flip-flop's clock, data, scan and reset pins are tied low: it sits in
# reset with a defined output, off the clock tree and out of the scan chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set tie_loads $::env(SPARE_TIE_LOADS)
lassign $::env(SPARE_TIE_LOW) tie_cell tie_port
set tie_master [$db findMaster $tie_cell]
if {$tie_master eq "NULL"} { utl::error FLW 920 "spare cells: no master $tie_cell" }

# GROUP CONTENTS
# Cells in order with ties before the inputs that they serve
set members {}
set loads 0
set ties 0
set width 0
foreach cell [concat $::env(SPARE_GATES) $::env(SPARE_FLOP)] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { utl::error FLW 921 "spare cells: no master $cell" }
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend inputs [$mterm getName]
        }
    }
    foreach input $inputs {
        if {$loads % $tie_loads == 0} {
            lappend members [list tie $tie_master {}]
            incr width [$tie_master getWidth]
            incr ties
        }
        incr loads
    }
    lappend members [list cell $master $inputs]
    incr width [$master getWidth]
}
# The split between the two rows that makes the longer row shortest
set best_split 0
set best_width $width
set run 0
for {set i 0} {$i < [llength $members]} {incr i} {
    incr run [[lindex $members $i 1] getWidth]
    set longer [expr {max($run, $width - $run)}]
    if {$longer < $best_width} { set best_width $longer; set best_split [expr {$i + 1}] }
}
set split $best_split
set width $best_width
set half [expr {$width / 2}]

# FREE SPANS
# Each row less the placed instances (macros, taps) and hard blockages that overlap it
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::spare_cut {spans low high} {
    set out {}
    foreach span $spans {
        lassign $span a b
        if {$high <= $a || $low >= $b} { lappend out $span; continue }
        if {$low > $a} { lappend out [list $a $low] }
        if {$high < $b} { lappend out [list $high $b] }
    }
    return $out
}

set free {}
set area_spans {}
foreach row $rows {
    lassign $row y0 y1 x0 x1
    set spans [list [list $x0 $x1]]
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 <= $y0 || $oy0 >= $y1} continue
        set spans [::spare_cut $spans $ox0 $ox1]
    }
    lappend area_spans $spans
    set usable {}
    foreach span $spans {
        if {[lindex $span 1] - [lindex $span 0] >= $width} { lappend usable $span }
    }
    lappend free $usable
}

# ROW PAIRS
# A group takes two abutting rows; a pair's free spans are where both rows are free
set row_spans $free
set pairs {}
set free {}
for {set i 0} {$i + 1 < [llength $rows]} {incr i} {
    if {[lindex $rows [expr {$i + 1}] 0] != [lindex $rows $i 1]} continue
    set spans {}
    foreach a [lindex $row_spans $i] {
        foreach b [lindex $row_spans [expr {$i + 1}]] {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high - $low >= $width} { lappend spans [list $low $high] }
        }
    }
    lappend pairs $i
    lappend free $spans
}

# NEAREST FREE PLACE
# The group's left edge on the site grid, and its centre's Manhattan distance from the target
proc ::spare_nearest {tx ty} {
    upvar 1 rows rows pairs pairs free free half half width width site_width site_width
    set best {}
    set best_distance -1
    set index 0
    foreach pair $pairs spans $free {
        set cy [lindex $rows $pair 1]
        set dy [expr {abs($cy - $ty)}]
        if {$best_distance >= 0 && $dy >= $best_distance} { incr index; continue }
        foreach span $spans {
            lassign $span a b
            set left [expr {min(max($tx - $half, $a), $b - $width)}]
            set left [expr {$a + (($left - $a + $site_width - 1) / $site_width) * $site_width}]
            if {$left + $width > $b} { set left [expr {$a + (($b - $width - $a) / $site_width) * $site_width}] }
            if {$left < $a} continue
            set distance [expr {abs($left + $half - $tx) + $dy}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best [list $index $left $distance]
            }
        }
        incr index
    }
    return $best
}

# GROUPS
set groups {}
proc ::spare_group {index left} {
    upvar 1 block block rows rows pairs pairs free free members members width width split split \
        groups groups tie_port tie_port spare_insts spare_insts spare_nets spare_nets
    set group [llength $groups]
    set pair [lindex $pairs $index]
    set tie_net NULL
    set tie_index 0
    set used 0
    set member_index 0
    foreach member $members {
        lassign $member kind master inputs
        if {$member_index == 0 || $member_index == $split} {
            lassign [lindex $rows [expr {$pair + ($member_index == $split)}]] y0 y1 x0 x1 orient
            set x $left
        }
        if {$kind eq "tie"} {
            set inst [odb::dbInst_create $block $master spare_${group}_tie$tie_index]
            set tie_net [odb::dbNet_create $block spare_${group}_tie${tie_index}_net]
            [$inst findITerm $tie_port] connect $tie_net
            lappend spare_nets $tie_net
            incr tie_index
        } else {
            set inst [odb::dbInst_create $block $master spare_${group}_$used]
            foreach input $inputs { [$inst findITerm $input] connect $tie_net }
            incr used
        }
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus FIRM
        lappend spare_insts $inst
        incr x [$master getWidth]
        incr member_index
    }
    # The pairs that share either row lose the span too
    set right [expr {$left + $width}]
    for {set other [expr {max(0, $index - 1)}]} {$other <= min([llength $pairs] - 1, $index + 1)} {incr other} {
        if {abs([lindex $pairs $other] - $pair) > 1} continue
        set kept {}
        foreach span [::spare_cut [lindex $free $other] $left $right] {
            if {[lindex $span 1] - [lindex $span 0] >= $width} { lappend kept $span }
        }
        lset free $other $kept
    }
    lappend groups [list [expr {$left + $width / 2}] [lindex $rows $pair 1]]
}

set spare_insts {}
set spare_nets {}
set core [$block getCoreArea]
set grid 0
set dropped 0
for {set k 0} {[$core yMin] + $k * $pitch <= [$core yMax] + $pitch / 2} {incr k} {
    set gy [expr {[$core yMin] + $k * $pitch}]
    for {set gx [expr {[$core xMin] + ($k % 2) * $pitch}]} {$gx <= [$core xMax] + $pitch / 2} {incr gx [expr {2 * $pitch}]} {
        set place [::spare_nearest $gx $gy]
        if {$place eq "" || [lindex $place 2] > $pitch} { incr dropped; continue }
        ::spare_group {*}[lrange $place 0 1]
        incr grid
    }
}

# COVERAGE
# Samples every SPARE_SAMPLE um along each row's standard-cell area
set step [expr {round($::env(SPARE_SAMPLE) * $dbu)}]
set samples {}
foreach row $rows spans $area_spans {
    set cy [expr {[lindex $row 0] + $row_height / 2}]
    foreach span $spans {
        lassign $span a b
        for {set x $a} {$x <= $b} {incr x $step} { lappend samples [list $x $cy] }
        lappend samples [list $b $cy]
    }
}
set added 0
while {1} {
    set worst -1
    set worst_sample {}
    set open {}
    foreach sample $samples {
        lassign $sample sx sy
        set nearest -1
        foreach group $groups {
            set d [expr {abs([lindex $group 0] - $sx) + abs([lindex $group 1] - $sy)}]
            if {$nearest < 0 || $d < $nearest} {
                set nearest $d
                if {$d <= $pitch} break
            }
        }
        if {$nearest > $pitch} {
            lappend open $sample
            if {$nearest > $worst} { set worst $nearest; set worst_sample $sample }
        }
    }
    set samples $open
    if {$worst < 0} break
    set place [::spare_nearest {*}$worst_sample]
    if {$place eq ""} { utl::error FLW 922 "spare cells: no free span for a group near $worst_sample" }
    ::spare_group {*}[lrange $place 0 1]
    incr added
    if {$added > 1000} { utl::error FLW 923 "spare cells: coverage did not converge" }
}

# Supply pins first: a dont_touch instance or net takes no new connection
global_connect
foreach inst $spare_insts { $inst setDoNotTouch 1 }
foreach net $spare_nets { $net setDoNotTouch 1 }
set total [expr {[llength $groups] * [llength $members]}]
puts [format "spare cells: %d groups (%d on the grid, %d added beside macros and blockages, %d grid points dropped),\
    %d cells each with %d tie cells, two rows %.2f um wide, pitch %.1f um, %d cells in all" \
    [llength $groups] $grid $added $dropped [llength $members] $ties [expr {double($width) / $dbu}] \
    [expr {double($pitch) / $dbu}] $total]
