# csc_top: the L-shaped top with its four hardened lanes
include = "signoff/csc_top.limits.toml"
design = "designs/csc_top.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/csc_top/base"
lane = "build/flow/results/ihp-sg13g2/csc_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "csc_lane"
lef = "$lane/csc_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/csc_lane_slow.lib", typical = "$lane/csc_lane_typ.lib", fast = "$lane/csc_lane_fast.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/csc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/csc_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/csc_top.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the project's script after global placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
