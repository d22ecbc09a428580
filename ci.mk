# Continuous integration: the test command that the README gives (make ci)

CI_OUT := build/ci
CI_LEVELS := ats_slice ats_arrival ats_top
# each level's configuration at one speed grade, the 1.25 GHz ones named with _1250
grade_configs = $(if $(filter 1250,$(1)),$(addsuffix _1250,$(CI_LEVELS)),$(CI_LEVELS))
# last stage that CI builds at each level
CI_STAGE_ats_slice ?= 8_final
CI_STAGE_ats_arrival ?= 8_final
CI_STAGE_ats_top ?= 8_final

.PHONY: ci ci-function ci-mutants ci-flow ci-gates ci-early ci-equiv ci-checks \
        ci-gate-selftest ci-grade-configs

# The function checks of each grade and the mutants need only the sources, so they run beside
# the flow. Run after it, the mutants alone took 1140 s.
ci: ci-grade-configs
	$(MAKE) -j4 ci-function-1190 ci-function-1250 ci-mutants ci-flow
	$(MAKE) ci-gates
	$(MAKE) -j2 ci-early-1190 ci-early-1250
	$(MAKE) ci-equiv ci-checks

# Sign-off's lock, design and bench checks at every level, one grade a target. Each run goes
# to its own log, printed whole only when it fails, so that it does not mix with the flow's.
ci-function: ci-function-1190 ci-function-1250
ci-function-%:
	mkdir -p $(CI_OUT)
	for config in $(call grade_configs,$*); do \
	    log=$(CI_OUT)/function-$$config.log; \
	    signoff run signoff/$$config.toml --only lock,design,bench --out $(CI_OUT)/function-$$config > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ]; then cat $$log; echo "ci-function: $$config failed"; exit 1; fi; \
	    echo "ci-function: $$config: $$(tail -n 1 $$log)"; \
	done

