if {![info exists sdc_mode]} { set sdc_mode flow }

# MODE
# The flow times func with scan_en left free, so the shift paths get hold repair. It keeps test_mode at 0,
# because the reset bypass would otherwise time rst_n onto every flip-flop at the func period.
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
    set reg_clk_period 40.0
} else {
    set clk_period 7.273
    set reg_clk_period 20.0
}

# CLOCK clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# CLOCK reg_clk
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# TEST PINS BY MODE
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]   ;# shift: every chain shifts
    set_case_analysis 1 [get_ports test_mode] ;# shift: clock gates open, resets taken from the pins
} elseif {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]   ;# func: no scan path is live
    set_case_analysis 0 [get_ports test_mode] ;# func: resets through their synchronizers, clock gates by enable
} else {
    set_case_analysis 0 [get_ports test_mode] ;# flow: the reset bypass is timed in shift at 40 ns only
}

# OPERATING CONDITIONS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
# The timing views leave the clock pins' driver out, because the timing model would add its delay to every arc
if {$sdc_mode eq "views"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

# PORT BUDGETS, clk
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Samples and equalized outputs of the four carriers
set samples [get_ports {c*_in_i[*] c*_in_q[*] c*_in_valid}]
set_input_delay {*}$clk_outside -max 2.9 $samples
set_input_delay {*}$clk_outside -min 0.0 $samples
set results [get_ports {c*_out_i[*] c*_out_q[*] c*_out_dec_i[*] c*_out_dec_q[*] c*_out_valid}]
set_output_delay {*}$clk_outside -max 3.6 $results
set_output_delay {*}$clk_outside -min 0.0 $results

# Test pins, held like the samples. Chains 0 to 16 shift on clk; the top's chain 17 shifts on reg_clk.
set clk_chains {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend clk_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test_in [get_ports [concat {scan_en test_mode} [lsearch -all -inline $clk_chains scan_in*]]]
set_input_delay {*}$clk_outside -max 2.9 $test_in
set_input_delay {*}$clk_outside -min 0.0 $test_in

# The tester changes scan_en only with its 40 ns shift clock stopped, and settles it four clk periods ahead of
# the budget of the other test pins (interface, test pins). The flow times it from that arrival, a port budget
# like the others; the signed-off modes hold it by case analysis.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$clk_outside -max [expr {2.9 - 4 * $clk_period}] [get_ports scan_en]
}
set test_out [get_ports [lsearch -all -inline $clk_chains scan_out*]]
set_output_delay {*}$clk_outside -max 3.6 $test_out
set_output_delay {*}$clk_outside -min 0.0 $test_out

# PORT BUDGETS, reg_clk
set reg_outside [at_mean_arrival reg_clk]
set requests [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 9.0 $requests
set_input_delay {*}$reg_outside -min 0.0 $requests
set answers [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 9.0 $answers
set_output_delay {*}$reg_outside -min 0.0 $answers

# The top's reg_clk scan chain, held like the other test pins
set_input_delay {*}$reg_outside -max 2.9 [get_ports {scan_in[17]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$reg_outside -max 3.6 [get_ports {scan_out[17]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[17]}]

# RESETS
# Both resets assert asynchronously and are released through two-flop synchronizers. Their delays only
# keep the inputs constrained, and the bounds below replace the recovery and removal checks.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
if {$sdc_mode eq "shift"} {
    set reset_bound 20.0
} else {
    set reset_bound 7.0
}

# rst_n is asynchronous to clk: its assertion must reach the synchronizer, and in shift every flip-flop, within the bound
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
# rst_n is asynchronous to clk, so it has no hold relation to the clock
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous to reg_clk: its assertion must reach the front end within the bound
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reset_bound
# reg_rst_n is asynchronous to reg_clk, so it has no hold relation to the clock
set_false_path -hold -from [get_ports reg_rst_n]

# CROSSINGS BETWEEN clk AND reg_clk
# The request crosses by synchronizer while the held address and data are taken as qualified data two
# clk cycles later. One clk period bounds the skew between them.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 7.0
# The clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and idle flags cross by synchronizer and the read data are held until the acknowledge
# has been seen two reg_clk cycles later. One clk period bounds the skew between them.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 7.0
# The clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# SCAN ENABLE IN THE FLOW
# flow: scan_en is held by the tester in both signed-off modes, and the bound between clk and reg_clk above
# would otherwise time it onto the register port's flip-flops at one clk period
if {$sdc_mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]
}
