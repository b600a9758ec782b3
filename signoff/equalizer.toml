include = "signoff/equalizer.limits.toml"
design = "design.json"
# Routing, extraction and the decks on a 4.5 mm2 die take several times the default time-outs
patience = 3

[vars]
# The flow variant "eco" is the routed database after its last repair
results = "build/equalizer/results/ihp-sg13g2/equalizer/base"
final = "build/equalizer/results/ihp-sg13g2/equalizer/eco"
partition = "build/carrier_equalizer/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/equalizer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/equalizer.shift.sdc"]

# PORT BUDGETS IN SHIFT
# The shift SDC keeps the functional port delays, held here to the same budgets
[[timing.port]]
name = "c*_in_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "c*_out_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# TEST PINS
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops at the floorplan and stitched into chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge_tag", "u_register_file.idle", "u_register_file.state[4]", "u_register_port.outgoing_request"]
reason = "the request, its acknowledge with the echoed tag, the idle flag and the in-reset flag cross by two-flop synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_synchronizer.first_stage", "u_reset_synchronizer.second_stage"]
reason = "rst_n asserts asynchronously and is released through the clk domain's synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_register_port.u_reset_synchronizer.first_stage", "u_register_port.u_reset_synchronizer.second_stage"]
reason = "reg_rst_n asserts asynchronously and is released through the reg_clk domain's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "the read data are held until the acknowledge, which crosses by synchronizer, is seen in the reg_clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_tag", "u_register_port.request_write", "u_register_port.request_data", "u_register_port.request_address"]
to = ["u_register_file.tag", "u_register_file.memory_write", "u_register_file.data", "u_register_file.address"]
reason = "the request's tag, address and data are held stable and taken once the request has crossed by synchronizer"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "carrier_equalizer"
lef = "$partition/carrier_equalizer.lef"
gds = "$partition/carrier_equalizer.gds"
lib = { slow = "$partition/carrier_equalizer_slow.lib", typical = "$partition/carrier_equalizer_typ.lib", fast = "$partition/carrier_equalizer_fast.lib" }

# POWER BUDGET
# Release 1.2 signed off at 120.07 mW (T18); the block's power is held at least 5% below that, on the same
# workload, with each partition counted at its own run's figure
[[goal]]
figure = "power_mw"
max = 114.0

# Setup headroom for the wire to a spare cell (the specification's section "Spare cells")
[[goal]]
figure = "setup_slack_ns"
min = 0.10

