# Lenhamor-CSC build and check targets
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
export TMPDIR ?= /tmp

LANE_RESULTS = build/flow/results/ihp-sg13g2/csc_lane/base
TOP_RESULTS = build/flow/results/ihp-sg13g2/csc_top/base
CHECK_OUT = build/ci

.PHONY: help test ci model pixel-period bench coverage mutants xprop early early-lane early-top floorplan-check floorplan-check-top

help:
	@echo "make test       the CI checks (what .ci/run calls)"
	@echo "make model      reference model tests and the vector check"
	@echo "make bench      signoff lock, design and bench for top and lane, at 115 and 125 MHz"
	@echo "make mutants    signoff mutants for top and lane"
	@echo "make lane-place / top-place   physical flow through placement"
	@echo "make early      signoff --early on every level"
	@echo "make floorplan-check          floorplan and test targets on the placed lane"
	@echo "make views     hand-off views of both levels into build/views"
	@echo "make signoff   both levels to GDS, signoff run on each at both grades, then the project's own checks"
	@echo "make power-breakdown   full-rate power by unit and kind, register edges and IR pictures of the sign-off runs"
	@echo "make eco-edit ECO_LEVEL=lane ECO_SCRIPT=edit.tcl   metal-only ECO on a level's final database"
	@echo "make page-power   power and IR drop of every page the testbench converts, at both grades"

test: ci

CI_CHECKS = model pixel-period xprop bench coverage mutants ci-lane-gpl early floorplan-check

ci: $(CI_CHECKS)
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"

include flow/flow.mk
include scripts/scan/scan.mk
include scripts/views.mk
include eco/eco.mk

# reference model and its vectors
model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model
	$(PYTHON) model/gen_cases.py --check

# pixel clock period: the design files and synthesis periods agree with the constraints, and the check
# seen to fail on changed copies
pixel-period:
	$(PYTHON) scripts/pixel_period.py --check
	$(PYTHON) scripts/pixel_period.py --self-test

# four-state reset check of csc_top, and the same check seen to fail on a damaged copy
xprop:
	scripts/xprop/run_xprop.sh
	scripts/xprop/run_xprop.sh --self-test

# function: RTL bench through signoff, at each grade's pixel period
bench:
	$(SIGNOFF) run signoff/csc_top_g125.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CHECK_OUT)/bench-top-g125
	$(SIGNOFF) run signoff/csc_lane_g125.toml -j $(SIGNOFF_CORES) --only lock,design --out $(CHECK_OUT)/bench-lane-g125
	$(SIGNOFF) run signoff/csc_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CHECK_OUT)/bench-top
	$(SIGNOFF) run signoff/csc_lane.toml -j $(SIGNOFF_CORES) --only lock,design --out $(CHECK_OUT)/bench-lane

coverage:
	$(SIGNOFF) run signoff/csc_top.toml -j $(SIGNOFF_CORES) --only coverage --out $(CHECK_OUT)/coverage-top

mutants:
	$(SIGNOFF) run signoff/csc_top.toml -j $(SIGNOFF_CORES) --only mutants --out $(CHECK_OUT)/mutants-top
	$(SIGNOFF) run signoff/csc_lane.toml -j $(SIGNOFF_CORES) --only mutants --out $(CHECK_OUT)/mutants-lane

# constraints and taps before routing, in the configurations of the grade that the flow builds
early: early-lane early-top

early-lane: lane-gpl
	$(SIGNOFF) run signoff/csc_lane_g125.toml -j $(SIGNOFF_CORES) --early $(LANE_RESULTS)/3_3_place_gp.odb \
	  --out $(CHECK_OUT)/early-lane

# The top is judged on its synthesized netlist, so that CI builds only the lane through global placement.
early-top: top-synth
	$(SIGNOFF) run signoff/csc_top_g125.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out $(CHECK_OUT)/early-top

