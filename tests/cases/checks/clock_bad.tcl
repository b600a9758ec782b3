# The clock buffer that drives one flip-flop in carrier 1 forty times slower
set sink [lindex [get_pins u_carrier1/*/CLK] 0]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set_timing_derate -late 40.0 -cell_delay [get_cells -of_objects $driver]
puts "case: [get_full_name $driver] forty times slower, ahead of [get_full_name $sink]"
