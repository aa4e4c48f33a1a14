# csc_top: the L-shaped top with its four hardened lanes, at 115 MHz
include = ["signoff/csc_top.limits.toml", "signoff/csc_top_common.toml"]
design = "designs/csc_top.json"

[vars]
grade_sdc = "constraints/csc_top_g115.sdc"
lane_run = "csc_lane"
