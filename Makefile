# Dryden-ATS build: synthesis, layout and hand-off views of each level
#
#   make LEVEL=ats_slice synth | floorplan | scan | place | clock | groute | route | repair | views | gds
#   make all-placed | all-routed
#   make check-scripts

LEVEL ?= ats_slice
PARTITIONS := ats_slice ats_arrival
THREADS ?= 4
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3

include tools/tools.mk

BUILD_DIR := build/$(LEVEL)
STAMPS := $(BUILD_DIR)/stamps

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
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CMD := klayout -zz

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and the barred
# weak and delay cells follow the kit's own list.
DONT_USE_CELLS := DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# sources
PACKAGE := rtl/ats_pkg.sv
RTL_FILES ?= $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
BLACKBOX_MODULES := $(if $(filter ats_top,$(LEVEL)),$(PARTITIONS),)
SDC_FUNC := constraints/$(LEVEL).func.sdc
SDC_SHIFT := constraints/$(LEVEL).shift.sdc
# The functional SDCs read the speed grade from constraints/grade.tcl. The layout is built
# once, at the faster grade, and signed off at both (each sign-off mode names its grade).
LAYOUT_GRADE ?= 1250
export ATS_GRADE := $(LAYOUT_GRADE)
GRADE_TCL := constraints/grade.tcl

# routed partitions as abstracts, for the top
PARTITION_LEFS := $(foreach part,$(PARTITIONS),build/$(part)/views/$(part).lef)
PARTITION_LIBS := $(foreach part,$(PARTITIONS),$(foreach corner,slow typical fast,build/$(part)/views/$(part)_$(corner).lib))
PARTITION_GDS := $(foreach part,$(PARTITIONS),build/$(part)/8_final.gds)
# the top's trunk reads each partition's insertion delay off its routed database
PARTITION_FINALS := $(foreach part,$(PARTITIONS),build/$(part)/8_final.odb build/$(part)/8_final.spef constraints/$(part).func.sdc) $(GRADE_TCL)
IS_TOP := $(filter ats_top,$(LEVEL))

export LEVEL BUILD_DIR THREADS PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS
export TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS RTL_FILES BLACKBOX_MODULES SDC_FUNC
export PARTITION_LEFS

NETLIST := $(BUILD_DIR)/1_synth.v
FLOORPLAN := $(BUILD_DIR)/2_floorplan.odb
SCANNED := $(BUILD_DIR)/3_scan.odb
PLACED := $(BUILD_DIR)/4_place.odb
CLOCKED := $(BUILD_DIR)/5_clock.odb
GROUTED := $(BUILD_DIR)/6_groute.odb
ROUTED := $(BUILD_DIR)/7_route.odb
REPAIRED := $(BUILD_DIR)/7_repair.odb
FINAL := $(BUILD_DIR)/8_final.odb
GDS := $(BUILD_DIR)/8_final.gds
VIEWS := $(BUILD_DIR)/views/$(LEVEL).lef $(foreach corner,slow typical fast,$(BUILD_DIR)/views/$(LEVEL)_$(corner).lib)

.PHONY: synth floorplan scan place clock groute route repair views gds all-placed all-routed \
        check-floorplan check-vt check-scripts clean-level run-script FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
scan: $(SCANNED)
place: $(PLACED)
clock: $(CLOCKED)
groute: $(GROUTED)
route: $(FINAL)
repair: $(REPAIRED)
views: $(VIEWS)
gds: $(GDS)

# Content stamps. Each stage depends on a stamp that lists the hashes of its input files
# and its settings. The stamp is written again only when that list changes, so a stage
# is redone when an input's content changes and never for a new date alone.
define write_stamp
	@mkdir -p $(@D)
	@{ echo "settings: $(strip $(2))"; sha256sum $(1); } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$(notdir $@): inputs changed"; fi
endef

