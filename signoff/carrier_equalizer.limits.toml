# One carrier's equalizer partition, placed four times, from its specification.
kind = "block"
kit = "ihp-sg13g2"

# Planned size, about 17,500 cells
cells = 17500

[limits]
# 3% per rail shared between levels: 1.5% here, 1.5% in equalizer
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCK, FUNCTIONAL MODE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.273
uncertainty_ns = [0.05, 0.22]

# CLOCK, SCAN SHIFT AT 25 MHZ
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# OUTLINE AT RTL FREEZE
# 1,500.80 x 602.12 um gives 54% in the partition (53.6% measured, run P9); about 1% is left for closure
[[goal]]
figure = "die_area_um2"
max = 912000
