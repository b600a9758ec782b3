# Each net's wire capacitance from the global route's track usage. Coupling takes 16% to 59% of a long net's
# capacitance, and a net in a crowded global-route cell has more neighbours than the layer RC assumes.

# TRACK USAGE
# Usage over capacity of every global-route cell on the routing layers. A cell without tracks counts as full.
proc ::congestion_usage {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set layers {}
    set usage {}
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getRoutingLevel] < 2} continue
        set values {}
        set tracks 0
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                set capacity [$grid getCapacity $layer $i $j]
                set tracks [expr {$tracks + $capacity}]
                lappend values [expr {$capacity > 0 ? double([$grid getUsage $layer $i $j]) / $capacity : 1.0}]
            }
        }
        if {$tracks > 0} {
            lappend layers [$layer getName]
            dict set usage [$layer getName] $values
        }
    }
    return [list $layers $usage $rows]
}

# NET FEATURES
# For each signal net with guides: on each layer its guide length in um between cell centres, and the mean
# usage of its cells on that layer, the layer below and the layer above
proc ::congestion_features {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set dbu [$block getDbUnitsPerMicron]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set pitch_x [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]
    set pitch_y [expr {double([lindex $grid_y 1] - [lindex $grid_y 0]) / $dbu}]
    lassign [::congestion_usage] layers usage rows
    set features {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set sums {}
        set seen {}
        foreach guide [$net getGuides] {
            set name [[$guide getLayer] getName]
            set index [lsearch -exact $layers $name]
            if {$index < 0} continue
            set box [$guide getBox]
            set i0 [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
            set i1 [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
            set j0 [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
            set j1 [lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]
            set length [expr {($i1 - $i0) * $pitch_x + ($j1 - $j0) * $pitch_y}]
            lassign [expr {[dict exists $sums $name] ? [dict get $sums $name] : {0 0 0 0 0}}] total cells own below above
            set total [expr {$total + $length}]
            for {set i $i0} {$i <= $i1} {incr i} {
                for {set j $j0} {$j <= $j1} {incr j} {
                    if {[dict exists $seen "$name $i $j"]} continue
                    dict set seen "$name $i $j" 1
                    set cell [expr {$i * $rows + $j}]
                    incr cells
                    set own [expr {$own + [lindex [dict get $usage $name] $cell]}]
                    if {$index > 0} {
                        set below [expr {$below + [lindex [dict get $usage [lindex $layers $index-1]] $cell]}]
                    }
                    if {$index < [llength $layers] - 1} {
                        set above [expr {$above + [lindex [dict get $usage [lindex $layers $index+1]] $cell]}]
                    }
                }
            }
            dict set sums $name [list $total $cells $own $below $above]
        }
        set rows_of_net {}
        dict for {name values} $sums {
            lassign $values total cells own below above
            if {$cells == 0} continue
            lappend rows_of_net [list $name $total [expr {$own / $cells}] [expr {$below / $cells}] [expr {$above / $cells}]]
        }
        if {[llength $rows_of_net]} { dict set features [$net getName] $rows_of_net }
    }
    return $features
}

proc ::congestion_dump {path} {
    set handle [open $path w]
    dict for {name rows} [::congestion_features] {
        foreach row $rows { puts $handle "[join $row { }] $name" }
    }
    close $handle
}

# SCALED ESTIMATE
# The global-route estimate of every corner is written, the capacitance that the model adds to each signal
# net spread over the net's nodes, and read back. The model is ::layer_rc_congestion, a dict of layer to
# {base own below above} in pF/um, which make layer-rc fits to OpenRCX on this block. Scales gives each
# corner's capacitance scale, as the layer RC file sets it.
proc ::congestion_parasitics {work scales} {
    if {![info exists ::layer_rc_congestion]} {
        error "congestion: the layer RC file sets no ::layer_rc_congestion"
    }
    set added {}
    dict for {name rows} [::congestion_features] {
        set delta 0.0
        foreach row $rows {
            lassign $row layer length own below above
            if {![dict exists $::layer_rc_congestion $layer]} continue
            lassign [dict get $::layer_rc_congestion $layer] base own_slope below_slope above_slope
            set delta [expr {$delta + $length * ($base + $own_slope * $own + $below_slope * $below + $above_slope * $above)}]
        }
        dict set added [string map {\\ {}} $name] $delta
    }

    file mkdir $work
    estimate_parasitics -global_routing -spef_file $work/estimate.spef
    foreach corner [sta::scenes] {
        if {![dict exists $scales $corner]} {
            error "congestion: no capacitance scale for corner $corner"
        }
        set scale [dict get $scales $corner]

        # The SPEF leaves out the capacitance at pin nodes, up to a tenth of a net's, so each net's total is
        # taken from the estimate in memory. Every net is written, because read_spef drops the parasitics of
        # the nets that a file leaves out.
        set scene [sta::find_scene $corner]
        set estimate {}
        foreach net [get_nets *] {
            set db_net [sta::sta_to_db_net $net]
            if {$db_net eq "NULL"} continue
            dict set estimate [string map {\\ {}} [$db_net getName]] [$net wire_capacitance $scene max]
        }
        set path $work/estimate_$corner.spef
        if {![file exists $path]} { set path $work/estimate.spef }
        set input [open $path]
        set output [open $work/congestion_$corner.spef w]
        set net ""
        set raised 0
        set lowered 0
        while {[gets $input line] >= 0} {
            if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
                set lines [list $line]
                set wire 0.0
                set section ""
                continue
            }
            if {$net eq ""} {
                puts $output $line
                continue
            }
            lappend lines $line
            if {[string index $line 0] eq "*"} {
                set section [lindex $line 0]
            } elseif {$section eq "*CAP" && [regexp {^\S+ \S+ (\S+)$} $line -> value]} {
                set wire [expr {$wire + $value}]
            }
            if {$line ne "*END"} continue

            # One net read. Its capacitance nodes take the model's share and the part that the file left out,
            # or, where the file has none, one pin node takes all of it.
            set key [string map {\\ {}} $net]
            set net ""
            set target [expr {[dict exists $estimate $key] ? [dict get $estimate $key] * 1e12 : $wire}]
            # The model is linear in usage, and in nearly empty cells its base alone would take a net below the
            # capacitance that a wire keeps without neighbours, to the layers and the substrate. A net is
            # therefore lowered by 30% at most (run R7: the register file's read multiplexer net _0436_ cut to
            # 0.048 pF, against 0.072 pF extracted and 0.085 pF from the layer values).
            if {[dict exists $added $key] && $target > 0} {
                set change [expr {min(1.0, max(-0.3, [dict get $added $key] * $scale / $target))}]
                set target [expr {$target * (1 + $change)}]
                if {$change > 0} { incr raised } elseif {$change < 0} { incr lowered }
            }
            set factor [expr {$wire > 0 ? $target / $wire : 1.0}]
            set section ""
            set pin ""
            foreach text $lines {
                if {[regexp {^\*D_NET (\S+) (\S+)$} $text -> name total]} {
                    set text "*D_NET $name [expr {$total + $target - $wire}]"
                } elseif {[string index $text 0] eq "*"} {
                    set section [lindex $text 0]
                    if {$pin eq ""} { regexp {^\*[IP] (\S+) } $text -> pin }
                    if {$wire <= 0 && $target > 0 && $text in {*CAP *RES *END} && $pin ne ""} {
                        if {$text ne "*CAP"} { puts $output "*CAP" }
                        if {$text eq "*CAP"} { puts $output $text }
                        puts $output "1 $pin $target"
                        set target 0
                        if {$text eq "*CAP"} continue
                    }
                } elseif {$section eq "*CAP" && [regexp {^(\S+ \S+) (\S+)$} $text -> node value]} {
                    set text "$node [expr {$value * $factor}]"
                }
                puts $output $text
            }
        }
        close $input
        close $output
        read_spef -corner $corner $work/congestion_$corner.spef
        puts "congestion: $corner corner, $raised nets raised and $lowered lowered"
    }

    # After read_spef the resizer stops with EST-0104 unless the source is declared again. The nets that it
    # changes then take the plain estimate.
    est::set_parasitics_src global_routing
}
