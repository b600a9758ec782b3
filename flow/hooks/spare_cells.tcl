# SPARE GROUPS
# Placed with the floorplan, before any data cell, FIRM and dont_touch so that no later step moves, sizes or
# removes them. Every input is tied low by the group's own tie cells, the flip-flop's clock, scan and reset pins
# too, so it sits in reset off the clock tree and out of the chains. Groups stand on a staggered grid, rows of
# groups SPARE_PITCH apart and groups twice that along a row, and more are added where a row sample lies beyond
# a pitch of every group.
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
set total_width $width

# LAYOUTS
# Members in order over a given number of rows, packed to the narrowest width that fits
proc ::spare_pack {members rows limit} {
    set row 0
    set used 0
    set places {}
    foreach member $members {
        set cell_width [[lindex $member 1] getWidth]
        if {$used + $cell_width > $limit} {
            incr row
            set used 0
        }
        if {$row >= $rows || $cell_width > $limit} { return {} }
        lappend places $row
        incr used $cell_width
    }
    return $places
}

set layouts {}
foreach height {2 4} {
    set low 1
    set high $total_width
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[llength [::spare_pack $members $height $middle]]} { set high $middle } else { set low [expr {$middle + 1}] }
    }
    set places [::spare_pack $members $height $low]
    set widths [lrepeat $height 0]
    foreach member $members row $places {
        lset widths $row [expr {[lindex $widths $row] + [[lindex $member 1] getWidth]}]
    }
    dict set layouts $height [list [tcl::mathfunc::max {*}$widths] $places]
}

# FREE SPANS
# Row segments at one height form one row; each less the placed instances (macros, taps) and hard blockages
set levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set rows {}
set segments {}
foreach y0 [lsort -integer [dict keys $levels]] {
    set spans {}
    foreach segment [dict get $levels $y0] {
        lassign $segment x0 x1 y1 orient
        lappend spans [list $x0 $x1]
    }
    lappend rows [list $y0 $y1 $orient]
    lappend segments [lsort -integer -index 0 $spans]
}
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# Every row segment starts on one site grid, and a macro's edge need not lie on it
set site_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] xMin }]]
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

proc ::spare_intersect {first second} {
    set out {}
    foreach a $first {
        foreach b $second {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} { lappend out [list $low $high] }
        }
    }
    return $out
}

set free {}
foreach row $rows spans $segments {
    lassign $row y0 y1
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 <= $y0 || $oy0 >= $y1} continue
        set spans [::spare_cut $spans $ox0 $ox1]
    }
    lappend free $spans
}
set area_spans $free

# Number of abutting rows from each row up
set abutting [lrepeat [llength $rows] 1]
for {set i [expr {[llength $rows] - 2}]} {$i >= 0} {incr i -1} {
    if {[lindex $rows [expr {$i + 1}] 0] == [lindex $rows $i 1]} {
        lset abutting $i [expr {[lindex $abutting [expr {$i + 1}]] + 1}]
    }
}

