# csc_top: the parts that both grades' configurations share, on one layout built at 8.0 ns
patience = 4

[vars]
stage = "6_final"                 # -D stage=3_place judges a placed database while working
results = "build/flow/results/ihp-sg13g2/csc_top/base"
lane = "build/flow/results/ihp-sg13g2/csc_lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "csc_lane"
lef = "$lane/csc_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/csc_lane_slow.lib", typical = "$lane/csc_lane_typ.lib", fast = "$lane/csc_lane_fast.lib" }
# Both grades sign off the same lane GDS, so the lane run of the same grade is named here. Otherwise the levels
# check takes the newest report under build/signoff on that GDS, whichever grade wrote it.
report = "build/signoff/$lane_run/report.json"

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
reason = "each domain's reset-active level is synchronized into the other domains and clears their side of its handshakes; the pixel level's synchronizer in the fabric domain has no reset, since STATUS also shows it"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_regfile.command_request", "u_control.u_pix_control.command_answer", "u_control.u_regfile.config_request", "u_control.u_pix_control.config_answer", "u_control.u_tap.start_toggle", "u_control.u_mbist.status_request", "u_control.u_tap.status_answer"]
reason = "request and answer toggles of the command, configuration, MBIST start and MBIST status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_pix_control.run", "u_control.u_pix_control.status_tables_valid", "u_control.u_mbist.busy", "u_input_stage.pipe_empty", "u_control.u_pix_control.config_held"]
reason = "status levels of the pixel side, read by the register file's CTRL and STATUS; their synchronizers have no reset, so they follow the pixel side through a fabric reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regfile.command_address", "u_control.u_regfile.command_data", "u_control.u_regfile.command_index", "u_control.u_regfile.command_config"]
reason = "the command word is held from the request toggle until its answer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_pix_control.answer_error", "u_control.u_pix_control.answer_data"]
reason = "the answer is held from the answer toggle until the next command"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regfile.config_ink_limit", "u_control.u_regfile.config_tag_map"]
reason = "the configuration copy is held from its request toggle until its answer, which the pixel side gives when it takes the copy"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_mbist.status_word"]
reason = "the MBIST status word is held from its request toggle until the TAP's answer"
