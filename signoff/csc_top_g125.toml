# csc_top_g125: the L-shaped top at 125 MHz, on the layout that csc_top signs off at 115 MHz
include = ["signoff/csc_top_g125.limits.toml", "signoff/csc_top_common.toml"]
design = "designs/csc_top_g125.json"

[vars]
grade_sdc = "constraints/csc_top_g125.sdc"
lane_run = "csc_lane_g125"
