# csc_top_eco: the release 1.1 top over the ECO lanes, with its own metal-only ECO
include = "signoff/csc_top.limits.toml"
design = "designs/csc_top_eco.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/csc_top/eco"
base = "build/flow/results/ihp-sg13g2/csc_top/base"
lane = "build/flow/results/ihp-sg13g2/csc_lane/eco"

[files]
synth = "$base/1_2_yosys.v"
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

# The ECO takes the wire off the one net whose route it changes, and the router leaves every other wire as it
# was (record of the ECO runs), so no other net may change.
[[goal]]
figure = "nets_rerouted"
max = 1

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
hold = { scan_en = 0, scan_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the project's script after global placement; it also rewires the lanes' scan inputs, which a lane ignores while scan_en is low"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "the slave treats SEQ like NONSEQ, and no register has bits 31:30"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "fab_rst_n", "trst_n"]
to = ["u_pix_reset_sync.stage", "u_fab_reset_sync.stage", "u_control.u_tap.u_reset_sync.stage"]
reason = "each reset port is asserted asynchronously and released through the two-stage reset synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_control.u_regfile.early_transfer"]
reason = "the flop that records an address phase while the slave is still held is cleared by the raw fabric reset; the slave reads it only after its synchronized release, two fab_clk cycles later"

[[crossing]]
scheme = "reset"
from = ["u_control.u_pix_control.pix_alive", "u_control.u_regfile.fab_alive", "u_control.u_tap.tap_alive"]
reason = "each domain's reset-active level is synchronized into the other domains and clears their side of its handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_regfile.command_request", "u_control.u_pix_control.command_answer", "u_control.u_regfile.config_request", "u_control.u_pix_control.config_answer", "u_control.u_tap.start_toggle", "u_control.u_mbist.status_request", "u_control.u_tap.status_answer"]
reason = "request and answer toggles of the command, configuration, MBIST start and MBIST status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_pix_control.run", "u_control.u_pix_control.status_tables_valid", "u_control.u_mbist.busy", "u_input_stage.pipe_empty"]
reason = "status levels of the pixel side, read by the register file's STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regfile.command_address", "u_control.u_regfile.command_data", "u_control.u_regfile.command_index"]
reason = "the command word is held from the request toggle until its answer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_pix_control.answer_error", "u_control.u_pix_control.answer_data"]
reason = "the answer is held from the answer toggle until the next command"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regfile.config_ink_limit", "u_control.u_regfile.config_tag_map"]
reason = "the configuration copy is held from its request toggle until its answer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_mbist.status_word"]
reason = "the MBIST status word is held from its request toggle until the TAP's answer"
