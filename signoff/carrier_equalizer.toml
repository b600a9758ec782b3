include = "signoff/carrier_equalizer.limits.toml"
design = "designs/carrier_equalizer.json"

[vars]
# The flow variant "eco" is the routed database after its last repair
results = "build/carrier_equalizer/results/ihp-sg13g2/carrier_equalizer/base"
final = "build/carrier_equalizer/results/ihp-sg13g2/carrier_equalizer/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# POWER
# The partition is tested where it stands, so its activity is carrier 0's in the top bench's workload
[power]
workload = "test=workload"

# The partition's share of the block's power budget of 114.0 mW, four times 25.0 mW with 14.0 mW left for
# the top's own cells
[[goal]]
figure = "power_mw"
max = 25.0

# Setup headroom for the wire to a spare cell (the specification's section "Spare cells")
[[goal]]
figure = "setup_slack_ns"
min = 0.10

# PARTITION BENCH
# Drives the partition's own pins, where cfg_step can change at a chosen edge. The top's register port gives no
# cycle-exact control over cfg_step, so the STEP sampling edge is tested here.
[[extra_bench]]
top = "carrier_equalizer_tb"
files = ["tb/carrier/carrier_equalizer_tb.sv"]
plusargs = ["+test=step_sampling"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/carrier_equalizer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/carrier_equalizer.shift.sdc"]

# PORT BUDGETS
# The partition's own budgets, shared out from the top's port delays and the spine's wire
[[timing.port]]
name = "in_*"
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "acc_*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "err_*"
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "swap_overrun"
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops at the floorplan and stitched into chains after global placement"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The bench builds the whole top around the partition, master memory included
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
