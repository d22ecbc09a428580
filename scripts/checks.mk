# Timing and clock checks on the final layouts, included by the Makefile
#
#   make flat-timing GRADE=1190 | 1250
#   make clock-report GRADE=1190 | 1250
#   make level-timing LEVEL=ats_slice GRADE=1250 LEVEL_TIMING_BUILD=build/ats_slice_eco2
#
# Each runs one layout session a corner and mode, with THREADS threads, and writes
# summary.txt in its folder. FLAT_CLOCKS=ideal times a layout without a clock tree.
# TIMING_RECORD=1 records negative slack without failing on it.

# Speed grade of the constraints that a check reads. It is handed to each session as
# ATS_GRADE, whatever grade the layout was built at, and the summary names it. An ATS_GRADE
# given on the command line stands for GRADE where GRADE is not given.
GRADES := 1190 1250
GRADE ?= $(if $(filter command line,$(origin ATS_GRADE)),$(ATS_GRADE),1190)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES), not '$(GRADE)')
endif

CHECK_CORNERS := slow fast
CHECK_MODES ?= func shift
CHECK_TIMEOUT ?= 1800
FLAT_CLOCKS ?= propagated
FLAT_PARTIAL_PARASITICS ?= 0
TIMING_RECORD ?= 0
FLAT_TIMING_DIR ?= build/flat_timing_$(GRADE)
CLOCK_REPORT_DIR ?= build/clock_report_$(GRADE)
PYTHON ?= python3

# Final netlist and parasitics of each level. FINAL_NETLIST_<level> and
# FINAL_SPEF_<level>_<corner> point elsewhere where the layout flow names them otherwise.
final_netlist = $(or $(FINAL_NETLIST_$(1)),build/$(1)/8_final.v)
final_spef = $(or $(FINAL_SPEF_$(1)_$(2)),build/$(1)/8_final.spef)

FLAT_LEVELS := ats_top ats_slice ats_arrival
FLAT_INSTANCES_ats_slice := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_INSTANCES_ats_arrival := u_arrival

# instance and file pairs, "." for the top itself
flat_parasitics = . $(call final_spef,ats_top,$(1)) \
  $(foreach level,ats_slice ats_arrival,$(foreach instance,$(FLAT_INSTANCES_$(level)),$(instance) $(call final_spef,$(level),$(1))))
flat_sdc = $(or $(FLAT_SDC_$(1)),constraints/ats_top.$(1).sdc)
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(MACRO_LIBS)

# One session: mode, corner, script, folder. A session that fails leaves no result
# file, and the summary fails on that.
define flat_session
@echo "$(3): $(1) mode, $(2) corner, grade $(GRADE), log in $(4)/$(1)_$(2).log"; \
ATS_GRADE=$(GRADE) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(strip $(call corner_libs,$(2)))" \
  FLAT_NETLISTS="$(foreach level,$(FLAT_LEVELS),$(call final_netlist,$(level)))" \
  FLAT_PARASITICS="$(strip $(call flat_parasitics,$(2)))" FLAT_SDC=$(call flat_sdc,$(1)) \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARTIAL_PARASITICS=$(FLAT_PARTIAL_PARASITICS) FLAT_OUT=$(4) \
  timeout $(CHECK_TIMEOUT) $(LAYOUT_CMD) $(3) > $(4)/$(1)_$(2).log 2>&1 || true

endef

flat_sessions = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_session,$(mode),$(corner),$(1),$(2))))
flat_summary = $(PYTHON) scripts/session_summary.py --kind $(1) --dir $(2) --modes $(CHECK_MODES) \
  --corners $(CHECK_CORNERS) --grade $(GRADE) $(if $(filter 1,$(TIMING_RECORD)),--record) \
  $(if $(3),--title "$(3)") --out $(2)/summary.txt

.PHONY: flat-timing clock-report level-timing

flat-timing:
	rm -rf $(FLAT_TIMING_DIR)
	mkdir -p $(FLAT_TIMING_DIR)
	$(call flat_sessions,scripts/flat_timing.tcl,$(FLAT_TIMING_DIR))
	$(call flat_summary,timing,$(FLAT_TIMING_DIR))

