source $::env(VIEWS_READ_BACK)
read_liberty $model
if {[llength [get_lib_cells -quiet */$design]] != 1} {
    puts "error no cell $design in [file tail $model]"
    exit 1
}

# WRAPPER
# The model is placed in a wrapper as the modem top places the block, with every port on a wire to its own pin
read_verilog $wrapper
link_design views_wrapper
set block [get_cells block]

# CLOCKS
foreach {name period setup hold} $clocks {
    create_clock -name $name -period $period [get_ports $name]
    set_clock_uncertainty -setup $setup [get_clocks $name]
    set_clock_uncertainty -hold $hold [get_clocks $name]
}
set_propagated_clock [all_clocks]

# ARCS AND CONSTRAINTS
# The wires from the wrapper's ports are edges too, so only the model's own arcs are counted
foreach pin [get_pins block/*] {
    set arcs 0
    foreach edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] {
        if {[$edge role] ne "wire"} {
            incr arcs
        }
    }
    puts "arcs [get_property $pin lib_pin_name] $arcs"
}

# CLOCK INSERTION
# The wrapper adds no delay before the pin, so the latency that OpenSTA reports is the model's own insertion
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
set clock ""
set edge ""
set insertion {}
foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late] && $clock ne "" && $edge ne ""} {
        puts "insertion $clock $edge $early $late"
        dict set insertion $clock $edge [list $early $late]
    }
}

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the block's registers, which the modem top balances to
# the middle of the model's rising insertion
foreach {port direction name late early} $budgets {
    set mean 0.0
    if {[dict exists $insertion $name rise]} {
        set mean [expr {([lindex [dict get $insertion $name rise] 0] + [lindex [dict get $insertion $name rise] 1]) / 2}]
    }
    if {$direction eq "input"} {
        set_input_delay -clock $name -max [expr {$late + $mean}] [get_ports $port]
        set_input_delay -clock $name -min [expr {$early + $mean}] [get_ports $port]
    } else {
        set_output_delay -clock $name -max [expr {$late - $mean}] [get_ports $port]
        set_output_delay -clock $name -min [expr {$early - $mean}] [get_ports $port]
    }
}
foreach {port direction name late early} $budgets {
    set endpoint [expr {$direction eq "input" ? [get_pins block/$port] : [get_ports $port]}]
    puts "slack $port [get_property $endpoint slack_max] [get_property $endpoint slack_min]"
}
puts "read back done"
