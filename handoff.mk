# Hand-off of one revision at one speed grade to chip integration:
# make handoff REVISION=base GRADE=1190 | 1250, make handoff REVISION=eco (at 1190 alone)

REVISION ?= base
ifeq ($(filter $(REVISION),base eco),)
$(error REVISION must be base or eco, not '$(REVISION)')
endif

# Both grades hand the same layouts and views. Only the SDC files differ, each written from
# the project's constraints at its grade. The ECO top's views follow the layout's grade.
HANDOFF := build/handoff/$(REVISION)_$(GRADE)
HANDOFF_WORK := build/handoff/work-$(REVISION)_$(GRADE)
HANDOFF_VIEW_WORK := build/handoff/work-$(REVISION)
HANDOFF_LEVELS := ats_top $(PARTITIONS)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The ECO revision changes the slice alone. The top's and arrival's netlists are the
# base ones, and the top is merged again with the changed slice's GDS.
ifeq ($(REVISION),eco)
SLICE_BUILD ?= build/ats_slice_eco2
else
SLICE_BUILD ?= build/ats_slice
endif
level_build = $(if $(filter ats_slice,$(1)),$(SLICE_BUILD),build/$(1))

# Views of each level. The top's base views come from its own rule in the Makefile,
# and the ECO revision writes them again from the changed slice's Liberty.
level_views = $(if $(filter ats_top,$(1)),$(if $(filter build/ats_slice,$(SLICE_BUILD)),build/ats_top/views,$(HANDOFF_VIEW_WORK)/views),$(call level_build,$(1))/views)
handoff_partition_lefs = $(foreach part,$(PARTITIONS),$(call level_views,$(part))/$(part).lef)
handoff_partition_libs = $(foreach part,$(PARTITIONS),$(call level_views,$(part))/$(part)_$(1).lib)

ECO_FILES := $(if $(filter eco,$(REVISION)),$(sort $(shell git ls-files eco)) flow/common/eco.tcl flow/ats_slice/eco.tcl)

HANDOFF_FILES := \
    $(foreach level,$(HANDOFF_LEVELS), \
        $(HANDOFF)/gds/$(level).gds \
        $(HANDOFF)/lef/$(level).lef \
        $(HANDOFF)/netlist/$(level).v \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib $(HANDOFF)/spef/$(level)_$(corner).spef) \
        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(level).$(mode).$(corner).sdc))) \
    $(addprefix $(HANDOFF)/,$(ECO_FILES))

.PHONY: handoff handoff-files handoff-revision handoff-timing

# The levels are brought up to date by their own rules first, partitions before the top, each
# on the threads that this make is given. The files are then gathered in a make whose level is a
# partition, so that the top's partition rules are not run again.
handoff: handoff-revision
	$(MAKE) LEVEL=ats_slice THREADS=$(THREADS) gds views
	$(MAKE) LEVEL=ats_arrival THREADS=$(THREADS) gds views
	$(MAKE) LEVEL=ats_top THREADS=$(THREADS) gds views
	$(MAKE) LEVEL=ats_slice THREADS=$(THREADS) REVISION=$(REVISION) GRADE=$(GRADE) handoff-files

handoff-files: handoff-revision $(HANDOFF)/manifest.txt

handoff-revision:
	@if [ "$(REVISION)" = eco ] && [ -z "$(filter eco/%,$(ECO_FILES))" ]; then \
	    echo "handoff: the eco revision needs its change scripts and patches in eco/"; exit 1; fi
	@if [ "$(REVISION)" = eco ] && [ "$(GRADE)" != 1190 ]; then \
	    echo "handoff: the eco revision is handed off at grade 1190 alone, not $(GRADE)"; exit 1; fi

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_WORK)
	find $(HANDOFF) -type f ! -name manifest.txt | sort > $(HANDOFF_WORK)/found.txt
	printf '%s\n' $(sort $(HANDOFF_FILES)) > $(HANDOFF_WORK)/expected.txt
	diff $(HANDOFF_WORK)/expected.txt $(HANDOFF_WORK)/found.txt
	cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$(sort $(HANDOFF_FILES))); do \
	    printf '%s %s %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > manifest.txt
	cat $@

