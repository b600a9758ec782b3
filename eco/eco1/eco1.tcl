# Functional ECO eco1 on the frozen top's final database: the MSE_NEW flags, their clearing and STATUS read, and
# the ID's revision. The new cells take the sites of fill and decap, and no other cell moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco1_0_start.odb 5_eco1_0_start.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The frozen top's extracted parasitics, for the slack that decides where a read term enters
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco1_0_start_$corner.spef
}

proc ::eco1_save {name} {
    orfs_write_db $::env(RESULTS_DIR)/$name.odb
    puts "eco1: saved $name.odb"
}

proc ::eco1_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

# METAL FILL
# The finish step draws it again around the new wires, so the frozen database's fill is taken out
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts "eco1: $fills metal fill shapes removed"

# STATE BEFORE
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets_before [$net getName] [::eco1_net_pins $net] }
}

# The global router follows the edits from here, so that the new and changed nets get guides
global_route -start_incremental

# NEW CELLS
# One cell a line: name, master, then pin and net pairs. A net that is not yet in the block is created. A gate
# takes the prefix u_ before its name, which its output net has bare, since a netlist may not give both one name.
set ::new_cells {}
proc ::eco1_cell {name master args} {
    set block [ord::get_db_block]
    if {[string first / $name] < 0} { set name u_$name }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { utl::error FLW 964 "eco1: can't create $name" }
    foreach {pin net} $args {
        if {![string match *dbNet* $net]} {
            set net_name $net
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        }
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

# EXISTING NETS
# Register outputs by register name. The state machine is one-hot, and state[3] is ACCESS (it loads
# acknowledge_tag and read_data); memory_write is the request's write flag.
proc ::eco1_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 960 "eco1: no instance $name" }
    return $inst
}

proc ::eco1_pin_net {name pin} {
    set net [[[::eco1_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 961 "eco1: $name/$pin is not connected" }
    return $net
}

# New loads go on the copy of a signal, behind the register or one of its buffers, that has the most setup
# slack and room under the kit's fanout limit of 8. Four gates on address[5] itself took 0.14 ns off an
# unchanged read-data path, and on a full leaf of its buffer tree they broke the limit, so a signal with more
# than one new load gets a buffer of its own on that copy.
proc ::eco1_tap {net loads label} {
    set best ""
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set fanout 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr fanout } }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                if {$fanout >= 8} continue
                set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
                if {$best eq "" || $slack > $best_slack} {
                    set best $net
                    set best_slack $slack
                }
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {$best eq ""} { utl::error FLW 969 "eco1: no copy of $label has room for a load" }
    if {$loads == 1} { return $best }
    ::eco1_cell eco1_copy_$label sg13g2_buf_1 A $best X eco1_$label
    return [[ord::get_db_block] findNet eco1_$label]
}

set register u_register_file
set access [::eco1_tap [::eco1_pin_net "$register/state\\\[3\\\]\$_DFF_PN0_" Q] 1 access]
set write [::eco1_tap [::eco1_pin_net "$register/memory_write\$_DFFE_PP_" Q] 1 write]
# New loads on each address bit, from the decode below
foreach bit {0 1 2 3 4 5 6 7 8 9} loads {3 2 1 1 4 4 3 1 1 1} {
    set address($bit) [::eco1_tap [::eco1_pin_net "$register/address\\\[$bit\\\]\$_DFFE_PP_" Q] $loads address_$bit]
}
for {set n 0} {$n < 4} {incr n} {
    set restart($n) [::eco1_tap [::eco1_pin_net "$register/restart\\\[$n\\\]\$_DFF_PN0_" Q] 1 restart_$n]
}

# Each monitor loads mse through a multiplexer that holds it while its select is high. The select's root is
# therefore the inverse of publish. Every multiplexed bit must name the same root, or the edit stops.
proc ::eco1_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

