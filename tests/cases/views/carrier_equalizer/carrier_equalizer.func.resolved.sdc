create_clock -name clk -period 7.2730 [get_ports {clk}]
set_clock_uncertainty -setup 0.2200 clk
set_clock_uncertainty -hold 0.0500 clk
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {read_request$_DFF_PN0_/CLK}] [get_ports {in_valid}]
set_input_delay 3.5000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {read_request$_DFF_PN0_/CLK}] [get_ports {in_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {read_request$_DFF_PN0_/CLK}] [get_ports {out_valid}]
set_output_delay 4.1000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {read_request$_DFF_PN0_/CLK}] [get_ports {out_valid}]
