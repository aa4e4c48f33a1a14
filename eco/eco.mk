# Release 1.2 metal-only ECO on the release 1.1 databases

ECO_SOURCE = build/eco/src

.PHONY: eco-source

# Copy of the frozen sources with the ECO's patches applied in name order. rsync -c leaves files whose
# content is unchanged as they are, so a stage that hashes them repeats only when a patch changes.
eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r rtl model tb tests $(ECO_SOURCE).new/
	for patch in $(sort $(wildcard eco/*.patch)); do \
	  patch -p1 --no-backup-if-mismatch --quiet --forward -d $(ECO_SOURCE).new < $$patch; \
	done
	mkdir -p $(ECO_SOURCE)
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new

# ECO model and bench

.PHONY: eco-model eco-bench eco-coverage eco-mutants

eco-model: eco-source
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SOURCE)/model
	$(PYTHON) $(ECO_SOURCE)/model/gen_cases.py --check

eco-bench: eco-source
	$(SIGNOFF) run signoff/csc_top_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(CHECK_OUT)/bench-top-eco
	$(SIGNOFF) run signoff/csc_lane_eco.toml -j $(SIGNOFF_CORES) --only lock,design --out $(CHECK_OUT)/bench-lane-eco

eco-coverage: eco-source
	$(SIGNOFF) run signoff/csc_top_eco.toml -j $(SIGNOFF_CORES) --only coverage --out $(CHECK_OUT)/coverage-top-eco

eco-mutants: eco-source
	$(SIGNOFF) run signoff/csc_top_eco.toml -j $(SIGNOFF_CORES) --only mutants --out $(CHECK_OUT)/mutants-top-eco
	$(SIGNOFF) run signoff/csc_lane_eco.toml -j $(SIGNOFF_CORES) --only mutants --out $(CHECK_OUT)/mutants-lane-eco
