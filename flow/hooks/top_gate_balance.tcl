# The tree builder treats a clock gate as one more sink of the band's tree and builds the gate's own branch
# below it, so the gated registers come a gate and a branch later than the free ones. Each gate's clock pin
# is moved up the band's tree while the move takes its registers closer to the free registers' mean. The
# first pass runs before the band's root is padded, the second after, when a gate can also climb the padding
# and a gate that ends early gets buffers in front of its clock pin.
set block [ord::get_db_block]
set fanout_limit 8

proc ::gate_registers {gate} {
    return [::top_net_sinks [[$gate findITerm GCLK] getNet]]
}

proc ::mean_of {arrivals pins} {
    set times {}
    foreach pin $pins {
        if {[dict exists $arrivals registers $pin]} { lappend times [dict get $arrivals registers $pin] }
    }
    if {![llength $times]} { return "" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc ::pin_arrival {name} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow] * 1e9}]
}

# GATES AND FREE REGISTERS OF THE BAND
set band_root [$block findInst clock_group_band]
set band_sinks [::top_group_sinks $band_root]
set gates {}
set gated {}
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set pins [::gate_registers $inst]
    if {![llength $pins] || [lsearch -exact $band_sinks [lindex $pins 0]] < 0} continue
    lappend gates $inst
    lappend gated {*}$pins
}
set free {}
foreach pin $band_sinks {
    if {[lsearch -exact $gated $pin] < 0} { lappend free $pin }
}
puts "gate balance: [llength $gates] gates with [llength $gated] registers, [llength $free] free registers in the band"

# MOVES
# A gate can hang on any net above its own whose driver is a tree buffer, the band's root or one of the
# root's padding buffers, which stand in front of the root only in the second pass, and which has a free load.
# Each round takes for each gate the net whose earlier arrival best matches how late its registers are.
proc ::climbable {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return "" }
    set buffer [$driver getInst]
    set name [$buffer getName]
    if {![string match clkbuf* $name] && $name ne "clock_group_band" && ![string match clock_group_band_padding* $name]} {
        return ""
    }
    return $buffer
}

sta::worst_slack_cmd max
set arrivals [::top_clock_arrivals]
set free_mean [::mean_of $arrivals $free]
for {set round 0} {$round < 6} {incr round} {
    set moved 0
    foreach gate $gates {
        set late [expr {[::mean_of $arrivals [::gate_registers $gate]] - $free_mean}]
        set clock_pin [$gate findITerm CLK]
        set now [::pin_arrival [$gate getName]/CLK]
        set best ""
        set best_error [expr {abs($late) - 0.02}]
        set buffer [::climbable [$clock_pin getNet]]
        while {$buffer ne ""} {
            set net [[$buffer findITerm A] getNet]
            set loads 0
            foreach iterm [$net getITerms] { incr loads [$iterm isInputSignal] }
            set error [expr {abs($late - ($now - [::pin_arrival [$buffer getName]/A]))}]
            if {$loads < $fanout_limit && $error < $best_error} {
                set best $net
                set best_error $error
            }
            set buffer [::climbable $net]
        }
        if {$best eq ""} continue
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
    set arrivals [::top_clock_arrivals]
    set free_mean [::mean_of $arrivals $free]
    puts "gate balance: round $round, $moved gates moved up"
}

# PADDING
# In the second pass, one buffer a round in front of each gate that is early by more than half a buffer's delay
set pad_delay 0.10
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < ($::gate_balance_pass eq "padding" ? 4 : 0)} {incr round} {
    set padded 0
    foreach gate $gates {
        set early [expr {$free_mean - [::mean_of $arrivals [::gate_registers $gate]]}]
        if {$early < $pad_delay / 2.0} continue
        lassign [$gate getLocation] x y
        set name "[string map {/ _ \\ {} [ _ ] _ . _} [$gate getName]]_padding_$round"
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [string map {[ \\[ ] \\]} [$gate getName]]/CLK] -buffer_name $name \
            -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr padded
    }
    if {!$padded} break
    estimate_parasitics -placement
    set arrivals [::top_clock_arrivals]
    set free_mean [::mean_of $arrivals $free]
    puts "gate balance: padding round $round, $padded gates padded"
}
foreach gate $gates {
    puts [format "gate balance: %-48s %3d registers, %+.3f ns against the free registers' mean %.3f ns" \
        [$gate getName] [llength [::gate_registers $gate]] \
        [expr {[::mean_of $arrivals [::gate_registers $gate]] - $free_mean}] $free_mean]
}
