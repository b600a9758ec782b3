# DESIGN
set here [file dirname [info script]]
read_liberty $::env(CASE_CELL_LIB)
read_liberty $here/hard_block.lib
read_verilog $here/clock_top.v
link_design clock_top

# CONSTRAINTS
create_clock -name clk -period 5.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 1.0 [get_ports d]
set_output_delay -clock clk 1.0 [get_ports q]
set_load 0.01 [get_ports q]

# TIMER
# The timer's own insertion delay, with the block's internal latency added at its pin and the fall edge's
# waveform time taken off
report_clock_latency -include_internal_latency -digits 4
set timer {}
foreach {edge offset} {rise 0.0 fall 2.5} {
    foreach {side internal} {min 1.0 max 1.5} {
        set flop [get_property [get_pins flop/CLK] arrival_${side}_$edge]
        set block [expr {[get_property [get_pins block/clk] arrival_${side}_$edge] + $internal}]
        dict set timer $edge $side [expr {[tcl::mathfunc::$side $flop $block] - $offset}]
    }
}

# MODEL
set model [file join $::env(CASE_OUT) clock_top.lib]
write_timing_model -library_name clock_top $model
set text [read [open $model]]
set failures 0
set template {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\);}
foreach side {min max} {
    set pattern [string map [list SIDE $side] $template]
    if {![regexp $pattern $text -> rise fall]} {
        puts "FAIL  no ${side}_clock_tree_path arc in [file tail $model]"
        exit 1
    }
    dict set written rise $side $rise
    dict set written fall $side $fall
}
foreach edge {rise fall} {
    foreach side {min max} {
        set expected [dict get $timer $edge $side]
        set found [dict get $written $edge $side]
        set state [expr {abs($found - $expected) < 0.001 ? "pass" : "FAIL"}]
        if {$state eq "FAIL"} { incr failures }
        puts [format "%s  %s_clock_tree_path %s %.4f ns, timer %.4f ns" $state $side $edge $found $expected]
    }
    if {[dict get $written $edge min] > [dict get $written $edge max]} {
        puts [format "FAIL  %s minimum %.4f ns above maximum %.4f ns" $edge [dict get $written $edge min] [dict get $written $edge max]]
        incr failures
    }
}
puts "clock tree path case: $failures failed"
exit [expr {$failures ? 1 : 0}]