# A stage's scripts: the level's settings and the shared procedures that they source.
# The fast-corner report writes no database and is left out.
COMMON_TCL := $(addprefix flow/common/,kit.tcl floorplan.tcl place.tcl scan.tcl) $(LAYOUT_HOOKS)
LEVEL_TCL = flow/$(LEVEL)/setup.tcl flow/$(LEVEL)/$(1).tcl $(COMMON_TCL) $(2)
LAYOUT_SETTINGS := $(LEVEL) $(DONT_USE_CELLS) $(MACROS) $(VTS) grade=$(ATS_GRADE)
TOP_LEFS := $(if $(IS_TOP),$(PARTITION_LEFS))
TOP_VIEWS := $(if $(IS_TOP),$(PARTITION_LEFS) $(PARTITION_LIBS))

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) $(GRADE_TCL) $(SYNTH_SCRIPT) tools/tools.mk
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FUNC) $(GRADE_TCL) $(call LEVEL_TCL,floorplan) $(TOP_VIEWS)
SCAN_INPUTS = $(FLOORPLAN) $(call LEVEL_TCL,scan) $(TOP_VIEWS)
PLACE_INPUTS = $(SCANNED) $(SDC_FUNC) $(GRADE_TCL) $(call LEVEL_TCL,place,flow/common/spares.tcl) $(TOP_VIEWS)
CLOCK_INPUTS = $(PLACED) $(SDC_FUNC) $(GRADE_TCL) $(call LEVEL_TCL,clock,flow/common/clock.tcl) $(TOP_VIEWS) $(if $(IS_TOP),$(PARTITION_FINALS))
GROUTE_INPUTS = $(CLOCKED) $(SDC_FUNC) $(GRADE_TCL) $(call LEVEL_TCL,groute,flow/common/route.tcl) $(TOP_VIEWS)
ROUTE_INPUTS = $(GROUTED) $(SDC_FUNC) $(GRADE_TCL) $(call LEVEL_TCL,route,flow/common/route.tcl) $(TOP_VIEWS)
REPAIR_INPUTS = $(ROUTED) $(SDC_FUNC) $(GRADE_TCL) $(SDC_SHIFT) flow/$(LEVEL)/setup.tcl flow/common/routed_repair.tcl flow/common/route.tcl \
    $(COMMON_TCL) $(TOP_VIEWS)
FINAL_INPUTS = $(REPAIRED) $(SDC_FUNC) $(GRADE_TCL) $(call LEVEL_TCL,final,flow/common/route.tcl) $(TOP_VIEWS)
VIEW_INPUTS = $(FINAL) $(SDC_FUNC) $(GRADE_TCL) flow/$(LEVEL)/views.tcl flow/common/kit.tcl flow/common/views.tcl $(TOP_VIEWS)
GDS_INPUTS = $(FINAL) scripts/merge_gds.py $(if $(IS_TOP),$(PARTITION_GDS))

$(STAMPS)/synth.hash: $(SYNTH_INPUTS) FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(LEVEL) $(DONT_USE_CELLS) $(BLACKBOX_MODULES) grade=$(ATS_GRADE))
$(STAMPS)/floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(LAYOUT_SETTINGS))
$(STAMPS)/scan.hash: $(SCAN_INPUTS) FORCE
	$(call write_stamp,$(SCAN_INPUTS),$(LAYOUT_SETTINGS))
$(STAMPS)/place.hash: $(PLACE_INPUTS) FORCE
	$(call write_stamp,$(PLACE_INPUTS),$(LAYOUT_SETTINGS))
$(STAMPS)/clock.hash: $(CLOCK_INPUTS) FORCE
	$(call write_stamp,$(CLOCK_INPUTS),$(LAYOUT_SETTINGS))
$(STAMPS)/groute.hash: $(GROUTE_INPUTS) FORCE
	$(call write_stamp,$(GROUTE_INPUTS),$(LAYOUT_SETTINGS))
$(STAMPS)/route.hash: $(ROUTE_INPUTS) FORCE
	$(call write_stamp,$(ROUTE_INPUTS),$(LAYOUT_SETTINGS))
