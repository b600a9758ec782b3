if {![info exists sdc_mode]} { set sdc_mode flow }

# MODE
# The flow times func with scan_en left free, so the shift paths get hold repair. It keeps test_mode at 0,
# because the reset bypass would otherwise time rst_n onto every flip-flop at the func period.
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period 7.273
}

# CLOCK clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST PINS BY MODE
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]   ;# shift: every chain shifts
    set_case_analysis 1 [get_ports test_mode] ;# shift: clock gates open, reset taken from the pin
} elseif {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]   ;# func: no scan path is live
    set_case_analysis 0 [get_ports test_mode] ;# func: reset through its register, clock gates by enable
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
# The timing views leave the clock pin's driver out, because the timing model would add its delay to every arc
if {$sdc_mode eq "views"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples from the west pins: the top's 2.9 ns outside, plus 0.6 ns for its pin buffer and the spine crossing
set samples [get_ports {in_i[*] in_q[*] in_valid}]
set_input_delay {*}$outside -max 3.5 $samples
set_input_delay {*}$outside -min 0.0 $samples

# Outputs to the east pins: the top's 3.6 ns outside, plus 0.5 ns for its wire and pin buffer
set results [get_ports {out_i[*] out_q[*] out_dec_i[*] out_dec_q[*] out_valid}]
set_output_delay {*}$outside -max 4.1 $results
set_output_delay {*}$outside -min 0.0 $results

# Update engine, monitor and register file in the south band: flop to flop along up to 2.6 mm of spine.
# The top keeps 4.8 ns for clock to output and the repeated wire, the partition 2.25 ns to its pin register.
set engine_in [get_ports {coef_write coef_addr[*] coef_data[*] coef_swap acc_read acc_addr[*] cfg_run cfg_qam[*] cfg_step[*] rst_n}]
set_input_delay {*}$outside -max 4.8 $engine_in
set_input_delay {*}$outside -min 0.0 $engine_in
set engine_out [get_ports {coef_bank swap_overrun acc_ready acc_data[*] err_valid err_i[*] err_q[*]}]
set_output_delay {*}$outside -max 4.8 $engine_out
set_output_delay {*}$outside -min 0.0 $engine_out

# Test pins, wired through the spine from the top's mid-south pins
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 4.8 $test_in
set_input_delay {*}$outside -min 0.0 $test_in

# The tester changes scan_en only with its 40 ns shift clock stopped, and settles it four clk periods ahead of
# the budget of the other test pins (interface, test pins). The flow times it from that arrival, a port budget
# like the others; the signed-off modes hold it by case analysis.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$outside -max [expr {4.8 - 4 * $clk_period}] [get_ports scan_en]
}
set_output_delay {*}$outside -max 4.8 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