# floorplan and test targets, and the same check seen to fail on a damaged copy
floorplan-check: lane-gpl
	openroad -python -exit scripts/check_floorplan.py csc_lane $(LANE_RESULTS)/3_3_place_gp.odb \
	  --floorplan $(LANE_RESULTS)/2_floorplan.odb
	mkdir -p $(CHECK_OUT)
	CSC_SOURCE=$(LANE_RESULTS)/3_3_place_gp.odb CSC_TARGET=$(CHECK_OUT)/damaged_lane.odb \
	  openroad -exit -no_init -threads 1 scripts/damage_floorplan.tcl
	if openroad -python -exit scripts/check_floorplan.py csc_lane $(CHECK_OUT)/damaged_lane.odb --stage 3_3_place_gp \
	    --floorplan $(LANE_RESULTS)/2_floorplan.odb; then \
	  echo "floorplan check passed a damaged lane"; exit 1; \
	else echo "floorplan check failed the damaged lane, as it must"; fi

# The top is judged after legalization, since the flow clears the notch of cells that global placement leaves there.
floorplan-check-top: top-place
	openroad -python -exit scripts/check_floorplan.py csc_top $(TOP_RESULTS)/3_place.odb \
	  --lane $(LANE_RESULTS)/3_3_place_gp.odb

# Sign-off: both levels rebuilt to GDS once, at the 125 MHz grade's period, and judged by the signoff command
# as each grade's configuration, lane before top; then the project's own checks. Each part runs even where an
# earlier one fails (make -k), and the target fails if any did.
SIGNOFF_LANES = csc_lane_g125 csc_lane
SIGNOFF_TOPS = csc_top_g125 csc_top
SIGNOFF_CONFIGS = csc_lane_g125 csc_top_g125 csc_lane csc_top
# The own checks read the runs of the grade that the layout is built for.
SIGNOFF_TOP = build/signoff/csc_top_g125
SIGNOFF_LANE = build/signoff/csc_lane_g125
OWN_CHECKS = scan-sim flat-timing scan-link-timing crosstalk-timing clock-spacing port-skew tm2-spacing \
  notch-clearance current-density xprop-netlist floorplan-final views-check antenna-strict eco-self-test

.PHONY: signoff own-checks $(OWN_CHECKS) $(addprefix signoff-,$(SIGNOFF_CONFIGS)) \
  $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

signoff:
	$(MAKE) -k $(addprefix signoff-,$(SIGNOFF_CONFIGS)) own-checks

# A sign-off run that completes leaves its exit status beside its folder, so that the own checks, which read its
# outputs, run whatever its verdict. The configuration's target then fails on a failed verdict.
$(addprefix signoff-run-,$(SIGNOFF_LANES)): signoff-run-%: lane-handoff
	mkdir -p build/signoff
	status=0; $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) || status=$$?; echo $$status > build/signoff/$*.exit
	test -f build/signoff/$*/report.json

$(addprefix signoff-run-,$(SIGNOFF_TOPS)): signoff-run-%: top-handoff
	mkdir -p build/signoff
	status=0; $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) || status=$$?; echo $$status > build/signoff/$*.exit
	test -f build/signoff/$*/report.json

signoff-run-csc_top_g125: signoff-run-csc_lane_g125
signoff-run-csc_top: signoff-run-csc_lane

$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%: signoff-run-%
	test "$$(cat build/signoff/$*.exit)" = 0 || { echo "signoff: $* is not signed off"; exit 1; }

own-checks: $(OWN_CHECKS)

# The scan chain definition reads both final databases once they exist, so under a parallel make the own checks'
# definition waits for them.
ifneq ($(filter signoff own-checks scan-sim,$(MAKECMDGOALS)),)
scan-def: top-final lane-final
endif

# Flat timing under both standard-cell Liberty revisions, the flow platform's 0.1.3 and the kit's 0.1.4
FLAT_REVISIONS = 0.1.3 0.1.4

# The self-tests run first, so that they are seen even where the layout fails the check.
flat-timing: signoff-run-csc_top_g125
	scripts/flat_timing.sh --top $(SIGNOFF_TOP) --lane $(SIGNOFF_LANE) --lane-liberty $(LANE_RESULTS) --self-test
	scripts/flat_timing.sh --top $(SIGNOFF_TOP) --lane $(SIGNOFF_LANE) --revisions '$(FLAT_REVISIONS)'

# the top with the lanes' Liberty views, as its sign-off times it, for the scan-link margin there
scan-link-timing: signoff-run-csc_top_g125
	scripts/flat_timing.sh --top $(SIGNOFF_TOP) --lane $(SIGNOFF_LANE) --lane-liberty $(LANE_RESULTS) \
	  --revisions '$(FLAT_REVISIONS)' --out build/flat_timing_top