# NEAREST FREE PLACE
# For a group of the given height: its first row, its left edge on the site grid, and its centre's Manhattan
# distance from the target
proc ::spare_nearest {tx ty height} {
    upvar 1 rows rows free free layouts layouts site_width site_width site_origin site_origin row_height row_height \
        abutting abutting
    set width [lindex [dict get $layouts $height] 0]
    set half [expr {$width / 2}]
    set best {}
    set best_distance -1
    for {set index 0} {$index < [llength $rows]} {incr index} {
        if {[lindex $abutting $index] < $height} continue
        set cy [expr {[lindex $rows $index 0] + $height * $row_height / 2}]
        set dy [expr {abs($cy - $ty)}]
        if {$best_distance >= 0 && $dy >= $best_distance} continue
        set spans [lindex $free $index]
        for {set row 1} {$row < $height} {incr row} {
            set spans [::spare_intersect $spans [lindex $free [expr {$index + $row}]]]
        }
        foreach span $spans {
            lassign $span a b
            set first [expr {$site_origin + (($a - $site_origin + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {$site_origin + (($b - $width - $site_origin) / $site_width) * $site_width}]
            if {$last < $first} continue
            set left [expr {$site_origin + round(double($tx - $half - $site_origin) / $site_width) * $site_width}]
            set left [expr {min(max($left, $first), $last)}]
            set distance [expr {abs($left + $half - $tx) + $dy}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best [list $height $index $left $distance]
            }
        }
    }
    return $best
}

# A group is two rows high unless only a narrower one, four rows high, comes nearer by more than a sample step,
# as in the top's east strip
proc ::spare_place {tx ty} {
    upvar 1 rows rows free free layouts layouts site_width site_width site_origin site_origin row_height row_height \
        abutting abutting step step
    set wide [::spare_nearest $tx $ty 2]
    set narrow [::spare_nearest $tx $ty 4]
    if {$wide eq ""} { return $narrow }
    if {$narrow ne "" && [lindex $narrow 3] + $step < [lindex $wide 3]} { return $narrow }
    return $wide
}

# GROUPS
proc ::spare_group {height index left} {
    upvar 1 block block rows rows free free members members layouts layouts row_height row_height \
        groups groups tie_port tie_port spare_insts spare_insts spare_nets spare_nets
    lassign [dict get $layouts $height] width places
    set group [llength $groups]
    set tie_net NULL
    set tie_index 0
    set used 0
    set x [lrepeat $height $left]
    foreach member $members row $places {
        lassign $member kind master inputs
        lassign [lindex $rows [expr {$index + $row}]] y0 y1 orient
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
        $inst setLocation [lindex $x $row] $y0
        $inst setPlacementStatus FIRM
        lappend spare_insts $inst
        lset x $row [expr {[lindex $x $row] + [$master getWidth]}]
    }
    for {set row 0} {$row < $height} {incr row} {
        set row_index [expr {$index + $row}]
        lset free $row_index [::spare_cut [lindex $free $row_index] $left [expr {$left + $width}]]
    }
    lappend groups [list [expr {$left + $width / 2}] [expr {[lindex $rows $index 0] + $height * $row_height / 2}] $height]
}

set groups {}
set spare_insts {}
set spare_nets {}
set step [expr {round($::env(SPARE_SAMPLE) * $dbu)}]
set core [$block getCoreArea]
set grid 0
set dropped 0
for {set k 0} {[$core yMin] + $k * $pitch <= [$core yMax] + $pitch / 2} {incr k} {
    set gy [expr {[$core yMin] + $k * $pitch}]
    for {set gx [expr {[$core xMin] + ($k % 2) * $pitch}]} {$gx <= [$core xMax] + $pitch / 2} {incr gx [expr {2 * $pitch}]} {
        set place [::spare_place $gx $gy]
        if {$place eq "" || [lindex $place 3] > $pitch} { incr dropped; continue }
        ::spare_group {*}[lrange $place 0 2]
        incr grid
    }
}

# COVERAGE
# Samples every SPARE_SAMPLE um along each row's standard-cell area, each with its distance to the nearest group
set samples {}
foreach row $rows spans $area_spans {
    set cy [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
    foreach span $spans {
        lassign $span a b
        for {set x $a} {$x < $b} {incr x $step} { lappend samples [list $x $cy] }
        lappend samples [list $b $cy]
    }
}
proc ::spare_distance {sample group} {
    expr {abs([lindex $group 0] - [lindex $sample 0]) + abs([lindex $group 1] - [lindex $sample 1])}
}
set open {}
foreach sample $samples {
    set nearest -1
    foreach group $groups {
        set distance [::spare_distance $sample $group]
        if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
        if {$nearest <= $pitch} break
    }
    if {$nearest < 0 || $nearest > $pitch} { lappend open [list {*}$sample $nearest] }
}
set added 0
set unreached 0
set farthest 0
while {[llength $open]} {
    set worst [lindex [lsort -integer -decreasing -index 2 $open] 0]
    set place [::spare_place {*}[lrange $worst 0 1]]
    if {$place eq "" || [lindex $place 3] > $pitch} {
        # No free place within a pitch: the sample stays beyond the grid's reach, and the distance check judges the cells there
        set open [lsearch -all -inline -not -exact $open $worst]
        incr unreached
        set farthest [expr {max($farthest, $place eq "" ? 0 : [lindex $place 3])}]
        continue
    }
    ::spare_group {*}[lrange $place 0 2]
    incr added
    set group [lindex $groups end]
    set still {}
    foreach sample $open {
        if {[::spare_distance $sample $group] > $pitch} { lappend still $sample }
    }
    set open $still
}

# Supply pins first: a dont_touch instance or net takes no new connection
global_connect
foreach inst $spare_insts { $inst setDoNotTouch 1 }
foreach net $spare_nets { $net setDoNotTouch 1 }
set total [expr {[llength $groups] * [llength $members]}]
set narrow [llength [lsearch -all -index 2 $groups 4]]
puts [format "spare cells: %d groups (%d on the grid, %d added beside macros and blockages, %d grid points dropped,\
    %d four rows high), %d cells each with %d tie cells, pitch %.1f um, %d cells in all" \
    [llength $groups] $grid $added $dropped $narrow [llength $members] $ties [expr {double($pitch) / $dbu}] $total]
dict for {height layout} $layouts {
    puts [format "spare cells: a group %d rows high is %.2f um wide" $height [expr {double([lindex $layout 0]) / $dbu}]]
}
if {$unreached} {
    puts [format "spare cells: %d samples lie beyond %.1f um of any free place for a group (nearest %.1f um)" \
        $unreached [expr {double($pitch) / $dbu}] [expr {double($farthest) / $dbu}]]
}