for {set n 0} {$n < 4} {incr n} {
    set roots {}
    for {set bit 0} {$bit < 27} {incr bit} {
        set data [::eco1_pin_net "u_mse_monitor$n/mse\\\[$bit\\\]\$_DFFE_PN0P_" D]
        foreach iterm [$data getITerms] {
            if {![$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            if {![string match sg13g2_mux2_* [[$cell getMaster] getName]]} continue
            if {[[$cell findITerm A1] getNet] ne [::eco1_pin_net "u_mse_monitor$n/mse\\\[$bit\\\]\$_DFFE_PN0P_" Q]} {
                utl::error FLW 962 "eco1: mse\[$bit\] of monitor $n is not held on A1"
            }
            lappend roots [[::eco1_root [[$cell findITerm S] getNet]] getName]
        }
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} { utl::error FLW 963 "eco1: monitor $n has hold selects $roots" }
    set hold($n) [::eco1_tap [$block findNet [lindex $roots 0]] 1 hold_$n]
    puts "eco1: monitor $n publishes when [$hold($n) getName] is low"
}


# NEW LOGIC
# Address decode: ACCESS with address[9:7] and [3:2] zero, then STATUS (0x001), ID (0x000) and MSE_LOW n
# (0x013 + 16n, reads only)
::eco1_cell eco1_high_zero sg13g2_nor3_1 A $address(9) B $address(8) C $address(7) Y eco1_high_zero
::eco1_cell eco1_middle_zero sg13g2_nor2_1 A $address(3) B $address(2) Y eco1_middle_zero
::eco1_cell eco1_access_low sg13g2_and3_1 A $access B eco1_high_zero C eco1_middle_zero X eco1_access_low
::eco1_cell eco1_global_zero sg13g2_nor4_1 A $address(6) B $address(5) C $address(4) D $address(1) Y eco1_global_zero
::eco1_cell eco1_global sg13g2_and2_1 A eco1_access_low B eco1_global_zero X eco1_global
::eco1_cell eco1_status sg13g2_and2_1 A eco1_global B $address(0) X eco1_status
::eco1_cell eco1_identity sg13g2_nor2b_1 A $address(0) B_N eco1_global Y eco1_identity
::eco1_cell eco1_read_inverter sg13g2_inv_1 A $write Y eco1_read
::eco1_cell eco1_mse_low sg13g2_and4_1 A eco1_access_low B $address(1) C $address(0) D eco1_read X eco1_mse_low
foreach bit {4 5 6} {
    ::eco1_cell eco1_address_inverter_$bit sg13g2_inv_1 A $address($bit) Y eco1_address_low_$bit
}

# MSE_LOW n selects address[6:4] = n + 1
for {set n 0} {$n < 4} {incr n} {
    set pins {}
    foreach bit {4 5 6} pin {B C D} {
        lappend pins $pin [expr {(($n + 1) >> ($bit - 4)) & 1 ? $address($bit) : "eco1_address_low_$bit"}]
    }
    ::eco1_cell eco1_mse_read_$n sg13g2_nand4_1 A eco1_mse_low {*}$pins Y eco1_mse_read_n_$n
}

# FLAGS
# next = !restart & (publish | (flag & !read)), with the monitor's hold select as !publish
set flop_master sg13g2_sdfrbpq_1
for {set n 0} {$n < 4} {incr n} {
    set flag "$register/mse_new\\\[$n\\\]"
    ::eco1_cell eco1_flag_kept_$n sg13g2_nand2_1 A $flag B eco1_mse_read_n_$n Y eco1_flag_kept_n_$n
    ::eco1_cell eco1_flag_next_$n sg13g2_a21oi_1 A1 $hold($n) A2 eco1_flag_kept_n_$n B1 $restart($n) Y eco1_flag_next_$n
    set flop($n) [::eco1_cell "$flag\$_DFF_PN0_" $flop_master D eco1_flag_next_$n Q $flag]
}

# READ DATA
# STATUS[15:12] reads the flags, and the ID's low field turns from 1 to 2. The read multiplexer ends in a
# two-input NAND for each bit. A term that sets the bit enters that NAND's late-arriving input, since an AND
# gate ahead of its flip-flop took 0.21 ns off a path with less slack than that. Clearing bit 0 needs a gate
# after the NAND, where the slack suffices.
proc ::eco1_read_gate {bit} {
    set flop [::eco1_inst "u_register_file/read_data\\\[$bit\\\]\$_DFFE_PP_"]
    set net [[$flop findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {![string match sg13g2_nand2_* [[$gate getMaster] getName]]} {
        utl::error FLW 967 "eco1: read_data\[$bit\] ends in [[$gate getMaster] getName]"
    }
    return $gate
}

proc ::eco1_side_input {gate} {
    set best ""
    foreach pin {A B} {
        set slack [get_property [get_pins "[$gate getName]/$pin"] slack_max]
        if {$best eq "" || $slack > $best_slack} {
            set best [$gate findITerm $pin]
            set best_slack $slack
        }
    }
    puts [format "eco1: [$gate getName]/%s has %.3f ns of setup slack" [[$best getMTerm] getName] $best_slack]
    return $best
}

for {set n 0} {$n < 4} {incr n} {
    set side [::eco1_side_input [::eco1_read_gate [expr {12 + $n}]]]
    set old [$side getNet]
    $side disconnect
    ::eco1_cell eco1_status_flag_$n sg13g2_nand2_1 A eco1_status B "$register/mse_new\\\[$n\\\]" Y eco1_status_flag_n_$n
    ::eco1_cell eco1_status_$n sg13g2_and2_1 A $old B eco1_status_flag_n_$n X eco1_status_side_$n
    $side connect [$block findNet eco1_status_side_$n]
}

set side [::eco1_side_input [::eco1_read_gate 1]]
set old [$side getNet]
$side disconnect
::eco1_cell eco1_revision_1 sg13g2_nor2b_1 A eco1_identity B_N $old Y eco1_revision_side_1
$side connect [$block findNet eco1_revision_side_1]

set bit0 [::eco1_inst "u_register_file/read_data\\\[0\\\]\$_DFFE_PP_"]
set old [[$bit0 findITerm D] getNet]
[$bit0 findITerm D] disconnect
::eco1_cell eco1_revision_0 sg13g2_nor2b_1 A eco1_identity B_N $old Y eco1_read_data_0
[$bit0 findITerm D] connect [$block findNet eco1_read_data_0]
puts "eco1: [llength $::new_cells] cells added to the netlist"

# CLOCK, RESET AND SCAN ENABLE
# Each flag flip-flop takes the nearest leaf of the tree that clocks the register file, and the reset and
# scan enable of the nearest register-file flip-flop that clears to 0
set sources {}
foreach inst [$block getInsts] {
    if {![string match "$register/*" [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    if {[lsearch -exact $::new_cells $inst] >= 0} continue
    lappend sources $inst
}
# Registers without a reset have their reset pin tied high, so the reset comes from one that clears to 0
set resets {}
foreach source $sources {
    if {[string match {*_PN0*} [$source getName]]} { lappend resets $source }
}
proc ::eco1_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# PLACEMENT
# Each new cell goes to the mean of the cells it connects to, new ones taken where already placed, and then
# onto the nearest run of fill and decap in a row that is wide enough. The fill and decap under it are removed.
set fill_masters $::env(FILL_CELLS)
set ::rows {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
    lassign [$inst getLocation] x y
    dict lappend ::rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
dict for {y fills} $::rows { dict set ::rows $y [lsort -integer -index 0 $fills] }
set ::replaced {}

proc ::eco1_target {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            # High-fanout nets pull toward nothing in particular
            if {[llength [$net getITerms]] > 12 && ![$other isOutputSignal]} continue
            lassign [$cell getLocation] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc ::eco1_place {inst {target ""}} {
    if {$target eq ""} { set target [::eco1_target $inst] }
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost ""
    dict for {y fills} $::rows {
        set dy [expr {abs($y - $ty)}]
        if {$best_cost ne "" && $dy >= $best_cost} continue
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $fills $first] x0 x1
            set end $x1
            set last $first
            while {$end - $x0 < $width && $last + 1 < $count && [lindex $fills [expr {$last + 1}] 0] == $end} {
                incr last
                set end [lindex $fills $last 1]
            }
            if {$end - $x0 < $width} continue
            set cost [expr {abs($x0 - $tx) + $dy}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $y $first $last $x0]
            }
        }
    }
    if {$best eq ""} { utl::error FLW 965 "eco1: no fill run for [$inst getName]" }
    lassign $best y first last x0
    set fills [dict get $::rows $y]
    set orient [[lindex $fills $first 2] getOrient]
    foreach fill [lrange $fills $first $last] {
        set cell [lindex $fill 2]
        lappend ::replaced "[$cell getName] [[$cell getMaster] getName]"
        odb::dbInst_destroy $cell
    }
    dict set ::rows $y [lreplace $fills $first $last]
    $inst setOrient $orient
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
}

# Flip-flops first, beside their read-data bit, so that the gates between follow them
foreach n {0 1 2 3} {
    set anchor [::eco1_inst "u_register_file/read_data\\\[[expr {12 + $n}]\\\]\$_DFFE_PP_"]
    set nearest [lindex [lsort -integer -index 0 [lmap source $resets { list [::eco1_distance $anchor $source] $source }]] 0 1]
    foreach pin {RESET_B SCE} { [$flop($n) findITerm $pin] connect [[$nearest findITerm $pin] getNet] }
    ::eco1_place $flop($n) [$anchor getLocation]
}
set pending {}
foreach inst $::new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} { lappend pending $inst }
}
while {[llength $pending]} {
    set next {}
    foreach inst $pending {
        set placed 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] { if {[[$other getInst] getPlacementStatus] ne "NONE" && [$other getInst] ne $inst} { set placed 1 } }
        }
        if {$placed} { ::eco1_place $inst } else { lappend next $inst }
    }
    if {[llength $next] == [llength $pending]} { utl::error FLW 966 "eco1: cells without a placed neighbour" }
    set pending $next
}

# Clock last, once the flip-flops have their sites. A leaf takes a flag only below the fanout limit of 8.
set leaves {}
foreach source $sources {
    set net [[$source findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set leaves [$net getName] [$iterm getInst] }
    }
}
foreach n {0 1 2 3} {
    set order [lsort -integer -index 0 [lmap {name driver} $leaves { list [::eco1_distance $flop($n) $driver] $name }]]
    set nearest ""
    foreach item $order {
        set net [$block findNet [lindex $item 1]]
        set fanout 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr fanout } }
        if {$fanout < 8} {
            set nearest $net
            break
        }
    }
    if {$nearest eq ""} { utl::error FLW 970 "eco1: no leaf of the register file's tree has room for a flag" }
    [$flop($n) findITerm CLK] connect $nearest
    puts "eco1: [$flop($n) getName] clocked by [$nearest getName] ([expr {$fanout + 1}] sinks)"
}

