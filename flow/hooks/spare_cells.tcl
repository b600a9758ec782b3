# Spare cells for metal-only ECOs, added after global placement among the logic. The core is cut into twice as
# many bins as there are groups, and each of the busiest bins gets one group at the centre of its cells. Gate
# inputs join the netlist's tie-low net and the tie plan that follows gives them tie cells nearby. The flip-flop
# takes the clock and scan enable of the others, its reset is tied high, and the scan stitch puts it in a chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups $::env(SPARE_GROUPS)
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set bin [expr {int(sqrt($core_area / (2.0 * $groups)))}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# TIE AND CLOCK NETS
proc ::spare_tie_net {block cell port} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        set net [[$inst findITerm $port] getNet]
        if {$net ne "NULL"} { return $net }
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] spare_$port]
    set net [odb::dbNet_create $block spare_${port}_net]
    [$inst findITerm $port] connect $net
    return $net
}

set tie_low [::spare_tie_net $block {*}$::env(SPARE_TIE_LOW)]
set tie_high [::spare_tie_net $block {*}$::env(SPARE_TIE_HIGH)]
set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock eq "NULL" || $scan_enable eq "NULL"} {
    utl::error FLW 911 "spare cells: no net on $::env(SPARE_CLOCK) or scan_en"
}

# BUSIEST BINS
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    if {[dict exists $counts $key]} {
        lassign [dict get $counts $key] count sum_x sum_y
    } else {
        lassign {0 0 0} count sum_x sum_y
    }
    dict set counts $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set bins {}
dict for {key value} $counts { lappend bins [list {*}$value $key] }
set bins [lrange [lsort -integer -decreasing -index 0 [lsort -index 3 $bins]] 0 [expr {$groups - 1}]]
if {[llength $bins] < $groups} {
    utl::error FLW 912 "spare cells: [llength $bins] bins hold cells, $groups groups asked for"
}

# GROUPS
set group 0
set created 0
foreach entry $bins {
    lassign $entry count sum_x sum_y
    set x [expr {$sum_x / $count}]
    set y [expr {[$core yMin] + (($sum_y / $count - [$core yMin]) / $row_height) * $row_height}]
    set index 0
    foreach cell [concat $::env(SPARE_GATES) $::env(SPARE_FLOP)] {
        set master [[ord::get_db] findMaster $cell]
        set inst [odb::dbInst_create $block $master spare_${group}_$index]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            set iterm [$inst findITerm [$mterm getName]]
            switch [$mterm getName] {
                CLK { $iterm connect $clock }
                SCE { $iterm connect $scan_enable }
                RESET_B { $iterm connect $tie_high }
                SCD { }
                default { $iterm connect $tie_low }
            }
        }
        $inst setLocation [expr {(($x - [$core xMin]) / $site_width) * $site_width + [$core xMin]}] $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        incr index
        incr created
    }
    incr group
}
global_connect
puts [format "spare cells: %d cells in %d groups, bins of %.0f um" $created $groups [expr {double($bin) / $dbu}]]
