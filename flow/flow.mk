# Physical flow targets, included by the project's Makefile
# Each target runs its ORFS stage only when the content of the stage's inputs has changed
# (flow/stage.py keeps the stamps in build/flow/stamps).

FLOW_MK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_STAGE = $(FLOW_PYTHON) $(FLOW_MK_DIR)/stage.py

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-abstract
.PHONY: top-synth top-floorplan top-gpl top-place
.PHONY: ci-lane-gpl

# lane partition
lane-synth:
	$(FLOW_STAGE) lane synth

lane-floorplan: lane-synth
	$(FLOW_STAGE) lane floorplan

lane-gpl: lane-floorplan
	$(FLOW_STAGE) lane gpl

lane-place: lane-gpl
	$(FLOW_STAGE) lane place

lane-abstract: lane-place
	$(FLOW_STAGE) lane abstract

# top, on the lane's abstract from its placed database
top-synth:
	$(FLOW_STAGE) top synth

top-floorplan: top-synth lane-abstract
	$(FLOW_STAGE) top floorplan

top-gpl: top-floorplan
	$(FLOW_STAGE) top gpl

top-place: top-gpl
	$(FLOW_STAGE) top place

# CI: the lane through global placement, failing on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply
ci-lane-gpl: lane-gpl
