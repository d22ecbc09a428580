# Checks of our own that run the simulator, included by the Makefile
#
#   make xcheck                      four-state reset check of ats_top
#   make xcheck-bad                  the same with one reset left out, which must fail
#   make scan-shift LEVEL=ats_slice  shift through every chain of a level's final netlist
#                                    (SCAN_OUT names another folder)
#   make scan-shift-selftest         a small stitched block, whole and broken
#   make bench                       the testbench's runs on rtl/ and tb/, or on RTL_DIR
#                                    and TB_DIR, with the runs of BENCH_RUNS's design file

SIM_CMD = poppy sim --threads $(THREADS) --build-threads $(THREADS)
CHECK_TIMEOUT ?= 1800
PYTHON ?= python3

.PHONY: xcheck xcheck-bad scan-shift scan-shift-selftest bench

# four-state reset check
XCHECK_DIR := build/checks/xcheck
XCHECK_MODELS := tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
xcheck_run = printf '%s\n' $(abspath $(1) $(XCHECK_MODELS) tb/xcheck_tb.sv) > $(2)/files.f; \
  timeout $(CHECK_TIMEOUT) $(SIM_CMD) -f $(2)/files.f --top xcheck_tb --seed 1 > $(2)/run.log 2>&1

xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(call xcheck_run,$(RTL_FILES),$(XCHECK_DIR)); status=$$?; \
	  grep "^XCHECK" $(XCHECK_DIR)/run.log || tail -n 20 $(XCHECK_DIR)/run.log; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS$$" $(XCHECK_DIR)/run.log

# The arrival FIFO's count loses its reset in a copy, so its credits turn unknown once
# reset ends, and the check must fail on them.
XCHECK_BAD_DIR := build/checks/xcheck-bad
XCHECK_BAD_FILE := rtl/ats_arrival_fifo.sv

xcheck-bad:
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	sed "/^      count <= '0;$$/d" $(XCHECK_BAD_FILE) > $(XCHECK_BAD_DIR)/$(notdir $(XCHECK_BAD_FILE))
	! cmp -s $(XCHECK_BAD_FILE) $(XCHECK_BAD_DIR)/$(notdir $(XCHECK_BAD_FILE))
	$(call xcheck_run,$(filter-out $(XCHECK_BAD_FILE),$(RTL_FILES)) $(XCHECK_BAD_DIR)/$(notdir $(XCHECK_BAD_FILE)),$(XCHECK_BAD_DIR)); \
	  status=$$?; grep -m 4 "^XCHECK FAIL" $(XCHECK_BAD_DIR)/run.log; \
	  if [ $$status -ne 0 ] && grep -q "^XCHECK FAIL cycle" $(XCHECK_BAD_DIR)/run.log; then \
	    echo "xcheck-bad: the missing reset was found"; \
	  else \
	    echo "xcheck-bad: expected the check to fail, the simulator ended with $$status"; exit 1; \
	  fi

# scan shift through the chains of a final netlist, with the kit's cell models
SCAN_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS := tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv
SCAN_PARTITIONS := ats_slice ats_arrival
scan_chains = $(or $(SCAN_CHAINS_$(1)),build/$(1)/scan_chains.json)
scan_netlists = $(call final_netlist,$(1)) $(if $(filter ats_top,$(1)),$(foreach part,$(SCAN_PARTITIONS),$(call final_netlist,$(part))))
scan_blocks = $(if $(filter ats_top,$(1)),$(foreach part,$(SCAN_PARTITIONS),--block-chains $(part)=$(call scan_chains,$(part))))

# level, top module, chain file, netlists, partition chain options, folder
scan_run = $(PYTHON) scripts/scan_shift.py prepare --level $(1) --top $(2) --chains $(3) \
    $(addprefix --netlist ,$(4)) $(5) --cells $(SCAN_CELLS) --models $(SCAN_MACRO_MODELS) --out $(6) && \
  { timeout $(CHECK_TIMEOUT) $(SIM_CMD) -f $(6)/files.f --top scan_tb -nospecify --seed 1 > $(6)/run.log 2>&1; \
    echo $$? > $(6)/status; } && \
  $(PYTHON) scripts/scan_shift.py verdict --level $(1) --out $(6)

SCAN_OUT ?= build/checks/scan/$(LEVEL)
scan-shift:
	$(call scan_run,$(LEVEL),$(LEVEL),$(call scan_chains,$(LEVEL)),$(call scan_netlists,$(LEVEL)),$(call scan_blocks,$(LEVEL)),$(SCAN_OUT))

# Both cases at block and top; the broken chain must fail at both.
SCANCHK_DIR := build/scanchk

scan-shift-selftest:
	rm -rf $(SCANCHK_DIR)
	$(PYTHON) scripts/scan_shift_case.py --out $(SCANCHK_DIR)
	$(call scan_run,scanchk_block,scanchk_block,$(SCANCHK_DIR)/good/scanchk_block.json,$(SCANCHK_DIR)/good/scanchk_block.v,,$(SCANCHK_DIR)/run/good_block)
	$(call scan_run,scanchk_top,scanchk_top,$(SCANCHK_DIR)/good/scanchk_top.json,$(SCANCHK_DIR)/good/scanchk_top.v $(SCANCHK_DIR)/good/scanchk_block.v,--block-chains scanchk_block=$(SCANCHK_DIR)/good/scanchk_block.json,$(SCANCHK_DIR)/run/good_top)
	! ( $(call scan_run,scanchk_block,scanchk_block,$(SCANCHK_DIR)/broken/scanchk_block.json,$(SCANCHK_DIR)/broken/scanchk_block.v,,$(SCANCHK_DIR)/run/broken_block) )
	grep -q "^SCAN MISMATCH" $(SCANCHK_DIR)/run/broken_block/run.log
	! ( $(call scan_run,scanchk_top,scanchk_top,$(SCANCHK_DIR)/broken/scanchk_top.json,$(SCANCHK_DIR)/broken/scanchk_top.v $(SCANCHK_DIR)/broken/scanchk_block.v,--block-chains scanchk_block=$(SCANCHK_DIR)/broken/scanchk_block.json,$(SCANCHK_DIR)/run/broken_top) )
	grep -q "^SCAN MISMATCH" $(SCANCHK_DIR)/run/broken_top/run.log
	@echo "scan-shift-selftest: the whole chains passed and the broken one failed"

# testbench runs, three simulations at a time, from the project's root for the case files
RTL_DIR ?= rtl
TB_DIR ?= tb
BENCH_OUT ?= build/bench
BENCH_RUNS ?=
BENCH_JOBS ?= 3

bench:
	rm -rf $(BENCH_OUT)
	$(PYTHON) scripts/bench_runs.py prepare --rtl $(RTL_DIR) --tb $(TB_DIR) --runs "$(BENCH_RUNS)" --out $(BENCH_OUT)
	xargs -P $(BENCH_JOBS) -L 1 sh -c 'name=$$0; \
	  timeout $(CHECK_TIMEOUT) poppy sim --threads 2 --build-threads 2 -f $(BENCH_OUT)/files.f --top ats_tb --seed 1 "$$@" \
	    > $(BENCH_OUT)/$$name.log 2>&1; echo $$? > $(BENCH_OUT)/$$name.status' < $(BENCH_OUT)/runs.txt
	$(PYTHON) scripts/bench_runs.py verdict --out $(BENCH_OUT)