$(STAMPS)/repair.hash: $(REPAIR_INPUTS) FORCE
	$(call write_stamp,$(REPAIR_INPUTS),$(LAYOUT_SETTINGS))
$(STAMPS)/final.hash: $(FINAL_INPUTS) FORCE
	$(call write_stamp,$(FINAL_INPUTS),$(LAYOUT_SETTINGS))
$(STAMPS)/views.hash: $(VIEW_INPUTS) FORCE
	$(call write_stamp,$(VIEW_INPUTS),$(LAYOUT_SETTINGS))
$(STAMPS)/gds.hash: $(GDS_INPUTS) FORCE
	$(call write_stamp,$(GDS_INPUTS),$(LEVEL) $(CELL_GDS) $(LAYER_MAP))

# The top is laid out on its partitions' routed views and merged with their GDS. The
# partitions' own makes run every time and redo only what changed.
.PHONY: $(addprefix partition-views-,$(PARTITIONS)) $(addprefix partition-gds-,$(PARTITIONS))
ifneq ($(IS_TOP),)
$(foreach part,$(PARTITIONS),$(eval build/$(part)/views/%: partition-views-$(part) ; @true))
$(foreach part,$(PARTITIONS),$(eval build/$(part)/8_final.gds: partition-gds-$(part) ; @true))
$(foreach part,$(PARTITIONS),$(eval build/$(part)/8_final.odb build/$(part)/8_final.spef: partition-views-$(part) ; @true))
endif
# Explicit rules, since make searches no pattern rule for a phony target; each partition on
# the threads of make all-routed.
PARTITION_THREADS_ats_slice = $(SLICE_THREADS)
PARTITION_THREADS_ats_arrival = $(ARRIVAL_THREADS)
$(foreach part,$(PARTITIONS),$(eval partition-views-$(part): ; $$(MAKE) LEVEL=$(part) THREADS=$$(PARTITION_THREADS_$(part)) views))
$(foreach part,$(PARTITIONS),$(eval partition-gds-$(part): ; $$(MAKE) LEVEL=$(part) THREADS=$$(PARTITION_THREADS_$(part)) gds))

# synthesis
$(NETLIST): $(STAMPS)/synth.hash
	mkdir -p $(BUILD_DIR)/logs
	NETLIST=$@ $(SYNTH_CMD) $(SYNTH_SCRIPT) 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log

# floorplan, power grid and pins
$(FLOORPLAN): $(STAMPS)/floorplan.hash
	$(LAYOUT_CMD) -log $(BUILD_DIR)/logs/2_floorplan.log flow/$(LEVEL)/floorplan.tcl

# scan flops in place of the plain ones
$(SCANNED): $(STAMPS)/scan.hash
	$(LAYOUT_CMD) -log $(BUILD_DIR)/logs/3_scan.log flow/$(LEVEL)/scan.tcl

# global placement, chains stitched by location, legalization and timing repair
$(PLACED): $(STAMPS)/place.hash
	$(LAYOUT_CMD) -log $(BUILD_DIR)/logs/4_place.log flow/$(LEVEL)/place.tcl
	$(call corner_report,4_place)

# clock tree, then setup and hold repair on the constraints read again
$(CLOCKED): $(STAMPS)/clock.hash
	$(LAYOUT_CMD) -log $(BUILD_DIR)/logs/5_clock.log flow/$(LEVEL)/clock.tcl
	$(call corner_report,5_clock)

# global route, repair on its wires, overflow check
$(GROUTED): $(STAMPS)/groute.hash
	$(LAYOUT_CMD) -log $(BUILD_DIR)/logs/6_groute.log flow/$(LEVEL)/groute.tcl
	$(call corner_report,6_groute)

# detailed route
$(ROUTED): $(STAMPS)/route.hash
	$(LAYOUT_CMD) -log $(BUILD_DIR)/logs/7_route.log flow/$(LEVEL)/route.tcl

