# CLOCK TREE GUIDES
# The global router is given the clock layers for clock nets without register clock pins, yet in run T29 it
# laid 15 of them at the top with runs longer than one routing cell on Metal2 to Metal4: the spine repeater's
# net went 1,037 um up Metal4, and the trunk's root, north and south nets 290 to 580 um. A global route of the
# same database with Metal5 and TopMetal1 as the signal range kept every net on them, so the range holds for
# signal nets but not for these clock nets. Each such run moves here to the clock layer of its direction, on the
# router's own path. A first version that laid its own runs along each pin's row and the driver's column took
# the trunk's root net across a partition, where detailed routing left 12 shorts (trial on T29's placement).
# CLOCK_GUIDE_LAYERS names the horizontal and the vertical clock layer.
package require json
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
# A register clock pin is a flip-flop's or latch's clock in the technology set-up's cell roles. A clock gate's
# clock pin is not, so a net that reaches only clock gates and buffers is a tree net.
set file [open $::env(KIT_CELL_ROLES)]
set roles [dict get [json::json2dict [read $file]] cells]
close $file
proc ::clock_guide_register_pin {roles iterm} {
    set name [[[$iterm getInst] getMaster] getName]
    if {![dict exists $roles $name]} { return 0 }
    set cell [dict get $roles $name]
    return [expr {[dict get $cell storage] in {ff latch} && [[$iterm getMTerm] getName] in [dict get $cell clocks]}]
}
lassign $::env(CLOCK_GUIDE_LAYERS) horizontal vertical
set stack {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend stack [$layer getName]
    if {[$layer getName] eq $vertical} break
}
set clock_layers [lrange $stack [lsearch $stack $horizontal] end]
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set cell_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set cell_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

proc ::clock_guide_add {net tech name x1 y1 x2 y2 via {term 0}} {
    set guide [odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $via] [odb::new_Rect $x1 $y1 $x2 $y2] 0]
    if {$term} { $guide setIsConnectedToTerm 1 }
}

set guided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set tree 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {[::clock_guide_register_pin $roles $iterm] || [[[$iterm getInst] getMaster] isBlock]} { set tree 0 }
    }
    if {$driver eq "" || !$tree} continue
    set low 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[[$guide getLayer] getName] ni $clock_layers
            && max([$box dx] - $cell_x, [$box dy] - $cell_y) > 0} { set low 1 }
    }
    if {!$low} continue

    # Each run longer than one cell below the clock layers moves to the clock layer of its direction, with a
    # via stack up to that layer at both ends. The router's path, which keeps clear of the partitions, stays.
    set kept {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend kept [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    foreach item $kept {
        lassign $item layer via x1 y1 x2 y2 term
        set long [expr {$layer ni $clock_layers && max($x2 - $x1 - $cell_x, $y2 - $y1 - $cell_y) > 0}]
        if {!$long} {
            ::clock_guide_add $net $tech $layer $x1 $y1 $x2 $y2 [expr {$via eq "" ? $layer : $via}] $term
            continue
        }
        set upper [expr {$x2 - $x1 > $cell_x ? $horizontal : $vertical}]
        ::clock_guide_add $net $tech $upper $x1 $y1 $x2 $y2 $upper
        set rise [lrange $stack [lsearch $stack $layer] end]
        foreach end [list [list $x1 $y1] [list [expr {$x2 - $cell_x}] [expr {$y2 - $cell_y}]]] {
            lassign $end x y
            foreach lower [lrange $rise 0 end-1] above [lrange $rise 1 end] {
                ::clock_guide_add $net $tech $lower $x $y [expr {$x + $cell_x}] [expr {$y + $cell_y}] $above
            }
            ::clock_guide_add $net $tech [lindex $rise end] $x $y [expr {$x + $cell_x}] [expr {$y + $cell_y}] \
                [lindex $rise end-1]
        }
    }
    lappend guided [$net getName]
}
puts "clock guides: [llength $guided] clock tree nets guided on $horizontal and $vertical: [join $guided {, }]"
