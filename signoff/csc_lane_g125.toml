# csc_lane_g125: the lane partition at 125 MHz, on the layout that csc_lane signs off at 115 MHz
include = ["signoff/csc_lane_g125.limits.toml", "signoff/csc_lane_common.toml"]
design = "designs/csc_lane_g125.json"

[vars]
grade_sdc = "constraints/csc_lane_g125.sdc"
