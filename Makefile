# Dryden-ATS build: synthesis, floorplan and placement of each level
#
#   make LEVEL=ats_slice synth | floorplan | place | clock | views
#   make all-placed
#   make check-scripts

LEVEL ?= ats_slice
PARTITIONS := ats_slice ats_arrival
THREADS ?= 4
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3

include tools/tools.mk

BUILD_DIR := build/$(LEVEL)

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
kit_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS := $(call kit_libs,FF)
MACROS := fakeregfile_128x64 fakeram_256x64
# The SRAMs have one typical view, which every corner reads.
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and the barred
# weak and delay cells follow the kit's own list.
DONT_USE_CELLS := DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# sources
PACKAGE := rtl/ats_pkg.sv
RTL_FILES ?= $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
BLACKBOX_MODULES := $(if $(filter ats_top,$(LEVEL)),$(PARTITIONS),)
SDC_FUNC := constraints/$(LEVEL).func.sdc

# partitions as abstracts, for the top
PARTITION_LEFS := $(foreach part,$(PARTITIONS),build/$(part)/views/$(part).lef)
PARTITION_LIBS := $(foreach part,$(PARTITIONS),build/$(part)/views/$(part)_slow.lib)

export LEVEL BUILD_DIR THREADS PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS
export TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS RTL_FILES BLACKBOX_MODULES SDC_FUNC
export PARTITION_LEFS

NETLIST := $(BUILD_DIR)/1_synth.v
FLOORPLAN := $(BUILD_DIR)/2_floorplan.odb
PLACED := $(BUILD_DIR)/4_place.odb
CLOCKED := $(BUILD_DIR)/5_clock.odb
VIEWS := $(BUILD_DIR)/views/$(LEVEL).lef $(foreach corner,slow typical fast,$(BUILD_DIR)/views/$(LEVEL)_$(corner).lib)

.PHONY: synth floorplan place clock views all-placed check-floorplan check-vt check-scripts clean-level run-script
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
clock: $(CLOCKED)
views: $(VIEWS)

# synthesis
$(NETLIST): $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT)
	mkdir -p $(BUILD_DIR)/logs
	NETLIST=$@ $(SYNTH_CMD) $(SYNTH_SCRIPT) 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log

# floorplan, power grid, pins and scan flops
$(FLOORPLAN): $(NETLIST) flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/floorplan.tcl $(wildcard flow/common/*.tcl) \
              $(if $(filter ats_top,$(LEVEL)),$(PARTITION_LEFS) $(PARTITION_LIBS))
	$(LAYOUT_CMD) -log $(BUILD_DIR)/logs/2_floorplan.log flow/$(LEVEL)/floorplan.tcl

# global and detailed placement with timing repair
$(PLACED): $(FLOORPLAN) flow/$(LEVEL)/place.tcl flow/common/place.tcl
	$(LAYOUT_CMD) -log $(BUILD_DIR)/logs/4_place.log flow/$(LEVEL)/place.tcl

# clock tree, a first look ahead of routing
$(CLOCKED): $(PLACED) flow/$(LEVEL)/clock.tcl flow/common/clock.tcl
	$(LAYOUT_CMD) -log $(BUILD_DIR)/logs/5_clock.log flow/$(LEVEL)/clock.tcl

# Abstracts of a placed partition, one corner a session, from the SDC without its
# driving cells: the clock port's driver would otherwise count into every arc.
$(BUILD_DIR)/views/$(LEVEL).lef: $(PLACED) $(SDC_FUNC)
	mkdir -p $(BUILD_DIR)/views
	grep -v set_driving_cell $(SDC_FUNC) > $(BUILD_DIR)/views/abstract.sdc
	VIEW_CORNER=none $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/5_view_lef.log flow/$(LEVEL)/views.tcl
$(BUILD_DIR)/views/$(LEVEL)_%.lib: $(BUILD_DIR)/views/$(LEVEL).lef
	VIEW_CORNER=$* $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/5_view_$*.log flow/$(LEVEL)/views.tcl

all-placed:
	$(MAKE) LEVEL=ats_slice place views THREADS=$(THREADS)
	$(MAKE) LEVEL=ats_arrival place views THREADS=$(THREADS)
	$(MAKE) LEVEL=ats_top place THREADS=$(THREADS)

# floorplan and threshold targets on the placed design
check-floorplan: $(PLACED)
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $(BUILD_DIR)/4_place.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter ats_top,$(LEVEL)),$(PARTITION_LEFS)) \
	    --settings $(BUILD_DIR)/floorplan_settings.json
check-vt: $(PLACED)
	$(PYTHON) scripts/check_vt.py $(BUILD_DIR)/4_place.def

# Each check must reject its bad cases: exit 1 with a failed item, never a crash.
CHECK_CASES := tests/cases
CHECK_OUT := build/check-scripts
check-scripts:
	mkdir -p $(CHECK_OUT)
	$(PYTHON) scripts/check_floorplan.py --level ats_slice --def $(CHECK_CASES)/floorplan_bad.def \
	    --lef $(CHECK_CASES)/floorplan_bad.lef --settings $(CHECK_CASES)/floorplan_bad.json > $(CHECK_OUT)/slice.out; \
	    test $$? -eq 1 && grep "FAIL: " $(CHECK_OUT)/slice.out
	$(PYTHON) scripts/check_floorplan.py --level ats_top --def $(CHECK_CASES)/floorplan_bad_top.def \
	    --lef $(CHECK_CASES)/floorplan_bad.lef --settings $(CHECK_CASES)/floorplan_bad_top.json > $(CHECK_OUT)/top.out; \
	    test $$? -eq 1 && grep "FAIL: " $(CHECK_OUT)/top.out
	$(PYTHON) scripts/check_vt.py $(CHECK_CASES)/vt_bad.def > $(CHECK_OUT)/vt.out; \
	    test $$? -eq 1 && grep "FAIL: " $(CHECK_OUT)/vt.out
	@echo "check-scripts: every bad case was rejected"

clean-level:
	rm -rf $(BUILD_DIR)

# any layout script of one's own, with this level's settings
run-script:
	$(LAYOUT_CMD) $(SCRIPT)
