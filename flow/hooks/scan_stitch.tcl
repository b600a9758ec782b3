# Stitch the scan flip-flops into chains by location after global placement, the first placement that the
# flow makes from a floorplan DEF. Each chain serves one clock domain (SCAN_CHAIN_CLOCKS gives the clock of
# every chain) and starts at scan_in[SCAN_PORT_OFFSET + n]. A flip-flop whose output feeds only the data
# input of another, as in a synchronizer, is followed by that one in its chain, so no chain ends on a
# synchronizer's first stage and no first stage feeds a second load.
set block [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set port_offset $::env(SCAN_PORT_OFFSET)

proc ::scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ::scan_clock_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [::scan_driver $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set source [$driver getInst]
        set iterm [$source findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$source findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc ::scan_net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# SCAN FLIP-FLOPS BY CLOCK
set domains {}
set domain_of {}
set follower {}
set followed {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    # Spare flip-flops join no chain: their pins are tied (hooks/spare_cells.tcl)
    if {[string match spare_* [$inst getName]]} continue
    set clock [::scan_clock_of $inst]
    dict lappend domains $clock $inst
    dict set domain_of $inst $clock
}
foreach clock [dict keys $domains] {
    foreach inst [dict get $domains $clock] {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
        set load [lindex $loads 0]
        set next [$load getInst]
        # A first stage on another clock is a crossing, and stays out of this chain
        if {[[$load getMTerm] getName] eq "D" && [$next findITerm SCD] ne "NULL" && $next ne $inst
            && [dict get $domain_of $next] eq $clock && ![dict exists $followed $next]} {
            dict set follower $inst $next
            dict set followed $next $inst
        }
    }
}

# CHAINS BY LOCATION
set chain_index 0
set stitched 0
foreach clock [lsort -unique $chain_clocks] {
    set chains [lsearch -all $chain_clocks $clock]
    if {![dict exists $domains $clock]} {
        utl::error FLW 901 "scan: no scan flip-flop on clock $clock"
    }
    set units {}
    foreach inst [dict get $domains $clock] {
        if {[dict exists $followed $inst]} continue
        set unit [list $inst]
        set current $inst
        while {[dict exists $follower $current] && [llength $unit] < 64} {
            set current [dict get $follower $current]
            lappend unit $current
        }
        lassign [[lindex $unit 0] getLocation] x y
        lappend units [list $x $y $unit]
    }
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 2]] }

    # Bands of equal length from north to south; each runs east in its upper half and back west in its lower half
    set units [lsort -integer -decreasing -index 1 $units]
    set per_chain [expr {double($total) / [llength $chains]}]
    set bands {}
    set band {}
    set count 0
    foreach unit $units {
        lappend band $unit
        incr count [llength [lindex $unit 2]]
        if {$count >= $per_chain * ([llength $bands] + 1) && [llength $bands] < [llength $chains] - 1} {
            lappend bands $band
            set band {}
        }
    }
    lappend bands $band

    foreach chain $chains band $bands {
        set half [expr {[llength $band] / 2}]
        set order [concat [lsort -integer -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]] \
                          [lsort -integer -decreasing -index 0 [lrange $band $half end]]]
        set port [expr {$port_offset + $chain}]
        set net [::scan_net_of $block [$block findBTerm "scan_in\[$port\]"] "scan_in_$port"]
        set length 0
        foreach unit $order {
            foreach inst [lindex $unit 2] {
                [$inst findITerm SCD] connect $net
                set net [::scan_net_of $block [$inst findITerm Q] "[$inst getName]_scan"]
                set last $inst
                incr length
            }
        }

        # The port was tied low until now
        set bterm [$block findBTerm "scan_out\[$port\]"]
        set old [$bterm getNet]
        $bterm disconnect
        if {$old ne "NULL"} {
            set loads 0
            foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {!$loads && ![llength [$old getBTerms]]} {
                foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old
            }
        }
        set out_net [odb::dbNet_create $block "scan_out_$port"]
        $bterm connect $out_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
        lassign [$last getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan: chain $port on $clock has $length flip-flops"
        incr stitched $length
    }
}
global_connect
puts "scan: $stitched flip-flops in [llength $chain_clocks] chains"