# SCAN
# Each flag joins its chain after the nearest register-file flip-flop of the clk chain: it takes that one's
# successor's scan input, and its own output drives the successor
foreach n {0 1 2 3} {
    set order [lsort -integer -index 0 [lmap source $sources { list [::eco1_distance $flop($n) $source] $source }]]
    foreach item $order {
        set before [lindex $item 1]
        set chain_net [[$before findITerm Q] getNet]
        set after ""
        foreach iterm [$chain_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set after $iterm }
        }
        # A register whose output also leaves the block ends a chain, and is passed over
        if {$after ne "" && [llength [$chain_net getBTerms]] == 0} break
    }
    [$flop($n) findITerm SCD] connect $chain_net
    $after disconnect
    $after connect [[$flop($n) findITerm Q] getNet]
    puts "eco1: [$flop($n) getName] in the chain between [$before getName] and [[$after getInst] getName]"
    lappend sources $flop($n)
}

global_connect
set handle [open $::env(RESULTS_DIR)/eco1_replaced.txt w]
puts $handle [join $::replaced \n]
close $handle
puts "eco1: [llength $::replaced] fill and decap cells replaced"
check_placement -verbose
::eco1_save 5_eco1_1_edit

# ROUTING
# Every net whose pins changed loses its wires and is routed again
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [::eco1_net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
}
puts "eco1: $changed nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
::eco1_save 5_eco1_2_grt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
::eco1_save 5_eco1_3_route

# ANTENNAS
set pass 0
while {[check_antennas] && $pass < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr pass
}
puts "eco1: $pass rounds of antenna repair"
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} { utl::error FLW 968 "eco1: the design has unrouted nets" }
::eco1_save 5_eco1_4_antennas

# FILL AND SUPPLIES
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
