# The tree builder gives a short H-tree branch no buffer of its own, so one buffer can drive every leaf
# cluster of a compact leaf net (16 on a lane's product clock after the partition's outline shrank). Each such
# buffer is cloned, and every copy drives up to eight neighbouring loads, so the branch keeps its depth.
set block [ord::get_db_block]
set fanout_limit 8
set cloned 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {$driver eq "" || [llength $loads] <= $fanout_limit} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        puts "clock fanout: [$inst getName] ([$master getName]) drives [llength $loads] loads and is left as it is"
        continue
    }

    # Groups along the wider side of the loads' box
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $wide $loads]
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set input_net [[$inst findITerm A] getNet]
    for {set group 1} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set clone [odb::dbInst_create $block $master "[$inst getName]_clone_$group"]
        set output [odb::dbNet_create $block "[$net getName]_clone_$group"]
        $output setSigType CLOCK
        [$clone findITerm A] connect $input_net
        [$clone findITerm X] connect $output
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $output
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $clone setPlacementStatus PLACED
        incr cloned
    }
}
global_connect
puts "clock fanout: $cloned buffers cloned"
