include = "signoff/equalizer.limits.toml"
design = "design.json"

[vars]
results = "build/equalizer/results/ihp-sg13g2/equalizer/base"
partition = "build/carrier_equalizer/results/ihp-sg13g2/carrier_equalizer/base"

[files]
synth = "$results/1_2_yosys.v"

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

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "carrier_equalizer"
lef = "$partition/carrier_equalizer.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/carrier_equalizer_slow.lib", typical = "$partition/carrier_equalizer_typ.lib", fast = "$partition/carrier_equalizer_fast.lib" }
