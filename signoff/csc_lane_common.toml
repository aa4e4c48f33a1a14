# csc_lane: the parts that both grades' configurations share, on one layout built at 8.0 ns
[vars]
stage = "6_final"                 # -D stage=3_place judges a placed database while working
results = "build/flow/results/ihp-sg13g2/csc_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["$grade_sdc"]

[[mode]]
name = "shift"
sdc = ["$grade_sdc"]

[[mode]]
name = "capture"
sdc = ["$grade_sdc"]

[[mode]]
name = "mbist"
sdc = ["$grade_sdc"]

# The chains leave through a lockup latch that opens on the falling edge, so scan_out launches half a period late.
[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.0]

# lane port budgets, set by the top's floorplan
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Power is full-rate power, in the workload's conversion window, as at the top.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the project's script after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lane chain ends in a lockup latch that opens on the falling edge, so the top's tree can take it"
