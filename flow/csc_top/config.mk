# csc_top: the L-shaped top, with the four lanes as hardened blocks

CSC_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CSC_ROOT := $(abspath $(CSC_TOP_DIR)/../..)
export CSC_FLOW_DIR := $(abspath $(CSC_TOP_DIR)/..)
include $(CSC_FLOW_DIR)/sizes.mk

export PLATFORM = ihp-sg13g2
export PDK_ROOT ?= /opt/pdk
export DESIGN_NAME = csc_top
export DESIGN_NICKNAME = csc_top

# sources, with the lane as a black box
# The SRAM's Liberty is read in synthesis only so that the lane's sources, which the front end parses
# in full, name a known cell.
export SYNTH_HDL_FRONTEND = slang
# CSC_RTL_DIR can name a snapshot of the RTL, so that a run is not fed files half edited.
CSC_RTL_DIR ?= $(CSC_ROOT)/rtl
export VERILOG_FILES ?= $(sort $(wildcard $(CSC_RTL_DIR)/*.sv))
export SYNTH_BLACKBOXES = csc_lane
export SDC_FILE ?= $(CSC_ROOT)/constraints/csc_top.sdc
export CSC_SDC = $(CSC_ROOT)/constraints/csc_top.sdc
export CSC_SDC_MODE = flow
CSC_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_LIBS = $(CSC_SRAM_LIB)

# lane abstract and GDS from the lane's own routed run, one Liberty view a corner
CSC_LANE_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/csc_lane/base
export ADDITIONAL_LEFS = $(CSC_LANE_RESULTS)/csc_lane.lef
export ADDITIONAL_GDS = $(CSC_LANE_RESULTS)/6_final.gds

# corners: slow for setup, fast for hold, both loaded in every repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CSC_LANE_RESULTS)/csc_lane_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CSC_LANE_RESULTS)/csc_lane_fast.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CSC_SRAM_LIB)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CSC_LANE_RESULTS)/csc_lane_typ.lib

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
# The pixel clock's period is the built grade's from the constraints, unless a variant sets another.
CSC_PIXEL_PERIOD ?= $(shell echo 'source $(CSC_ROOT)/constraints/pixel_clock.tcl; puts $$pixel_period' | tclsh)
export CSC_PIXEL_PERIOD := $(CSC_PIXEL_PERIOD)
export ABC_CLOCK_PERIOD_IN_PS := $(shell awk 'BEGIN { printf "%.0f", $(CSC_PIXEL_PERIOD) * 1000 }')
export REMOVE_ABC_BUFFERS = 1

# outline: the die is the L's bounding box, the notch in its northeast corner is blocked by script
CSC_DIE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", $(CSC_WEST_COLUMN) + $(CSC_LANE_WIDTH) + $(CSC_EAST_COLUMN) }')
export CSC_LOWER_LEG := $(shell awk 'BEGIN { printf "%.2f", $(CSC_SOUTH_MARGIN) + 4 * $(CSC_LANE_HEIGHT) + 3 * $(CSC_CHANNEL) + $(CSC_NORTH_MARGIN) }')
CSC_DIE_HEIGHT := $(shell awk 'BEGIN { h = $(CSC_LOWER_LEG) / 0.65 / 3.78; n = int(h); if (n < h) n++; printf "%.2f", n * 3.78 }')
export CSC_NOTCH_X := $(shell awk 'BEGIN { printf "%.2f", 0.48 * int(0.6 * $(CSC_DIE_WIDTH) / 0.48 + 0.5) }')
# Nothing of the block comes nearer the notch than this (specification, section Outline).
export CSC_NOTCH_CLEARANCE = 2.88
export DIE_AREA = 0 0 $(CSC_DIE_WIDTH) $(CSC_DIE_HEIGHT)
export CORE_AREA = 2.88 3.78 $(shell awk 'BEGIN { printf "%.2f %.2f", $(CSC_DIE_WIDTH) - 2.88, $(CSC_DIE_HEIGHT) - 3.78 }')

# floorplan
export MAKE_TRACKS = $(CSC_FLOW_DIR)/common/tracks.tcl
export LAYER_PARASITICS_FILE = $(CSC_TOP_DIR)/layer_rc.tcl
export FASTROUTE_TCL = $(CSC_TOP_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CSC_TOP_DIR)/floorplan.tcl
export CSC_SCAN_EXCLUDE = u_control/u_tap/*
export IO_CONSTRAINTS = $(CSC_TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CSC_TOP_DIR)/lanes.tcl
export MACRO_PLACE_HALO = 2.88 3.78
export TAPCELL_TCL = $(CSC_TOP_DIR)/rows.tcl
export PDN_TCL = $(CSC_TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(CSC_TOP_DIR)/pdn_finish.tcl

# routing layers
# Signals stop at TopMetal1, so that none runs beside the wide TopMetal2 straps (TM2.bR); the lanes
# block every layer up to TopMetal1, so the top's signals keep to the columns and channels.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement, with the scan chains stitched after global placement and setup repaired after resizing
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 0.1
# Hold repair after global routing took the port paths of cmyk_ready down to +0.04 ns of setup, which the
# sign-off read as -0.165 ns: the flow's two-corner session takes one port reference pin for both corners
# (66 ps early at the slow corner) and times global-route wires. Repair therefore keeps 0.3 ns of setup.
export SETUP_SLACK_MARGIN = 0.3
# Routed, some nets to the lanes came out up to 17% over their buffers' 300 fF limit at the slow corner,
# which the corner's estimate covers only in part, so repair also keeps a margin on capacitance. At 20% one
# tag decode net still came out at 310 fF on the 529.20 um lanes.
export CAP_MARGIN = 30
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(CSC_TOP_DIR)/global_place_post.tcl
# spare cells for metal-only ECOs, added once the chains are stitched
export PRE_RESIZE_TCL = $(CSC_FLOW_DIR)/common/spare_cells.tcl
export POST_RESIZE_TCL = $(CSC_FLOW_DIR)/common/repair_setup.tcl
export CSC_PLACE_FIXUP = $(CSC_TOP_DIR)/notch_clear.tcl
export POST_DETAIL_PLACE_TCL = $(CSC_FLOW_DIR)/common/place_report.tcl

# clock tree: the kit's fanout limit of 8 holds on clocks too, and the lanes' clock pins are sinks
# with the insertion delay of their views
# CTS_ARGS stands in for the flags that the stock script builds from these variables, so it repeats them.
# The tree builder gives no non-default rule. The upper clock nets get the project's own before global
# routing (common/clock_spacing.tcl).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# The top's buffers stand every 200 um, and its clock nets are routed and estimated on Metal4 and above
# (fastroute.tcl, layer_rc.tcl), so that the long runs around the lanes to their clock pins come out shorter.
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CSC_FLOW_DIR)/common/post_cts.tcl

# global and detailed routing, with the spacing rule on the upper clock nets, which the route stage then checks
export PRE_GLOBAL_ROUTE_TCL = $(CSC_TOP_DIR)/global_route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(CSC_TOP_DIR)/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(CSC_FLOW_DIR)/common/clock_spacing_check.tcl

# fill: plain fill cells, since the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# routed-database repair: hold padding target of endpoints other than scan links (flow/common/eco.tcl)
export CSC_ECO_HOLD_TARGET = 0.060
# and the flat block's hold under Liberty 0.1.4 at every top endpoint, with room for the wires that the
# repair routes again (a trial at 0.030 on release 2.0's routed top came out at +0.019 ns)
export CSC_ECO_FLAT_TARGET = 0.045
