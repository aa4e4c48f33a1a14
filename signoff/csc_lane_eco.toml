# csc_lane_eco: the release 1.1 lane with the near-neutral compare, as a metal-only ECO
include = "signoff/csc_lane.limits.toml"
design = "designs/csc_lane_eco.json"

[vars]
results = "build/flow/results/ihp-sg13g2/csc_lane/eco"
base = "build/flow/results/ihp-sg13g2/csc_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.2 is a metal-only ECO: every cell of release 1.1 keeps its master and its place, fill included"

# Every cell of release 1.1 stays where it is, so the change is made from existing gates, tie cells and spares.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO takes the wires off the ten nets whose pins change and routes them with the two new ones. The router
# leaves every other wire as it was (record of the ECO runs), so no other net may change.
[[goal]]
figure = "nets_rerouted"
max = 12

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/csc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/csc_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/csc_lane.sdc"]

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the project's script after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lane chain ends in a lockup latch that opens on the falling edge, so the top's tree can take it"