clock-report:
	rm -rf $(CLOCK_REPORT_DIR)
	mkdir -p $(CLOCK_REPORT_DIR)
	$(call flat_sessions,scripts/clock_report.tcl,$(CLOCK_REPORT_DIR))
	$(call flat_summary,clock,$(CLOCK_REPORT_DIR))

# One partition alone, from the final netlist and parasitics in LEVEL_TIMING_BUILD, with its
# own constraints at GRADE. It serves a revision that no sign-off configuration times at
# that grade.
LEVEL_TIMING_BUILD ?= build/$(LEVEL)
LEVEL_TIMING_DIR ?= build/level_timing_$(GRADE)/$(LEVEL)

define level_session
@echo "level timing of $(LEVEL): $(1) mode, $(2) corner, grade $(GRADE), log in $(LEVEL_TIMING_DIR)/$(1)_$(2).log"; \
ATS_GRADE=$(GRADE) TIMING_LEVEL=$(LEVEL) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LIBS="$(strip $(call corner_libs,$(2)))" \
  TIMING_NETLIST=$(LEVEL_TIMING_BUILD)/8_final.v TIMING_SPEF=$(LEVEL_TIMING_BUILD)/8_final.spef \
  TIMING_SDC=constraints/$(LEVEL).$(1).sdc TIMING_OUT=$(LEVEL_TIMING_DIR) \
  timeout $(CHECK_TIMEOUT) $(LAYOUT_CMD) scripts/level_timing.tcl > $(LEVEL_TIMING_DIR)/$(1)_$(2).log 2>&1 || true

endef

level-timing:
	test -n "$(filter $(LEVEL),$(PARTITIONS))" || { echo "level-timing: $(LEVEL) is not a partition"; exit 1; }
	rm -rf $(LEVEL_TIMING_DIR)
	mkdir -p $(LEVEL_TIMING_DIR)
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call level_session,$(mode),$(corner))))
	$(call flat_summary,timing,$(LEVEL_TIMING_DIR),Timing of $(LEVEL) from $(LEVEL_TIMING_BUILD))

# The top's bump feed points in its sign-off configuration must match its M8 and M9
# straps, and a configuration with one point dropped must be rejected.
BUMP_CHECK_DIR := build/checks/bumps
.PHONY: check-bumps
check-bumps: build/ats_top/2_floorplan.def
	mkdir -p $(BUMP_CHECK_DIR)
	$(PYTHON) scripts/bump_sources.py --def $< --config signoff/ats_top.toml --check
	sed '0,/\["M9", [0-9.]*, [0-9.]*\], /s///' signoff/ats_top.toml > $(BUMP_CHECK_DIR)/bad.toml
	! $(PYTHON) scripts/bump_sources.py --def $< --config $(BUMP_CHECK_DIR)/bad.toml --check
	@echo "check-bumps: the configuration with a point dropped was rejected"

# Spare cells of a level's final layout, free and claimed, by type and group:
#   make spare-report LEVEL=ats_slice [SPARE_BUILD=build/ats_slice_eco2]
SPARE_BUILD ?= build/$(LEVEL)
spare-report:
	$(PYTHON) scripts/spare_report.py --def $(SPARE_BUILD)/8_final.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter ats_top,$(LEVEL)),$(PARTITION_LEFS)) \
	    --json $(SPARE_BUILD)/reports/spare_report.json > $(SPARE_BUILD)/reports/spare_report.txt
	head -n 1 $(SPARE_BUILD)/reports/spare_report.txt

# Layers whose shapes differ between two GDS files, for the record of a metal-only change:
#   make layer-diff LAYER_BASE=build/ats_slice/8_final.gds LAYER_CHANGED=build/ats_slice_eco1/8_final.gds
LAYER_DIFF_OUT ?= $(basename $(LAYER_CHANGED))_layers
layer-diff:
	$${PYTHON_EXE:-python3} scripts/gds_layer_diff.py $(LAYER_BASE) $(LAYER_CHANGED) --json $(LAYER_DIFF_OUT).json \
	    > $(LAYER_DIFF_OUT).txt
	cat $(LAYER_DIFF_OUT).txt
.PHONY: spare-report layer-diff
