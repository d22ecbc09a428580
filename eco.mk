# Late changes on the routed slice, made in metal alone on its spare cells, included by the
# Makefile
#
#   make eco1 | eco2        patched RTL, its synthesis, the change on the routed database,
#                           views and GDS under build/ats_slice_eco1 or build/ats_slice_eco2
#   make eco1-paths         slack through the changed cells before and after, slow and fast

ECO_LEVEL := ats_slice
ECOS := eco1 eco2

# Each revision starts from the one before, so the second holds both changes.
ECO_START_eco1 := build/$(ECO_LEVEL)/8_final.odb
ECO_START_eco2 := build/$(ECO_LEVEL)_eco1/8_final.odb
# ECO 2 reads the timing of the database it starts from, with that database's extraction.
ECO_TIMING_eco2 := build/$(ECO_LEVEL)_eco1/8_final.spef
ECO_BEFORE_eco1 := build/$(ECO_LEVEL)
ECO_BEFORE_eco2 := build/$(ECO_LEVEL)_eco1
ECO_RTL_FROM_eco1 := rtl
ECO_RTL_FROM_eco2 := build/$(ECO_LEVEL)_eco1/rtl
ECO_RTL_READY_eco1 := $(RTL_FILES)
ECO_RTL_READY_eco2 := build/$(ECO_LEVEL)_eco1/rtl/patched
ECO_TB_FROM_eco1 := tb
ECO_TB_FROM_eco2 := build/$(ECO_LEVEL)_eco1/tb
ECO_TB_READY_eco1 := $(wildcard tb/*.sv tb/*.svh tb/models/*.sv)
ECO_TB_READY_eco2 := build/$(ECO_LEVEL)_eco1/tb/patched

eco_dir = build/$(ECO_LEVEL)_$(1)
eco_rtl = $(addprefix $(call eco_dir,$(1))/,$(RTL_FILES))
ECO_SDC_FUNC := constraints/$(ECO_LEVEL).func.sdc
ECO_SDC_SHIFT := constraints/$(ECO_LEVEL).shift.sdc
ECO_LAYOUT_TCL := flow/$(ECO_LEVEL)/setup.tcl flow/$(ECO_LEVEL)/eco.tcl flow/$(ECO_LEVEL)/eco_final.tcl \
    flow/common/eco.tcl flow/common/route.tcl $(COMMON_TCL)
eco_env = LEVEL=$(ECO_LEVEL) BUILD_DIR=$(call eco_dir,$(1)) SDC_FUNC=$(ECO_SDC_FUNC)

ECO_VIEW_TCL := flow/$(ECO_LEVEL)/views.tcl flow/common/kit.tcl flow/common/views.tcl

.PHONY: $(ECOS) $(addsuffix -paths,$(ECOS))

define eco_rules
$(1): $(call eco_dir,$(1))/8_final.gds $(call eco_dir,$(1))/views/$(ECO_LEVEL)_slow.lib \
    $(call eco_dir,$(1))/views/$(ECO_LEVEL)_typical.lib $(call eco_dir,$(1))/views/$(ECO_LEVEL)_fast.lib \
    $(call eco_dir,$(1))/tb/patched

# patched copy of the testbench, which the revision's sign-off configuration runs
$(call eco_dir,$(1))/tb/patched: $(ECO_TB_READY_$(1)) eco/$(1)/tb.patch
	rm -rf $(call eco_dir,$(1))/tb
	mkdir -p $(call eco_dir,$(1))
	cp -r $(ECO_TB_FROM_$(1)) $(call eco_dir,$(1))/tb
	rm -f $(call eco_dir,$(1))/tb/patched
	cd $(call eco_dir,$(1)) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(abspath eco/$(1)/tb.patch)
	touch $$@

# patched copy of the RTL
$(call eco_dir,$(1))/stamps/rtl.hash: $(ECO_RTL_READY_$(1)) eco/$(1)/rtl.patch FORCE
	$$(call write_stamp,$(ECO_RTL_FROM_$(1))/*.sv eco/$(1)/rtl.patch,$(1))
$(call eco_dir,$(1))/rtl/patched: $(call eco_dir,$(1))/stamps/rtl.hash
	rm -rf $(call eco_dir,$(1))/rtl
	mkdir -p $(call eco_dir,$(1))/rtl
	cp $(ECO_RTL_FROM_$(1))/*.sv $(call eco_dir,$(1))/rtl/
	cd $(call eco_dir,$(1)) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(abspath eco/$(1)/rtl.patch)
	touch $$@

# synthesis of the copy with the slice's own script and settings
$(call eco_dir,$(1))/stamps/synth.hash: $(call eco_dir,$(1))/rtl/patched $(ECO_SDC_FUNC) $(GRADE_TCL) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$$(call write_stamp,$(call eco_rtl,$(1)) $(ECO_SDC_FUNC) $(GRADE_TCL) $(SYNTH_SCRIPT) tools/tools.mk,$(ECO_LEVEL) $(DONT_USE_CELLS) grade=$(ATS_GRADE))
$(call eco_dir,$(1))/1_synth.v: $(call eco_dir,$(1))/stamps/synth.hash
	mkdir -p $(call eco_dir,$(1))/logs
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(call eco_dir,$(1)) RTL_FILES="$(call eco_rtl,$(1))" SDC_FUNC=$(ECO_SDC_FUNC) \
	    BLACKBOX_MODULES= NETLIST=$$@ $(SYNTH_CMD) $(SYNTH_SCRIPT) 2>&1 | tee $(call eco_dir,$(1))/logs/1_synth.log

# the change on the routed database, routing of the touched nets and extraction
$(call eco_dir,$(1))/stamps/eco.hash: $(ECO_START_$(1)) $(ECO_TIMING_$(1)) $(call eco_dir,$(1))/1_synth.v eco/$(1)/change.tcl \
    $(ECO_SDC_FUNC) $(GRADE_TCL) $(ECO_SDC_SHIFT) $(ECO_LAYOUT_TCL) FORCE
	$$(call write_stamp,$(ECO_START_$(1)) $(ECO_TIMING_$(1)) $(call eco_dir,$(1))/1_synth.v eco/$(1)/change.tcl $(ECO_SDC_FUNC) \
	    $(GRADE_TCL) $(ECO_SDC_SHIFT) $(ECO_LAYOUT_TCL),$(LAYOUT_SETTINGS))
$(call eco_dir,$(1))/8_final.odb: $(call eco_dir,$(1))/stamps/eco.hash
	mkdir -p $(call eco_dir,$(1))/logs
	$(call eco_env,$(1)) ECO_DATABASE=$(ECO_START_$(1)) ECO_SCRIPT=eco/$(1)/change.tcl \
	    ECO_NETLIST=$(call eco_dir,$(1))/1_synth.v \
	    $(LAYOUT_CMD) -log $(call eco_dir,$(1))/logs/8_eco.log flow/$(ECO_LEVEL)/eco.tcl
	$(call eco_env,$(1)) ECO_FINAL_FROM=8_eco $(LAYOUT_CMD) -log $(call eco_dir,$(1))/logs/8_final.log flow/$(ECO_LEVEL)/eco_final.tcl
	$(call eco_env,$(1)) REPORT_STAGE=8_final REPORT_CORNER=fast \
	    $(LAYOUT_CMD) -log $(call eco_dir,$(1))/logs/8_final_fast.log flow/common/report.tcl
$(call eco_dir,$(1))/8_final.def $(call eco_dir,$(1))/8_final.spef $(call eco_dir,$(1))/8_final.v: $(call eco_dir,$(1))/8_final.odb
	@test -f $$@

# abstracts and GDS as for the base slice
$(call eco_dir,$(1))/views/$(ECO_LEVEL).lef: $(call eco_dir,$(1))/8_final.odb $(ECO_SDC_FUNC) $(GRADE_TCL) $(ECO_VIEW_TCL)
	mkdir -p $(call eco_dir,$(1))/views
	grep -v set_driving_cell $(ECO_SDC_FUNC) > $(call eco_dir,$(1))/views/abstract.sdc
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(call eco_dir,$(1)) VIEW_CORNER=none \
	    $(LAYOUT_CMD) -log $(call eco_dir,$(1))/logs/9_view_lef.log flow/$(ECO_LEVEL)/views.tcl
$(call eco_dir,$(1))/views/$(ECO_LEVEL)_%.lib: $(call eco_dir,$(1))/views/$(ECO_LEVEL).lef
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(call eco_dir,$(1)) VIEW_CORNER=$$* \
	    $(LAYOUT_CMD) -log $(call eco_dir,$(1))/logs/9_view_$$*.log flow/$(ECO_LEVEL)/views.tcl
$(call eco_dir,$(1))/8_final.gds: $(call eco_dir,$(1))/8_final.def scripts/merge_gds.py
	$(GDS_CMD) -rd def_file=$(call eco_dir,$(1))/8_final.def -rd out=$$@ -rd layer_map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	    -rd allow_empty="fakeram_256x64 fakeregfile_128x64" \
	    -r scripts/merge_gds.py 2>&1 | tee $(call eco_dir,$(1))/logs/10_gds.log

# One corner a session, on the result and on the database it started from
$(1)-paths: $(call eco_dir,$(1))/8_final.odb
	for corner in slow fast; do \
	  for side in before after; do \
	    dir=$$$$(if [ $$$$side = before ]; then echo $(ECO_BEFORE_$(1)); else echo $(call eco_dir,$(1)); fi); \
	    LEVEL=$(ECO_LEVEL) BUILD_DIR=$$$$dir SDC_FUNC=$(ECO_SDC_FUNC) REPORT_STAGE=8_final REPORT_CORNER=$$$$corner \
	      ECO_CELLS=$(call eco_dir,$(1))/reports/eco_cells.txt ECO_RESERVES=build/$(ECO_LEVEL)/floorplan_settings.json \
	      ECO_REPORT=$(call eco_dir,$(1))/reports/eco_paths_$$$${side}_$$$$corner.txt \
	      $(LAYOUT_CMD) -log $(call eco_dir,$(1))/logs/eco_paths_$$$${side}_$$$$corner.log flow/common/eco_report.tcl \
	      || exit 1; \
	  done; \
	done
endef

$(foreach eco,$(ECOS),$(eval $(call eco_rules,$(eco))))

# The top of the changed revision: its own final layout, unchanged, merged with the changed
# slice's GDS and timed with the changed slice's views.
ECO_TOP_GDS := build/ats_top_eco/8_final.gds
eco-top: $(ECO_TOP_GDS)
$(ECO_TOP_GDS): build/ats_top/8_final.def build/ats_slice_eco2/8_final.gds build/ats_arrival/8_final.gds \
    build/ats_slice_eco2/views/ats_slice.lef build/ats_arrival/views/ats_arrival.lef scripts/merge_gds.py
	mkdir -p $(@D)/logs
	$(GDS_CMD) -rd def_file=build/ats_top/8_final.def -rd out=$@ -rd layer_map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) build/ats_slice_eco2/views/ats_slice.lef build/ats_arrival/views/ats_arrival.lef" \
	    -rd gds="$(CELL_GDS) build/ats_slice_eco2/8_final.gds build/ats_arrival/8_final.gds" \
	    -rd allow_empty="fakeram_256x64 fakeregfile_128x64" \
	    -r scripts/merge_gds.py 2>&1 | tee $(@D)/logs/10_gds.log
.PHONY: eco-top