# GDS. The base top is the merged GDS that sign-off checked. The ECO top is the
# same final DEF merged with the changed slice's GDS.
$(HANDOFF)/gds/ats_slice.gds: $(SLICE_BUILD)/8_final.gds
$(HANDOFF)/gds/ats_arrival.gds: build/ats_arrival/8_final.gds
$(HANDOFF)/gds/ats_slice.gds $(HANDOFF)/gds/ats_arrival.gds:
	mkdir -p $(@D)
	cp $< $@
ifeq ($(SLICE_BUILD),build/ats_slice)
$(HANDOFF)/gds/ats_top.gds: build/ats_top/8_final.gds
	mkdir -p $(@D)
	cp $< $@
else
$(HANDOFF)/gds/ats_top.gds: build/ats_top/8_final.def $(call handoff_partition_lefs) \
    $(foreach part,$(PARTITIONS),$(call level_build,$(part))/8_final.gds) scripts/merge_gds.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(GDS_CMD) -rd def_file=build/ats_top/8_final.def -rd out=$@ -rd layer_map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(call handoff_partition_lefs)" \
	    -rd gds="$(CELL_GDS) $(foreach part,$(PARTITIONS),$(call level_build,$(part))/8_final.gds)" \
	    -rd allow_empty="$(MACROS)" \
	    -r scripts/merge_gds.py 2>&1 | tee $(HANDOFF_WORK)/merge_gds.log
endif

# LEF, Liberty, final netlist and parasitics. The extraction has one RC model, the
# same at every corner, so each corner's SPEF is the same file.
define level_files
$(HANDOFF)/lef/$(1).lef: $(call level_views,$(1))/$(1).lef
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/netlist/$(1).v: $(call level_build,$(1))/8_final.v
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/spef/$(1)_slow.spef: $(call level_build,$(1))/8_final.spef
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/spef/$(1)_typical.spef $(HANDOFF)/spef/$(1)_fast.spef: $(HANDOFF)/spef/$(1)_slow.spef
	ln -f $$< $$@
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/lib/$(1)_$(corner).lib: $(call level_views,$(1))/$(1)_$(corner).lib
	mkdir -p $$(@D)
	cp $$< $$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_files,$(level))))

# ECO top views: the base top's LEF, and Liberty written again, one corner a session,
# from the changed slice's Liberty
ifneq ($(SLICE_BUILD),build/ats_slice)
$(HANDOFF_VIEW_WORK)/views/ats_top.lef: build/ats_top/views/ats_top.lef
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_VIEW_WORK)/views/ats_top_%.lib: build/ats_top/8_final.odb build/ats_top/8_final.spef constraints/ats_top.func.sdc \
    $(GRADE_TCL) flow/ats_top/views.tcl flow/common/kit.tcl $(call handoff_partition_libs,%)
	mkdir -p $(@D) $(HANDOFF_VIEW_WORK)/logs
	grep -v set_driving_cell constraints/ats_top.func.sdc > $(@D)/abstract.sdc
	LEVEL=ats_top BUILD_DIR=build/ats_top VIEW_DIR=$(@D) VIEW_CORNER=$* \
	    PARTITION_VIEWS="$(foreach part,$(PARTITIONS),$(part) $(call level_views,$(part)))" \
	    $(LAYOUT_CMD) -log $(HANDOFF_VIEW_WORK)/logs/view_ats_top_$*.log flow/ats_top/views.tcl
endif

# Constraints by mode and corner at the hand-off's grade, with the port reference resolved on
# the routed level at that corner, as sign-off resolves it in its session for the corner.
handoff_design_env = HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(call level_build,$(1))/8_final.v \
    HANDOFF_SPEF=$(call level_build,$(1))/8_final.spef \
    HANDOFF_LEFS="$(if $(filter ats_top,$(1)),$(call handoff_partition_lefs))" \
    HANDOFF_LIBS="$(if $(filter ats_top,$(1)),$(call handoff_partition_libs,$(2)))"
