# csc_lane: the lane partition, hardened once and placed four times, at 115 MHz
include = ["signoff/csc_lane.limits.toml", "signoff/csc_lane_common.toml"]
design = "designs/csc_lane.json"

[vars]
grade_sdc = "constraints/csc_lane_g115.sdc"