# Repair on the routed database, one corner a session: slew, setup and hold at the
# slow corner and hold at the fast one, then touch-ups of what each broke at the other.
# Shift mode times the ports against core_clk alone, so its hold gets touch-ups too.
$(REPAIRED): $(STAMPS)/repair.hash
	REPAIR_CORNER=slow REPAIR_SDC=$(SDC_FUNC) REPAIR_STEPS="design unbuffer setup hold" REPAIR_FROM=7_route \
	    REPAIR_TO=7_repair_1 $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/7_repair_1_slow.log flow/common/routed_repair.tcl
	REPAIR_CORNER=fast REPAIR_SDC=$(SDC_FUNC) REPAIR_STEPS=hold REPAIR_FROM=7_repair_1 \
	    REPAIR_TO=7_repair_2 $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/7_repair_2_fast.log flow/common/routed_repair.tcl
	REPAIR_CORNER=slow REPAIR_SDC=$(SDC_FUNC) REPAIR_STEPS=setup_misses REPAIR_FROM=7_repair_2 \
	    REPAIR_TO=7_repair_3 $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/7_repair_3_slow.log flow/common/routed_repair.tcl
	REPAIR_CORNER=fast REPAIR_SDC=$(SDC_FUNC) REPAIR_STEPS=hold_misses REPAIR_FROM=7_repair_3 \
	    REPAIR_TO=7_repair_4 $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/7_repair_4_fast.log flow/common/routed_repair.tcl
	REPAIR_CORNER=slow REPAIR_SDC=$(SDC_SHIFT) REPAIR_STEPS=hold_misses REPAIR_FROM=7_repair_4 \
	    REPAIR_TO=7_repair_5 $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/7_repair_5_shift_slow.log flow/common/routed_repair.tcl
	REPAIR_CORNER=fast REPAIR_SDC=$(SDC_SHIFT) REPAIR_STEPS=hold_misses REPAIR_FROM=7_repair_5 \
	    REPAIR_TO=7_repair $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/7_repair_6_shift_fast.log flow/common/routed_repair.tcl
	$(call corner_report,7_repair,slow)
	$(call corner_report,7_repair)

# fill, final database and DEF, router checks
$(FINAL): $(STAMPS)/final.hash
	$(LAYOUT_CMD) -log $(BUILD_DIR)/logs/8_final.log flow/$(LEVEL)/final.tcl
	$(call corner_report,8_final)

# Timing of a saved stage at one corner, the fast one unless named, in a session of its own
define corner_report
	REPORT_STAGE=$(1) REPORT_CORNER=$(or $(2),fast) $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/$(1)_$(or $(2),fast).log flow/common/report.tcl
endef

# Abstracts of a routed level, one corner a session, from the SDC without its
# driving cells: the clock port's driver would otherwise count into every arc.
$(BUILD_DIR)/views/$(LEVEL).lef: $(STAMPS)/views.hash
	mkdir -p $(BUILD_DIR)/views
	grep -v set_driving_cell $(SDC_FUNC) > $(BUILD_DIR)/views/abstract.sdc
	VIEW_CORNER=none $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/9_view_lef.log flow/$(LEVEL)/views.tcl
$(BUILD_DIR)/views/$(LEVEL)_%.lib: $(BUILD_DIR)/views/$(LEVEL).lef
	VIEW_CORNER=$* $(LAYOUT_CMD) -log $(BUILD_DIR)/logs/9_view_$*.log flow/$(LEVEL)/views.tcl

# GDS: the final DEF streamed with the kit's cells and, at the top, the partitions' GDS
$(GDS): $(STAMPS)/gds.hash
	$(GDS_CMD) -rd def_file=$(BUILD_DIR)/8_final.def -rd out=$@ -rd layer_map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TOP_LEFS)" \
	    -rd gds="$(CELL_GDS) $(if $(IS_TOP),$(PARTITION_GDS))" \
	    -rd allow_empty="fakeram_256x64 fakeregfile_128x64" \
	    -r scripts/merge_gds.py 2>&1 | tee $(BUILD_DIR)/logs/10_gds.log