# POWER
# The top is fed at both ends of every TopMetal2 strap, on the east and west die edges
[power]
sources.VDD = [
    ["TopMetal2", 3.0, 69.14], ["TopMetal2", 1673.96, 69.14],
    ["TopMetal2", 3.0, 144.74], ["TopMetal2", 1673.96, 144.74],
    ["TopMetal2", 3.0, 220.34], ["TopMetal2", 1673.96, 220.34],
    ["TopMetal2", 3.0, 295.94], ["TopMetal2", 1673.96, 295.94],
    ["TopMetal2", 3.0, 371.54], ["TopMetal2", 1673.96, 371.54],
    ["TopMetal2", 3.0, 447.14], ["TopMetal2", 1673.96, 447.14],
    ["TopMetal2", 3.0, 522.74], ["TopMetal2", 1673.96, 522.74],
    ["TopMetal2", 3.0, 598.34], ["TopMetal2", 1673.96, 598.34],
    ["TopMetal2", 3.0, 673.94], ["TopMetal2", 1673.96, 673.94],
    ["TopMetal2", 3.0, 749.54], ["TopMetal2", 1673.96, 749.54],
    ["TopMetal2", 3.0, 825.14], ["TopMetal2", 1673.96, 825.14],
    ["TopMetal2", 3.0, 900.74], ["TopMetal2", 1673.96, 900.74],
    ["TopMetal2", 3.0, 976.34], ["TopMetal2", 1673.96, 976.34],
    ["TopMetal2", 3.0, 1051.94], ["TopMetal2", 1673.96, 1051.94],
    ["TopMetal2", 3.0, 1127.54], ["TopMetal2", 1673.96, 1127.54],
    ["TopMetal2", 3.0, 1203.14], ["TopMetal2", 1673.96, 1203.14],
    ["TopMetal2", 3.0, 1278.74], ["TopMetal2", 1673.96, 1278.74],
    ["TopMetal2", 3.0, 1354.34], ["TopMetal2", 1673.96, 1354.34],
    ["TopMetal2", 3.0, 1429.94], ["TopMetal2", 1673.96, 1429.94],
    ["TopMetal2", 3.0, 1505.54], ["TopMetal2", 1673.96, 1505.54],
    ["TopMetal2", 3.0, 1581.14], ["TopMetal2", 1673.96, 1581.14],
    ["TopMetal2", 3.0, 1656.74], ["TopMetal2", 1673.96, 1656.74],
    ["TopMetal2", 3.0, 1732.34], ["TopMetal2", 1673.96, 1732.34],
    ["TopMetal2", 3.0, 1807.94], ["TopMetal2", 1673.96, 1807.94],
    ["TopMetal2", 3.0, 1883.54], ["TopMetal2", 1673.96, 1883.54],
    ["TopMetal2", 3.0, 1959.14], ["TopMetal2", 1673.96, 1959.14],
    ["TopMetal2", 3.0, 2034.74], ["TopMetal2", 1673.96, 2034.74],
    ["TopMetal2", 3.0, 2110.34], ["TopMetal2", 1673.96, 2110.34],
    ["TopMetal2", 3.0, 2185.94], ["TopMetal2", 1673.96, 2185.94],
    ["TopMetal2", 3.0, 2261.54], ["TopMetal2", 1673.96, 2261.54],
    ["TopMetal2", 3.0, 2337.14], ["TopMetal2", 1673.96, 2337.14],
    ["TopMetal2", 3.0, 2412.74], ["TopMetal2", 1673.96, 2412.74],
    ["TopMetal2", 3.0, 2488.34], ["TopMetal2", 1673.96, 2488.34],
    ["TopMetal2", 3.0, 2563.94], ["TopMetal2", 1673.96, 2563.94],
    ["TopMetal2", 3.0, 2639.54], ["TopMetal2", 1673.96, 2639.54],
]
sources.VSS = [
    ["TopMetal2", 3.0, 31.34], ["TopMetal2", 1673.96, 31.34],
    ["TopMetal2", 3.0, 106.94], ["TopMetal2", 1673.96, 106.94],
    ["TopMetal2", 3.0, 182.54], ["TopMetal2", 1673.96, 182.54],
    ["TopMetal2", 3.0, 258.14], ["TopMetal2", 1673.96, 258.14],
    ["TopMetal2", 3.0, 333.74], ["TopMetal2", 1673.96, 333.74],
    ["TopMetal2", 3.0, 409.34], ["TopMetal2", 1673.96, 409.34],
    ["TopMetal2", 3.0, 484.94], ["TopMetal2", 1673.96, 484.94],
    ["TopMetal2", 3.0, 560.54], ["TopMetal2", 1673.96, 560.54],
    ["TopMetal2", 3.0, 636.14], ["TopMetal2", 1673.96, 636.14],
    ["TopMetal2", 3.0, 711.74], ["TopMetal2", 1673.96, 711.74],
    ["TopMetal2", 3.0, 787.34], ["TopMetal2", 1673.96, 787.34],
    ["TopMetal2", 3.0, 862.94], ["TopMetal2", 1673.96, 862.94],
    ["TopMetal2", 3.0, 938.54], ["TopMetal2", 1673.96, 938.54],
    ["TopMetal2", 3.0, 1014.14], ["TopMetal2", 1673.96, 1014.14],
    ["TopMetal2", 3.0, 1089.74], ["TopMetal2", 1673.96, 1089.74],
    ["TopMetal2", 3.0, 1165.34], ["TopMetal2", 1673.96, 1165.34],
    ["TopMetal2", 3.0, 1240.94], ["TopMetal2", 1673.96, 1240.94],
    ["TopMetal2", 3.0, 1316.54], ["TopMetal2", 1673.96, 1316.54],
    ["TopMetal2", 3.0, 1392.14], ["TopMetal2", 1673.96, 1392.14],
    ["TopMetal2", 3.0, 1467.74], ["TopMetal2", 1673.96, 1467.74],
    ["TopMetal2", 3.0, 1543.34], ["TopMetal2", 1673.96, 1543.34],
    ["TopMetal2", 3.0, 1618.94], ["TopMetal2", 1673.96, 1618.94],
    ["TopMetal2", 3.0, 1694.54], ["TopMetal2", 1673.96, 1694.54],
    ["TopMetal2", 3.0, 1770.14], ["TopMetal2", 1673.96, 1770.14],
    ["TopMetal2", 3.0, 1845.74], ["TopMetal2", 1673.96, 1845.74],
    ["TopMetal2", 3.0, 1921.34], ["TopMetal2", 1673.96, 1921.34],
    ["TopMetal2", 3.0, 1996.94], ["TopMetal2", 1673.96, 1996.94],
    ["TopMetal2", 3.0, 2072.54], ["TopMetal2", 1673.96, 2072.54],
    ["TopMetal2", 3.0, 2148.14], ["TopMetal2", 1673.96, 2148.14],
    ["TopMetal2", 3.0, 2223.74], ["TopMetal2", 1673.96, 2223.74],
    ["TopMetal2", 3.0, 2299.34], ["TopMetal2", 1673.96, 2299.34],
    ["TopMetal2", 3.0, 2374.94], ["TopMetal2", 1673.96, 2374.94],
    ["TopMetal2", 3.0, 2450.54], ["TopMetal2", 1673.96, 2450.54],
    ["TopMetal2", 3.0, 2526.14], ["TopMetal2", 1673.96, 2526.14],
    ["TopMetal2", 3.0, 2601.74], ["TopMetal2", 1673.96, 2601.74],
]
