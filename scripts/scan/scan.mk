# Scan chain definition and shift simulation, included by the project's Makefile
# Both levels are taken from the final databases once both exist and from the placed ones until then, since
# the top is built on one stage of the lane. Either can be named on the command line
# (make scan-sim SCAN_TOP_DB=... SCAN_LANE_DB=...).
SCAN_RESULTS ?= build/flow/results/ihp-sg13g2
SCAN_FINAL = $(wildcard $(SCAN_RESULTS)/csc_lane/base/6_final.odb $(SCAN_RESULTS)/csc_top/base/6_final.odb)
SCAN_STAGE ?= $(if $(word 2,$(SCAN_FINAL)),6_final,3_place)
SCAN_LANE_DB ?= $(SCAN_RESULTS)/csc_lane/base/$(SCAN_STAGE).odb
SCAN_TOP_DB ?= $(SCAN_RESULTS)/csc_top/base/$(SCAN_STAGE).odb
SCAN_VIEWS ?= build/views
SCAN_SIMULATOR ?= verilator
SCAN_THREADS ?= 4
SCAN_CASES ?= tests/cases

.PHONY: scan-def scan-sim

# definition of the lane's and the top's chains, and the trace seen to reject damaged copies
scan-def:
	openroad -python -exit scripts/scan/write_chains.py csc_lane $(SCAN_LANE_DB) --out $(SCAN_VIEWS)/csc_lane.scan_chains
	openroad -python -exit scripts/scan/write_chains.py csc_top $(SCAN_TOP_DB) --lane $(SCAN_LANE_DB) \
	  --out $(SCAN_VIEWS)/csc_top.scan_chains
	openroad -python -exit scripts/scan/write_chains.py csc_top $(SCAN_TOP_DB) --lane $(SCAN_LANE_DB) --self-test

# shift through all twelve chains, and the same simulation seen to fail on damaged netlists
scan-sim: scan-def
	scripts/scan/shift_sim --top-db $(SCAN_TOP_DB) --lane-db $(SCAN_LANE_DB) \
	  --definition $(SCAN_VIEWS)/csc_top.scan_chains --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS) \
	  --cases $(SCAN_CASES)
	scripts/scan/shift_sim --top-db $(SCAN_TOP_DB) --lane-db $(SCAN_LANE_DB) \
	  --definition $(SCAN_VIEWS)/csc_top.scan_chains --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS) \
	  --cases $(SCAN_CASES) --self-test
