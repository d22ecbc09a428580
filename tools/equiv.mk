# Equivalence of each level's netlist against the RTL, included by the Makefile

EQUIV_LEVELS := ats_slice ats_arrival ats_top
EQUIV_CMD := tools/equiv/check.sh
PYTHON ?= python3

# netlist or layout database of a level; empty means the flow's synthesized one
EQUIV_NETLIST ?=
equiv_netlist = $(or $(EQUIV_NETLIST),build/$(1)/1_synth.v)
equiv_run = build/equiv/$(1)/$(notdir $(basename $(call equiv_netlist,$(1))))

EQUIV_LIBS ?= $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900

# the top is checked with its partitions as black boxes
EQUIV_BOXES_ats_top := ats_slice ats_arrival

# Once the flops are swapped for scan flops, the search found no register relation
# within 15 minutes unless synthesis stages guided it, and with them it takes
# seconds. The stages come from a synthesis of our own unless EQUIV_HINTS names
# another folder. Nothing in them is taken on trust.
EQUIV_HINTS ?=
equiv_hints = $(or $(EQUIV_HINTS),build/equiv/$(1)/stages)

equiv_env = EQUIV_LEVEL=$(1) EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_RTL="$(abspath $(EQUIV_RTL))" \
  EQUIV_BOXES="$(EQUIV_BOXES_$(1))" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)

.PHONY: equiv $(addprefix equiv-,$(EQUIV_LEVELS)) equiv-selftest

# each check takes EQUIV_THREADS, so the levels run one after another
.NOTPARALLEL: equiv

equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%: $(if $(EQUIV_HINTS),,build/equiv/%/stages/hints.lec)
	$(call equiv_env,$*) EQUIV_HINTS=$(abspath $(call equiv_hints,$*)) \
	  $(EQUIV_CMD) $* $(call equiv_netlist,$*) $(call equiv_run,$*)

build/equiv/%/stages/hints.lec: $(wildcard rtl/*.sv) tools/equiv/stages.tcl
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	$(call equiv_env,$*) EQUIV_STAGES=$(abspath $(@D)) \
	  gatesyn tools/equiv/stages.tcl > $(dir $(@D))stages.log 2>&1 || { tail -n 20 $(dir $(@D))stages.log; exit 1; }

# One AND2 of the arrival netlist becomes an OR2, and the check has to report the
# difference: exit 1 with a verdict of not equivalent. A pass, no answer or a
# refusal fails the self-test.
EQUIV_SELFTEST_LEVEL ?= ats_arrival
EQUIV_SELFTEST_RUN := build/equiv/selftest/run

equiv-selftest: $(if $(EQUIV_HINTS),,build/equiv/$(EQUIV_SELFTEST_LEVEL)/stages/hints.lec)
	mkdir -p build/equiv/selftest
	$(PYTHON) tools/equiv/patch_gate.py $(call equiv_netlist,$(EQUIV_SELFTEST_LEVEL)) build/equiv/selftest/patched.v
	$(call equiv_env,$(EQUIV_SELFTEST_LEVEL)) EQUIV_HINTS=$(abspath $(call equiv_hints,$(EQUIV_SELFTEST_LEVEL))) \
	  $(EQUIV_CMD) $(EQUIV_SELFTEST_LEVEL) build/equiv/selftest/patched.v $(EQUIV_SELFTEST_RUN); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '"verdict": *"NOT-EQUIVALENT"' $(EQUIV_SELFTEST_RUN)/out/report.json; then \
	  echo "equiv-selftest: the changed gate was found"; \
	else \
	  echo "equiv-selftest: expected a difference, got exit $$status"; \
	  exit 1; \
	fi

# The late changes of the slice against their patched copies of the RTL, with stages
# synthesized from those copies
EQUIV_ECOS := ats_slice_eco1 ats_slice_eco2
EQUIV_ECO_LEVEL := ats_slice
equiv_eco_rtl = $(abspath $(addprefix build/$(1)/,$(RTL_FILES)))
equiv_eco_netlist = $(or $(EQUIV_NETLIST),build/$(1)/8_final.odb)

.PHONY: $(addprefix equiv-,$(EQUIV_ECOS))

define equiv_eco_rules
equiv-$(1): build/equiv/$(1)/stages/hints.lec
	$$(call equiv_env,$(EQUIV_ECO_LEVEL)) EQUIV_RTL="$$(call equiv_eco_rtl,$(1))" \
	  EQUIV_HINTS=$$(abspath build/equiv/$(1)/stages) EQUIV_CLAIMS=$$(abspath build/$(1)/reports/spares_claimed.txt) \
	  $$(EQUIV_CMD) $(EQUIV_ECO_LEVEL) $$(call equiv_eco_netlist,$(1)) \
	  build/equiv/$(1)/$$(notdir $$(basename $$(call equiv_eco_netlist,$(1))))

build/equiv/$(1)/stages/hints.lec: build/$(1)/rtl/patched tools/equiv/stages.tcl
	rm -rf $$(@D)
	mkdir -p $$(dir $$(@D))
	$$(call equiv_env,$(EQUIV_ECO_LEVEL)) EQUIV_RTL="$$(call equiv_eco_rtl,$(1))" EQUIV_STAGES=$$(abspath $$(@D)) \
	  gatesyn tools/equiv/stages.tcl > $$(dir $$(@D))stages.log 2>&1 || { tail -n 20 $$(dir $$(@D))stages.log; exit 1; }
endef

$(foreach eco,$(EQUIV_ECOS),$(eval $(call equiv_eco_rules,$(eco))))
