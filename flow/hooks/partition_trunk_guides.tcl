# The global router takes the clock trunk to Metal3 like any other net. Its two nets (root to centre, and
# centre to the taps) get new guides instead: a via stack from Metal1 to Metal5 over each pin, a Metal4
# riser from the root's row to the trunk row, and one Metal5 run along the trunk row. A reader of these guides
# joins the riser to the run only through a via guide at the riser's foot; without it the estimate lost the
# root net's wire (run P9: 0.016 pF at the root buffer against 0.158 pF extracted).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set stack {Metal1 Metal2 Metal3 Metal4 Metal5}

proc ::guide_floor {value step} { return [expr {($value / $step) * $step}] }

proc ::guide_add {net tech name x1 y1 x2 y2 via {term 0}} {
    set guide [odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] 0]
    if {$term} { $guide setIsConnectedToTerm 1 }
}

foreach name {clock_root_net clock_trunk_1_0_net} {
    set net [$block findNet $name]
    set cells {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend cells [list [::guide_floor $x $gcell] [::guide_floor $y $gcell]]
    }
    set cells [lsort -unique $cells]

    # The trunk row is the centre buffer's row, the lowest of the net's pins
    set row [lindex [lsort -integer -index 1 $cells] 0 1]
    set west [lindex [lsort -integer -index 0 $cells] 0 0]
    set east [lindex [lsort -integer -index 0 $cells] end 0]
    $net clearGuides

    foreach cell $cells {
        lassign $cell x y
        foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
            ::guide_add $net $tech $lower $x $y [expr {$x + $gcell}] [expr {$y + $gcell}] $upper [expr {$lower eq "Metal1"}]
        }
        if {$y != $row} {
            ::guide_add $net $tech Metal4 $x $row [expr {$x + $gcell}] [expr {$y + $gcell}] Metal5
            ::guide_add $net $tech Metal4 $x $row [expr {$x + $gcell}] [expr {$row + $gcell}] Metal5
        }
    }
    ::guide_add $net $tech Metal5 $west $row [expr {$east + $gcell}] [expr {$row + $gcell}] Metal5
    puts "trunk guides: $name on Metal5 from x [expr {$west / 1000.0}] to [expr {($east + $gcell) / 1000.0}] um at y [expr {$row / 1000.0}] um"
}