# The 1.25 GHz configurations and design files must be what scripts/grade_configs.py writes
# from the 1.19 GHz ones. A copy whose 1.19 GHz slice configuration was edited without
# writing them again must fail, and only on that file.
GRADE_CHECK_DIR := $(CI_OUT)/grade-configs
ci-grade-configs:
	$(PYTHON) scripts/grade_configs.py --check
	rm -rf $(GRADE_CHECK_DIR)
	mkdir -p $(GRADE_CHECK_DIR)/signoff
	cp signoff/*.toml $(GRADE_CHECK_DIR)/signoff/
	cp -r designs design.json $(GRADE_CHECK_DIR)/
	$(PYTHON) scripts/grade_configs.py --check --root $(GRADE_CHECK_DIR)
	sed -i 's/^\(reason = "scan flops are swapped in after the floorplan\)/\1 step/' $(GRADE_CHECK_DIR)/signoff/ats_slice.toml
	! cmp -s signoff/ats_slice.toml $(GRADE_CHECK_DIR)/signoff/ats_slice.toml
	$(PYTHON) scripts/grade_configs.py --check --root $(GRADE_CHECK_DIR) > $(GRADE_CHECK_DIR)/result.txt; \
	    status=$$?; cat $(GRADE_CHECK_DIR)/result.txt; \
	    test $$status -eq 1 && test "$$(grep -c '^FAIL: ' $(GRADE_CHECK_DIR)/result.txt)" -eq 1 \
	    && grep -q '^FAIL: signoff/ats_slice_1250.toml differs' $(GRADE_CHECK_DIR)/result.txt
	@echo "ci-grade-configs: the files agree, and the stale 1.25 GHz configuration was rejected"

ci-mutants:
	mkdir -p $(CI_OUT)
	signoff run signoff/ats_top.toml --only mutants --out $(CI_OUT)/mutants > $(CI_OUT)/mutants.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ]; then cat $(CI_OUT)/mutants.log; echo "ci-mutants: failed"; exit 1; fi; \
	    tail -n 12 $(CI_OUT)/mutants.log

# the flow at full size, partitions first, with the threads of make all-routed
ci-flow:
	$(MAKE) -j2 ci-flow-ats_slice ci-flow-ats_arrival
	$(MAKE) ci-flow-ats_top
ci-flow-ats_slice:
	$(MAKE) LEVEL=ats_slice THREADS=$(SLICE_THREADS) build/ats_slice/$(CI_STAGE_ats_slice).odb views
ci-flow-ats_arrival:
	$(MAKE) LEVEL=ats_arrival THREADS=$(ARRIVAL_THREADS) build/ats_arrival/$(CI_STAGE_ats_arrival).odb views
ci-flow-ats_top:
	$(MAKE) LEVEL=ats_top THREADS=$(THREADS) build/ats_top/$(CI_STAGE_ats_top).odb
.PHONY: ci-flow-ats_slice ci-flow-ats_arrival ci-flow-ats_top

# what CI holds the last database of each level to
ci-gates:
	for level in $(CI_LEVELS); do $(MAKE) ci-gate-$$level || exit 1; done
ci-gate-%:
	mkdir -p $(CI_OUT)
	$(MAKE) -s LEVEL=$* run-script GATE_STAGE=$(CI_STAGE_$*) GATE_OUT=$(CI_OUT)/gate-$*.txt \
	    SCRIPT="-log $(CI_OUT)/gate-$*.log scripts/flow_gate.tcl"
	$(PYTHON) scripts/flow_gate.py --level $* --stage $(CI_STAGE_$*) --build build/$* \
	    --gate $(CI_OUT)/gate-$*.txt --log $(CI_OUT)/gate-$*.log

# The gate must reject a constraint file that leaves outputs free and names a missing port.
ci-gate-selftest:
	mkdir -p $(CI_OUT)/gate-bad
	grep -v set_output_delay constraints/ats_arrival.func.sdc > $(CI_OUT)/gate-bad/bad.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(CI_OUT)/gate-bad/bad.sdc
	$(MAKE) -s LEVEL=ats_arrival run-script SDC_FUNC=$(CI_OUT)/gate-bad/bad.sdc GATE_STAGE=$(CI_STAGE_ats_arrival) \
	    GATE_OUT=$(CI_OUT)/gate-bad/gate.txt SCRIPT="-log $(CI_OUT)/gate-bad/gate.log scripts/flow_gate.tcl"
	$(PYTHON) scripts/flow_gate.py --level ats_arrival --stage $(CI_STAGE_ats_arrival) --build build/ats_arrival \
	    --gate $(CI_OUT)/gate-bad/gate.txt --log $(CI_OUT)/gate-bad/gate.log > $(CI_OUT)/gate-bad/result.txt; \
	    test $$? -eq 1 && grep -q "FAIL: check_setup" $(CI_OUT)/gate-bad/result.txt \
	    && grep -q "FAIL: sdc_matches" $(CI_OUT)/gate-bad/result.txt
	@echo "ci-gate-selftest: the bad constraints were rejected"

# Sign-off's early checks on each level's placed layout, one grade a target. The two grades
# run side by side in CI, each into its own log as the function checks do.
ci-early: ci-early-1190 ci-early-1250
ci-early-%:
	mkdir -p $(CI_OUT)
	for config in $(call grade_configs,$*); do \
	    log=$(CI_OUT)/early-$$config.log; \
	    signoff run signoff/$$config.toml --early build/$${config%_1250}/4_place.def --out $(CI_OUT)/early-$$config \
	        > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ]; then cat $$log; echo "ci-early: $$config failed"; exit 1; fi; \
	    echo "ci-early: $$config: $$(tail -n 1 $$log)"; \
	done

# the last netlist of each level against the RTL
ci-equiv:
	$(foreach level,$(CI_LEVELS),$(MAKE) equiv-$(level) EQUIV_NETLIST=build/$(level)/$(CI_STAGE_$(level)).odb && ) true

# own checks: floorplan, threshold share, and their rejected bad inputs
ci-checks: ci-gate-selftest check-scripts check-bumps
	for level in $(CI_LEVELS); do \
	    $(MAKE) LEVEL=$$level check-floorplan check-vt || exit 1; \
	done

# The README's picture, doc/layout.png, is made here from the top's final layout.
picture:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py --gds build/ats_top/8_final.gds --def build/ats_top/8_final.def \
	    --lef $(MACRO_LEFS) --out doc/layout.png --width 1200
.PHONY: picture

# Sign-off: every level rebuilt to GDS, the sign-off command at each level in turn (partitions
# first, one whole run at a time), at 1.19 GHz and then at 1.25 GHz on the same layouts, then
# the project's own checks. It runs outside CI. SIGNOFF_FLAGS=--record renews runs/signoff.csv
# after a change that moves the figures. make signoff-1190 and signoff-1250 each take one grade.
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-1190 signoff-1250 signoff-layouts signoff-levels own-checks grade-checks

signoff: signoff-layouts
	status=0; \
	for grade in $(GRADES); do $(MAKE) signoff-levels GRADE=$$grade || status=1; done; \
	$(MAKE) own-checks || status=1; \
	for grade in $(GRADES); do $(MAKE) grade-checks GRADE=$$grade || status=1; done; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) eco-timing-1250 || status=1; \
	exit $$status

signoff-1190: signoff-layouts
	status=0; \
	$(MAKE) signoff-levels GRADE=1190 || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) grade-checks GRADE=1190 || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# The checks that no grade enters stay with the 1.19 GHz grade.
signoff-1250: signoff-layouts
	status=0; \
	$(MAKE) signoff-levels GRADE=1250 || status=1; \
	$(MAKE) grade-checks GRADE=1250 || status=1; \
	$(MAKE) eco-timing-1250 || status=1; \
	exit $$status

signoff-layouts: ci-flow
	$(MAKE) LEVEL=ats_slice gds
	$(MAKE) LEVEL=ats_arrival gds
	$(MAKE) LEVEL=ats_top gds

# A top's configuration reads its partitions' reports of the same grade, so they run first.
signoff-levels:
	status=0; \
	for config in $(call grade_configs,$(GRADE)); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	exit $$status

# own checks that no grade enters: scan shift, floorplan, threshold share, four-state and bumps
own-checks:
	status=0; \
	for level in $(CI_LEVELS); do \
	    $(MAKE) scan-shift LEVEL=$$level || status=1; \
	    $(MAKE) LEVEL=$$level check-floorplan check-vt || status=1; \
	done; \
	$(MAKE) xcheck check-bumps || status=1; \
	exit $$status

# own checks at one grade: flat timing and the clock report, in build/flat_timing_GRADE and
# build/clock_report_GRADE
grade-checks:
	status=0; \
	$(MAKE) flat-timing GRADE=$(GRADE) || status=1; \
	$(MAKE) clock-report GRADE=$(GRADE) || status=1; \
	exit $$status

# The changed revision: both late changes on the routed slice, each revision's slice run, then
# the top with the changed slices, and the bench with each change's patches. This release signs
# it off at 1.19 GHz alone.
ECO_SIGNOFF_LEVELS := ats_slice_eco1 ats_slice_eco2 ats_top_eco
signoff-eco:
	$(MAKE) eco1 eco2 eco-top
	status=0; \
	for level in $(ECO_SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) eco-bench ECO=eco1 || status=1; \
	$(MAKE) eco-bench ECO=eco2 || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status
.PHONY: signoff-eco

# The project's own checks on the changed revision: scan shift through the changed slice
# alone and through the top that holds four of it, and flat timing of that top at 1.19 GHz.
# The top's and arrival's netlists and parasitics are the base ones.
ECO_FINAL := build/ats_slice_eco2
ECO_CHECK_VARS := FINAL_NETLIST_ats_slice=$(ECO_FINAL)/8_final.v SCAN_CHAINS_ats_slice=$(ECO_FINAL)/scan_chains.json \
    $(foreach corner,$(CHECK_CORNERS),FINAL_SPEF_ats_slice_$(corner)=$(ECO_FINAL)/8_final.spef)
eco-checks:
	$(MAKE) eco2
	status=0; \
	$(MAKE) scan-shift LEVEL=ats_slice $(ECO_CHECK_VARS) SCAN_OUT=build/checks/scan/ats_slice_eco2 || status=1; \
	$(MAKE) scan-shift LEVEL=ats_top $(ECO_CHECK_VARS) SCAN_OUT=build/checks/scan/ats_top_eco || status=1; \
	$(MAKE) flat-timing GRADE=1190 $(ECO_CHECK_VARS) FLAT_TIMING_DIR=build/flat_timing_eco_1190 || status=1; \
	exit $$status
.PHONY: eco-checks

# The changed revision at 1.25 GHz (800 ps), which this release times but does not sign off:
# the changed slice alone and the flat top that holds it, functional mode, both corners. The
# figures are recorded in build/level_timing_eco_1250 and build/flat_timing_eco_1250, and only
# a session that does not run fails. The shift mode reads no grade, so eco-checks covers it.
eco-timing-1250:
	$(MAKE) eco2
	status=0; \
	$(MAKE) level-timing LEVEL=ats_slice GRADE=1250 CHECK_MODES=func TIMING_RECORD=1 \
	    LEVEL_TIMING_BUILD=$(ECO_FINAL) LEVEL_TIMING_DIR=build/level_timing_eco_1250 || status=1; \
	$(MAKE) flat-timing GRADE=1250 CHECK_MODES=func TIMING_RECORD=1 $(ECO_CHECK_VARS) \
	    FLAT_TIMING_DIR=build/flat_timing_eco_1250 || status=1; \
	exit $$status
.PHONY: eco-timing-1250

# Release: the whole sign-off with the sign-off command's release bars (nothing may be open,
# figures within the record), then the hand-off with its handed constraints timed against the
# project's. Run from a clean checkout. make release runs both grades. release-1190 and
# release-1250 split it so that each grade can run in a session of its own on the same commit,
# each in a checkout and build folder of its own, because both build the layouts and the
# changed slice. The changed revision is handed off at 1.19 GHz alone.
.PHONY: release release-1190 release-1250

release:
	status=0; \
	$(MAKE) release-1190 || status=1; \
	$(MAKE) release-1250 || status=1; \
	exit $$status

release-1190:
	status=0; \
	$(MAKE) signoff-1190 SIGNOFF_FLAGS=--release || status=1; \
	for revision in base eco; do \
	    $(MAKE) handoff REVISION=$$revision GRADE=1190 || status=1; \
	    $(MAKE) handoff-timing REVISION=$$revision GRADE=1190 || status=1; \
	done; \
	exit $$status

release-1250:
	status=0; \
	$(MAKE) signoff-1250 SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) handoff REVISION=base GRADE=1250 || status=1; \
	$(MAKE) handoff-timing REVISION=base GRADE=1250 || status=1; \
	exit $$status