all-placed:
	$(MAKE) LEVEL=ats_slice place THREADS=$(THREADS)
	$(MAKE) LEVEL=ats_arrival place THREADS=$(THREADS)
	$(MAKE) LEVEL=ats_top place THREADS=$(THREADS)

# The partitions route side by side, the slice on twice the threads, then the top.
SLICE_THREADS ?= 8
ARRIVAL_THREADS ?= 4
all-routed:
	$(MAKE) -j2 partition-routed-ats_slice partition-routed-ats_arrival
	$(MAKE) LEVEL=ats_top THREADS=$(THREADS) route
partition-routed-ats_slice:
	$(MAKE) LEVEL=ats_slice THREADS=$(SLICE_THREADS) route views
partition-routed-ats_arrival:
	$(MAKE) LEVEL=ats_arrival THREADS=$(ARRIVAL_THREADS) route views
.PHONY: partition-routed-ats_slice partition-routed-ats_arrival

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
	$(PYTHON) scripts/check_floorplan.py --level ats_slice --def $(CHECK_CASES)/floorplan_bad_outline.def \
	    --lef $(CHECK_CASES)/floorplan_bad_outline.lef --settings $(CHECK_CASES)/floorplan_bad_outline.json > $(CHECK_OUT)/outline.out; \
	    test $$? -eq 1 && grep "FAIL: die" $(CHECK_OUT)/outline.out && test $$(grep -c "FAIL: " $(CHECK_OUT)/outline.out) -eq 2
	$(PYTHON) scripts/check_floorplan.py --level ats_slice --def $(CHECK_CASES)/floorplan_bad_core.def \
	    --lef $(CHECK_CASES)/floorplan_bad_outline.lef --settings $(CHECK_CASES)/floorplan_bad_outline.json > $(CHECK_OUT)/core.out; \
	    test $$? -eq 1 && grep "FAIL: core" $(CHECK_OUT)/core.out && test $$(grep -c "FAIL: " $(CHECK_OUT)/core.out) -eq 1
	$(PYTHON) scripts/check_vt.py $(CHECK_CASES)/vt_bad.def > $(CHECK_OUT)/vt.out; \
	    test $$? -eq 1 && grep "FAIL: " $(CHECK_OUT)/vt.out
	@echo "check-scripts: every bad case was rejected"

clean-level:
	rm -rf $(BUILD_DIR)

# any layout script of one's own, with this level's settings
run-script:
	$(LAYOUT_CMD) $(SCRIPT)

FORCE:

# Late changes. Each ECO's patches to rtl/ and tb/ are applied in order to a copy in
# build/eco_bench/ECO, and the bench runs there with the changed revision's own twelve runs,
# which take the ECOs' tests as second tests of existing runs.
#
#   make eco-bench ECO=eco1 | eco2
ECO ?= eco1
ECO_CHAIN_eco1 := eco1
ECO_CHAIN_eco2 := eco1 eco2
ECO_DESIGN_eco1 := designs/ats_slice_eco1.json
ECO_DESIGN_eco2 := designs/ats_slice_eco2.json
ECO_OUT = build/eco_bench/$(ECO)

eco-bench:
	test -n "$(ECO_CHAIN_$(ECO))"
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_OUT)
	cp -r rtl tb $(ECO_OUT)/
	for change in $(ECO_CHAIN_$(ECO)); do \
	    for part in rtl tb; do \
	        patch -d $(ECO_OUT) -p1 --batch --forward --no-backup-if-mismatch < eco/$$change/$$part.patch || exit 1; \
	    done; \
	done
	$(MAKE) bench RTL_DIR=$(ECO_OUT)/rtl TB_DIR=$(ECO_OUT)/tb BENCH_OUT=$(ECO_OUT)/bench BENCH_RUNS=$(ECO_DESIGN_$(ECO))
.PHONY: eco-bench

# equivalence, own checks and CI
include tools/equiv.mk
include tools/checks.mk
include scripts/checks.mk
include ci.mk
include eco.mk
include handoff.mk
