# Top level of the four-carrier LMS equalizer, from its specification.
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top level's own cells, about 10,000
cells = 10000

[limits]
# 3% per rail shared between levels: 1.5% here, 1.5% in carrier_equalizer
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.273
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# CLOCKS, SCAN SHIFT AT 25 MHZ
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# SAMPLES AND EQUALIZED OUTPUTS
[[timing.port]]
name = "c*_in_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "c*_out_*"
modes = ["func"]
output_ns = [0.0, 3.6]

# REGISTER PORT
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 9.0]

# THROUGHPUT AND LATENCY, FROM THE TESTBENCH
[[goal]]
figure = "bench_symbol_cycles"
max = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# OUTLINE AT RTL FREEZE
# 1,687.04 x 2,700.02 um on four partitions at 54% (run T9); about 2% is left, for partitions 1% taller
[[goal]]
figure = "die_area_um2"
max = 4640000
