# The gate that drives one flip-flop in carrier 2 fifty times slower, as a path that only the flat design shows
set endpoint [lindex [get_pins u_carrier2/*/D] 0]
set driver [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]
set_timing_derate -late 50.0 -cell_delay [get_cells -of_objects $driver]
puts "case: [get_full_name $driver] fifty times slower, ahead of [get_full_name $endpoint]"