handoff_design_files = $(call level_build,$(1))/8_final.v $(call level_build,$(1))/8_final.spef scripts/handoff_design.tcl \
    $(if $(filter ats_top,$(1)),$(call handoff_partition_lefs) $(call handoff_partition_libs,$(2)))

define level_sdc
$(HANDOFF)/sdc/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc $(GRADE_TCL) scripts/handoff_sdc.tcl $(call handoff_design_files,$(1),$(3))
	mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	$(call handoff_design_env,$(1),$(3)) HANDOFF_GRADE=$(GRADE) HANDOFF_SDC_IN=$$< HANDOFF_SDC_OUT=$$@ \
	    $(VIEW_CMD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/sdc_$(1).$(2).$(3).log 2>&1 || \
	    { tail -5 $(HANDOFF_WORK)/logs/sdc_$(1).$(2).$(3).log; exit 1; }
	tail -1 $(HANDOFF_WORK)/logs/sdc_$(1).$(2).$(3).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call level_sdc,$(level),$(mode),$(corner))))))

$(HANDOFF)/eco/%: eco/%
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/flow/%: flow/%
	mkdir -p $(@D)
	cp $< $@

# The handed constraints against the project's at the hand-off's grade: setup at the slow
# corner and hold at the fast one, in the functional mode, on every level. Each session
# times every endpoint of a port path, and both lists, with the clock period, must be the
# same to the last digit. The handed files are read with no grade set.
HANDOFF_TIMING := $(HANDOFF_WORK)/timing
HANDOFF_CHECKS := setup.slow hold.fast
handoff-timing: handoff-revision $(foreach level,$(HANDOFF_LEVELS),$(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_TIMING)/$(level).$(check).compare))
	@echo "handoff timing of $(REVISION) at grade $(GRADE):"
	@cat $(filter %.compare,$^)

$(HANDOFF_TIMING)/%.compare: $(HANDOFF_TIMING)/%.project.txt $(HANDOFF_TIMING)/%.handed.txt
	cmp -s $^ || { diff $^ | head -20; echo "handoff timing: $* differs"; exit 1; }
	{ echo "$*: clock period, worst and total slack and $$(($$(wc -l < $<) - 3)) port-path endpoints the same"; head -3 $<; } > $@

define level_timing
$(HANDOFF_TIMING)/$(1).$(2).$(3).project.txt: HANDOFF_TIMING_SDC = constraints/$(1).func.sdc
$(HANDOFF_TIMING)/$(1).$(2).$(3).project.txt: HANDOFF_TIMING_GRADE = HANDOFF_GRADE=$(GRADE)
$(HANDOFF_TIMING)/$(1).$(2).$(3).handed.txt: HANDOFF_TIMING_SDC = $(HANDOFF)/sdc/$(1).func.$(3).sdc
$(HANDOFF_TIMING)/$(1).$(2).$(3).handed.txt: HANDOFF_TIMING_GRADE =
$(HANDOFF_TIMING)/$(1).$(2).$(3).project.txt $(HANDOFF_TIMING)/$(1).$(2).$(3).handed.txt: \
    constraints/$(1).func.sdc $(GRADE_TCL) $(HANDOFF)/sdc/$(1).func.$(3).sdc scripts/handoff_timing.tcl $(call handoff_design_files,$(1),$(3))
	mkdir -p $$(@D)
	$(call handoff_design_env,$(1),$(3)) $$(HANDOFF_TIMING_GRADE) HANDOFF_CHECK=$(2) HANDOFF_SDC=$$(HANDOFF_TIMING_SDC) HANDOFF_REPORT=$$@ \
	    $(VIEW_CMD) scripts/handoff_timing.tcl > $$(@:.txt=.log) 2>&1 || { tail -5 $$(@:.txt=.log); exit 1; }
	head -3 $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach check,$(HANDOFF_CHECKS),\
    $(eval $(call level_timing,$(level),$(word 1,$(subst ., ,$(check))),$(word 2,$(subst ., ,$(check)))))))