# each level and the flat block with the upper clock nets' coupling doubled on late and dropped on early paths,
# which is judged, and the wider coupling bounds beside it for information
crosstalk-timing: signoff-run-csc_top_g125
	scripts/crosstalk_timing.sh --top $(SIGNOFF_TOP) --lane $(SIGNOFF_LANE) --views $(LANE_RESULTS) --self-test
	scripts/crosstalk_timing.sh --top $(SIGNOFF_TOP) --lane $(SIGNOFF_LANE) --views $(LANE_RESULTS)

# the upper clock nets of both final databases carry the spacing rule with no router marker on them, and the
# check seen to fail on a copy with the rule taken from one net and on a report with a marker on that net
clock-spacing: top-final lane-final
	scripts/check_clock_spacing.sh --level csc_lane --self-test
	scripts/check_clock_spacing.sh --level csc_lane
	scripts/check_clock_spacing.sh --level csc_top

tm2-spacing: top-final
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TOP_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/check_tm2_spacing.py --self-test

# nothing of the top within the specification's clearance of the notch, and the boundary drawn as the L
notch-clearance: top-final
	$(PYTHON_EXE) scripts/check_notch.py $(TOP_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/check_notch.py $(TOP_RESULTS)/6_final.gds --self-test

# antenna ratios under the stricter copy of the kit's deck, on both levels' GDS at once (about half an hour)
antenna-strict: top-final lane-final
	$(PYTHON_EXE) scripts/check_antenna_strict.py --self-test
	$(PYTHON_EXE) scripts/check_antenna_strict.py $(TOP_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.gds \
	  --out build/antenna_strict

# the grade's currents, which are the higher of the two on the one layout
current-density: signoff-run-csc_top_g125
	openroad -python -exit scripts/check_current_density.py $(notdir $(SIGNOFF_LANE)) --self-test
	openroad -python -exit scripts/check_current_density.py $(notdir $(SIGNOFF_TOP)) --self-test

# the specification's 0.4 ns of port skew at both levels, from the sign-off's worst figure over corners and clocks
port-skew: signoff-run-csc_top_g125
	$(PYTHON) scripts/check_port_skew.py --self-test $(SIGNOFF_LANE)/report.json
	$(PYTHON) scripts/check_port_skew.py $(SIGNOFF_LANE)/report.json $(SIGNOFF_TOP)/report.json

xprop-netlist: signoff-run-csc_top_g125
	scripts/xprop/run_xprop.sh --netlist $(SIGNOFF_TOP)/layout/final.v --netlist $(SIGNOFF_LANE)/layout/final.v

# both final databases with their spare cells, a final lane short of one spare group seen to fail, and a final top
# whose first group was moved away from its tile seen to fail on reach
floorplan-final: top-final lane-final
	openroad -python -exit scripts/check_floorplan.py csc_top $(TOP_RESULTS)/6_final.odb \
	  --lane $(LANE_RESULTS)/6_final.odb
	openroad -python -exit scripts/check_floorplan.py csc_lane $(LANE_RESULTS)/6_final.odb \
	  --floorplan $(LANE_RESULTS)/2_floorplan.odb
	mkdir -p $(CHECK_OUT)
	CSC_SOURCE=$(LANE_RESULTS)/6_final.odb CSC_TARGET=$(CHECK_OUT)/damaged_final_lane.odb \
	  openroad -exit -no_init -threads 1 scripts/damage_spares.tcl
	if openroad -python -exit scripts/check_floorplan.py csc_lane $(CHECK_OUT)/damaged_final_lane.odb --stage 6_final \
	    --floorplan $(LANE_RESULTS)/2_floorplan.odb | tee $(CHECK_OUT)/damaged_final_lane.log; then \
	  echo "floorplan check passed a final lane short of a spare group"; exit 1; \
	else echo "floorplan check failed the final lane short of a spare group, as it must"; fi
	grep -q "^FAIL .*spare groups" $(CHECK_OUT)/damaged_final_lane.log || \
	  { echo "floorplan check failed the damaged final lane, but not on its spare groups"; exit 1; }
	CSC_DAMAGE=move CSC_SOURCE=$(TOP_RESULTS)/6_final.odb CSC_TARGET=$(CHECK_OUT)/damaged_final_top.odb \
	  openroad -exit -no_init -threads 1 scripts/damage_spares.tcl
	if openroad -python -exit scripts/check_floorplan.py csc_top $(CHECK_OUT)/damaged_final_top.odb --stage 6_final \
	    --floorplan $(TOP_RESULTS)/2_floorplan.odb --lane $(LANE_RESULTS)/6_final.odb \
	    | tee $(CHECK_OUT)/damaged_final_top.log; then \
	  echo "floorplan check passed a final top with a tile out of reach of every spare group"; exit 1; \
	else echo "floorplan check failed the final top with a tile out of reach of every spare group, as it must"; fi
	grep -q "^FAIL .*has no spare group within" $(CHECK_OUT)/damaged_final_top.log || \
	  { echo "floorplan check failed the damaged final top, but not on the reach of its spare groups"; exit 1; }

# Full-rate power of each sign-off run by unit and kind, its registers' unchanged edges and its static IR drop
# on the die. POWER_RUNS may name another build's sign-off folders, then run power-tables alone.
POWER_RUNS ?= build/signoff
POWER_OUT ?= build/power
POWER_LANES = csc_lane csc_lane_g125
POWER_TOPS = csc_top csc_top_g125

.PHONY: power-breakdown power-tables power-self-test $(addprefix power-,$(POWER_LANES) $(POWER_TOPS))

power-breakdown: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
	$(MAKE) power-tables

power-tables: $(addprefix power-,$(POWER_LANES) $(POWER_TOPS))

power-self-test:
	openroad -python -exit scripts/power/breakdown.py $(POWER_RUNS)/csc_lane_g125 --self-test
	$(PYTHON_EXE) scripts/power/ir_picture.py $(POWER_RUNS)/csc_top_g125 --self-test

$(addprefix power-,$(POWER_LANES)): power-%: power-self-test
	openroad -python -exit scripts/power/breakdown.py $(POWER_RUNS)/$* --out $(POWER_OUT)/$*
	$(PYTHON_EXE) scripts/power/ir_picture.py $(POWER_RUNS)/$* --out $(POWER_OUT)/$*/ir_drop.png

# A lane at the top has no row of its own power, so it counts with its own run's power_mw.
$(addprefix power-,$(POWER_TOPS)): power-%: power-self-test
	openroad -python -exit scripts/power/breakdown.py $(POWER_RUNS)/$* \
	  --block csc_lane=$(POWER_RUNS)/$(subst csc_top,csc_lane,$*) --out $(POWER_OUT)/$*
	$(PYTHON_EXE) scripts/power/ir_picture.py $(POWER_RUNS)/$* --out $(POWER_OUT)/$*/ir_drop.png

# Power and IR drop of every page that the testbench converts, each in its own conversion window, at both grades.
# The windows come from a port trace of the RTL runs, and each page's lane and top are signed off for power and
# IR drop on copies of the configurations that differ in [power] alone. The window finder and the table are seen
# to fail on a run without the page and on a page without reports.
PAGE_GRADES ?= g115,g125
PAGE_NAMES ?=
PAGE_SELECT = --grades $(PAGE_GRADES) $(if $(PAGE_NAMES),--pages $(PAGE_NAMES))

.PHONY: page-power page-windows page-power-table

page-windows:
	$(PYTHON) scripts/power/page_windows.py --self-test --out build/page_power/self_test
	$(PYTHON) scripts/power/page_windows.py --design designs/csc_top.json --out build/page_power/windows_g115
	$(PYTHON) scripts/power/page_windows.py --design designs/csc_top_g125.json --out build/page_power/windows_g125

page-power: lane-handoff top-handoff page-windows
	if $(PYTHON) scripts/power/page_power.py table --grades g115 --pages photo --signoff build/page_power/self_test \
	    --out build/page_power/self_test/table.txt \
	    > build/page_power/self_test/table.log; then \
	  echo "page power table passed without reports"; exit 1; \
	else echo "page power table failed without reports, as it must"; fi
	status=0; $(PYTHON) scripts/power/page_power.py run $(PAGE_SELECT) -j 3 || status=$$?; \
	  $(PYTHON) scripts/power/page_power.py table $(PAGE_SELECT) && test $$status = 0

page-power-table:
	$(PYTHON) scripts/power/page_power.py table $(PAGE_SELECT)
