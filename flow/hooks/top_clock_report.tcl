# Clock arrivals at the slow corner with derates, each midway between early and late, over both levels.
# A partition's flip-flops are reached at its clock pin's arrival plus the partition's own insertion, which
# its slow Liberty view gives as min_clock_tree_path and max_clock_tree_path.
proc ::top_clock_arrivals {} {
    set lib [lsearch -inline $::env(SLOW_LIB_FILES) *carrier_equalizer_slow.lib]
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set clock_pin [string range $text [string first {pin("clk")} $text] end]
    foreach side {min max} {
        set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)}
        regexp $side$pattern $clock_pin -> inside($side)
    }

    set corner slow
    set arrivals {}
    sta::worst_slack_cmd max
    foreach pin [get_pins -hierarchical */clk] {
        if {[[[$pin instance] cell] name] ne "carrier_equalizer"} continue
        set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner]
        dict set arrivals partitions [sta::get_full_name $pin] [expr {$time * 1e9}]
    }
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set arrivals registers [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]
    }
    foreach pin [get_pins -hierarchical */A_CLK] {
        set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner]
        dict set arrivals memory [sta::get_full_name $pin] [expr {$time * 1e9}]
    }
    # The placement-stage view has no tree inside, so its clock_tree_path arcs describe an unbuffered net.
    # With that view the flow gives the partition's planned insertion instead.
    if {[env_var_exists_and_non_empty PARTITION_CLOCK_INSERTION]} {
        set inside(min) [lindex $::env(PARTITION_CLOCK_INSERTION) 0]
        set inside(max) [lindex $::env(PARTITION_CLOCK_INSERTION) end]
    }
    dict set arrivals inside [list $inside(min) $inside(max)]
    return $arrivals
}

proc ::top_clock_report {arrivals stage} {
    lassign [dict get $arrivals inside] inside_min inside_max
    set registers [dict values [dict get $arrivals registers]]
    set lines [list "clock: $stage, clk at the slow corner with derates, ns from the clk pin"]
    set earliest 1e9
    set latest -1e9
    dict for {pin time} [dict get $arrivals partitions] {
        lappend lines [format "clock: %-22s %6.3f, its flip-flops %6.3f to %6.3f" $pin $time \
            [expr {$time + $inside_min}] [expr {$time + $inside_max}]]
        set earliest [expr {min($earliest, $time + $inside_min)}]
        set latest [expr {max($latest, $time + $inside_max)}]
    }
    dict for {pin time} [dict get $arrivals memory] {
        lappend lines [format "clock: %-22s %6.3f" $pin $time]
        set earliest [expr {min($earliest, $time)}]
        set latest [expr {max($latest, $time)}]
    }
    set ranked [lsort -real -stride 2 -index 1 [dict get $arrivals registers]]
    foreach {pin time} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
        lappend lines [format "clock: register %-50s %6.3f" $pin $time]
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set first [tcl::mathfunc::min {*}$registers]
    set last [tcl::mathfunc::max {*}$registers]
    lappend lines [format "clock: top registers (%d)      %6.3f to %6.3f, mean %6.3f, skew %5.3f" \
        [llength $registers] $first $last $mean [expr {$last - $first}]]
    lappend lines [format "clock: partition insertion from its view %6.3f to %6.3f" $inside_min $inside_max]
    set earliest [expr {min($earliest, $first)}]
    set latest [expr {max($latest, $last)}]
    lappend lines [format "clock: both levels %6.3f to %6.3f, insertion %6.3f (limit 4.6), skew %6.3f (limit 0.6)" \
        $earliest $latest $latest [expr {$latest - $earliest}]]
    set handle [open $::env(REPORTS_DIR)/top_clock_$stage.rpt w]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    close $handle
}

# Register and memory clock pins below a group's root, through the buffers that the tree step added and
# through clock gates
proc ::top_group_sinks {root} {
    set nets [list [[$root findITerm X] getNet]]

    # Clock gates that climbed the root's padding hang on the padding's nets, some behind buffers of their own
    set chain [$root getName]
    set net [[$root findITerm A] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && $driver ne ""} {
        if {![string match [$root getName]_padding* [[$driver getInst] getName]]} break
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [$inst getName] in $chain} continue
            set output [$inst findITerm GCLK]
            if {$output eq "NULL"} { set output [$inst findITerm X] }
            if {$output ne "NULL"} { lappend nets [$output getNet] }
        }
        lappend chain [[$driver getInst] getName]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [::top_net_sinks {*}$nets]
}

proc ::top_net_sinks {args} {
    set found {}
    set nets $args
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                if {[[$iterm getMTerm] getName] in {A CLK}} { lappend nets [$output getNet] }
            } elseif {[$iterm isClocked] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK}} {
                lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

proc ::top_group_mean {arrivals sinks} {
    set times {}
    foreach pin $sinks {
        foreach kind {registers memory} {
            if {[dict exists $arrivals $kind $pin]} { lappend times [dict get $arrivals $kind $pin] }
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
