# Synthesis leaves one tie cell for each constant. After global placement every tie net is split into
# clusters of nearby loads, at most TIE_MAX_LOADS each and all within TIE_RADIUS (Manhattan, um) of the
# cluster's first load, and each cluster gets a tie cell at its centre. Detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_loads $::env(TIE_MAX_LOADS)
set radius [expr {round($::env(TIE_RADIUS) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]

# TIE NETS
set tie_masters {}
foreach {cell port} $::env(TIE_PLAN_CELLS) {
    dict set tie_masters $cell $port
}
set tie_nets {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $tie_masters $master_name]} continue
    # The spare groups' tie cells are their own, placed and fixed with them (hooks/spare_cells.tcl)
    if {[string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm [dict get $tie_masters $master_name]] getNet]
    if {$net eq "NULL"} {
        error "tie cell [$inst getName] drives no net"
    }
    lappend tie_nets [list $inst $net $master_name]
}
if {[llength $tie_nets] == 0} {
    error "no tie cell in the netlist"
}

# CLUSTERS BY LOCATION
proc ::tie_load_point {load} {
    set box [$load getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tie_count 0
set load_count 0
set largest 0
set farthest 0
foreach tie_net $tie_nets {
    lassign $tie_net old_tie old_net master_name
    set master [[ord::get_db] findMaster $master_name]
    set port [dict get $tie_masters $master_name]

    set loads {}
    foreach iterm [$old_net getITerms] {
        if {[$iterm getInst] eq $old_tie} continue
        lassign [::tie_load_point $iterm] x y
        lappend loads [list $x $y [$iterm getInst] $iterm]
    }
    foreach bterm [$old_net getBTerms] {
        lassign [::tie_load_point $bterm] x y
        lappend loads [list $x $y $bterm $bterm]
    }
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]

    set bins {}
    set index 0
    foreach load $loads {
        lassign $load x y
        dict lappend bins [list [expr {$x / $radius}] [expr {$y / $radius}]] $index
        incr index
    }

    set assigned [lrepeat [llength $loads] 0]
    for {set seed 0} {$seed < [llength $loads]} {incr seed} {
        if {[lindex $assigned $seed]} continue
        lassign [lindex $loads $seed] seed_x seed_y
        set bin_x [expr {$seed_x / $radius}]
        set bin_y [expr {$seed_y / $radius}]
        set candidates {}
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
                if {![dict exists $bins $key]} continue
                foreach other [dict get $bins $key] {
                    if {[lindex $assigned $other]} continue
                    lassign [lindex $loads $other] x y
                    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                    if {$distance <= $radius} { lappend candidates [list $distance $other] }
                }
            }
        }
        set members {}
        foreach candidate [lrange [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0 [expr {$max_loads - 1}]] {
            lappend members [lindex $candidate 1]
            lset assigned [lindex $candidate 1] 1
        }

        # New tie cell at the members' centre, on a row
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign [lindex $loads $member] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        set tie [odb::dbInst_create $block $master "tie_plan_$tie_count"]
        set net [odb::dbNet_create $block "tie_plan_net_$tie_count"]
        set row_y [expr {$core_y + (($centre_y - $core_y) / $row_height) * $row_height}]
        $tie setLocation [expr {$centre_x - [$master getWidth] / 2}] $row_y
        $tie setPlacementStatus PLACED
        [$tie findITerm $port] connect $net
        foreach member $members {
            lassign [lindex $loads $member] x y owner term
            $term disconnect
            $term connect $net
            set farthest [expr {max($farthest, abs($x - $centre_x) + abs($y - $centre_y))}]
        }
        set largest [expr {max($largest, [llength $members])}]
        incr tie_count
        incr load_count [llength $members]
    }

    odb::dbInst_destroy $old_tie
    odb::dbNet_destroy $old_net
}

global_connect
puts [format "tie plan: %d tie cells for %d loads, at most %d loads and %.1f um from a load to its tie" \
    $tie_count $load_count $largest [expr {double($farthest) / $dbu}]]
