# Project checks beside the sign-off command
#
# The targets are phony: each runs again on whatever the builds hold at the
# time, prints a PASS or FAIL line, and fails make on FAIL.

ifndef SIMULATE
include tools/checks.mk
endif

ifndef TILE_LEVEL
include flow/grade.mk
endif

checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR ?= build/checks$(grade_suffix)
CHECK_TILE_DIR ?= build/$(TILE_LEVEL)
CHECK_TOP_DIR ?= build/$(TOP_LEVEL)
CHECK_SIGNOFF_DIR ?= build/signoff
CHECK_TILE_LEF ?= $(CHECK_TILE_DIR)/views/eq_tile.lef
CHECK_TILE_LIB ?= $(CHECK_TILE_DIR)/views/eq_tile_SS.lib
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The tile's stitched netlist, final where it is routed, and the top's latest
# stage. They are looked up when a recipe starts, since the sign-off target
# builds both levels in the same make run, and make's own file cache would
# miss what the earlier recipes wrote.
latest = $(lastword $(sort $(shell ls -d $(1) 2>/dev/null)))
CHECK_TILE_NETLIST ?= $(or $(call latest,$(CHECK_TILE_DIR)/3_place.v $(CHECK_TILE_DIR)/6_final.v),$(CHECK_TILE_DIR)/6_final.v)
CHECK_TOP_STAGE ?= $(basename $(notdir $(call latest,$(CHECK_TOP_DIR)/[0-9]_*.odb)))
CHECK_TOP_DB = $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb

.PHONY: checks checks-layout scancheck-tile scancheck-top xcheck xcheck-mixed xcheck-fault formal flat balance \
        replication metrics check-top-netlist check-flat-SS check-flat-FF check-replication-final \
        check-replication-rebuild

# The RTL checks (four-state reset, formal) serve both grades; the layout
# checks run on the grade that GRADE names. The spare reach tests run the
# 20 GBd limits on the 18 GBd layouts and must see the check fail.
checks: scancheck-tile scancheck-top xcheck xcheck-fault formal flat balance metrics replication \
  tile-spare-reach-test top-spare-reach-test
checks-layout: scancheck-tile scancheck-top flat balance metrics replication

# netlist and estimated parasitics of the top's latest stage
check-top-netlist:
	@mkdir -p $(CHECKS_DIR)/top
	@test -f "$(CHECK_TOP_DB)" || { echo "FAIL: no layout of the top in $(CHECK_TOP_DIR)"; exit 1; }
	@echo "netlist of $(CHECK_TOP_DB)"
	@NETLIST_DB=$(CHECK_TOP_DB) NETLIST_OUT=$(CHECKS_DIR)/top/netlist.v NETLIST_SPEF=$(CHECKS_DIR)/top/estimated.spef \
	  TILE_LIB=$(CHECK_TILE_LIB) $(CHECK_LAYOUT) scripts/write_top_netlist.tcl > $(CHECKS_DIR)/top/netlist.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/top/netlist.log; echo "FAIL: no netlist of $(CHECK_TOP_DB)"; exit 1; }

# Scan shift through every chain, each tile as its gate netlist, then
# sixteen capture cycles (four until run c08) compared with the RTL from the
# same random loaded states, alternately with the resets released and
# asserted. A reset opens the clock gates of the loads that it forces. The
# synthesis register tables and the top's replication report name the RTL
# register of each flop.
CHECK_TILE_REGISTERS ?= $(CHECK_TILE_DIR)/synth_registers.tsv
CHECK_TOP_REGISTERS ?= $(CHECK_TOP_DIR)/synth/synth_registers.tsv
CHECK_TOP_COPIES ?= $(CHECK_TOP_DIR)/reports/replication.tsv
SCAN_CAPTURE_PAIRS ?= 8
SCAN_TILE_CAPTURES = $(foreach n,$(shell seq 1 $(SCAN_CAPTURE_PAIRS)),--capture core_rst_n=1 --capture core_rst_n=0)
SCAN_TOP_CAPTURES = $(foreach n,$(shell seq 1 $(SCAN_CAPTURE_PAIRS)),--capture core_rst_n=1,hresetn=1 \
  --capture core_rst_n=0,hresetn=0)
SCAN_CAPTURE = --rtl $(XCHECK_FIRST) $(filter-out $(XCHECK_FIRST),$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
  --simulate-rtl "$(SIMULATE) $(TOOL_THREADS)"

scancheck-tile:
	python3 scripts/check_scan.py --netlist $(CHECK_TILE_NETLIST) --top eq_tile --clocks core_clk \
	  --registers eq_tile=$(CHECK_TILE_REGISTERS) $(SCAN_TILE_CAPTURES) \
	  --models $(CELL_MODELS) --work $(CHECKS_DIR)/scan_tile --simulate "$(SIMULATE_GATES) $(TOOL_THREADS)" $(SCAN_CAPTURE)

scancheck-top: check-top-netlist
	python3 scripts/check_scan.py --netlist $(CHECKS_DIR)/top/netlist.v --netlist $(CHECK_TILE_NETLIST) \
	  --top blackthorn --clocks core_clk,hclk --registers blackthorn=$(CHECK_TOP_REGISTERS) \
	  --registers eq_tile=$(CHECK_TILE_REGISTERS) --copies blackthorn=$(CHECK_TOP_COPIES) \
	  $(addprefix --copies blackthorn=,$(CHECK_TOP_SPARE_REGISTERS)) \
	  $(SCAN_TOP_CAPTURES) --models $(CELL_MODELS) --work $(CHECKS_DIR)/scan_top \
	  --simulate "$(SIMULATE_GATES) $(TOOL_THREADS)" $(SCAN_CAPTURE)

# four-state reset of the RTL: packages and the clock gate's model first
XCHECK_RTL ?= rtl
XCHECK_FIRST := $(addprefix $(XCHECK_RTL)/,bt_pkg.sv eq_tile_pkg.sv ICGx1_ASAP7_75t_R.sv)
XCHECK_TB ?= tests/xcheck/blackthorn_xcheck_tb.sv
XCHECK_FILES = $(XCHECK_FIRST) $(filter-out $(XCHECK_FIRST),$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
  $(XCHECK_TB)

# The check runs twice: with the design's model of the clock gate, where an
# unknown enable passes a 0 to X edge that loads the registers behind it, and
# with a strict model, where only a known enable passes an edge. Together they
# take both outcomes of an unknown enable at power-up. xcheck-fault plants a
# threshold bank that misses its reset load and needs the strict run to fail.
XCHECK_STRICT_FILES = $(filter-out $(XCHECK_RTL)/ICGx1_ASAP7_75t_R.sv,$(XCHECK_FILES:$(XCHECK_RTL)/ICGx1_ASAP7_75t_R.sv=tests/xcheck/ICGx1_ASAP7_75t_R_strict.sv))

# A third model takes the mixture: each gate draws, at every edge whose
# enable is unknown, whether it opens, from a sequence of its own. It runs
# once for each seed; the seed's package is written into the run's folder.
# Thirty-two seeds take about 16 s (run c06).
XCHECK_SEEDS ?= $(shell seq 1 32)
xcheck_mixed_files = $(CHECKS_DIR)/xcheck_mixed_$(1)/xcheck_seed_pkg.sv \
  $(XCHECK_FILES:$(XCHECK_RTL)/ICGx1_ASAP7_75t_R.sv=tests/xcheck/ICGx1_ASAP7_75t_R_mixed.sv)

xcheck:
	python3 scripts/run_bench.py --name XCHECK --pass-line "XCHECK PASS" --top blackthorn_xcheck_tb \
	  --work $(CHECKS_DIR)/xcheck --simulate "$(SIMULATE) $(TOOL_THREADS)" $(XCHECK_FILES)
	python3 scripts/run_bench.py --name XCHECK-STRICT --pass-line "XCHECK PASS" --top blackthorn_xcheck_tb \
	  --work $(CHECKS_DIR)/xcheck_strict --simulate "$(SIMULATE) $(TOOL_THREADS)" $(XCHECK_STRICT_FILES)
	$(MAKE) --no-print-directory xcheck-mixed

xcheck-mixed:
	@test -n "$(strip $(XCHECK_SEEDS))" || { echo "XCHECK-MIXED FAIL: no seed given"; exit 1; }
	@for seed in $(XCHECK_SEEDS); do \
	  mkdir -p $(CHECKS_DIR)/xcheck_mixed_$$seed || exit 1; \
	  sed "s/@SEED@/$$seed/" tests/xcheck/xcheck_seed_pkg.sv.in \
	    > $(CHECKS_DIR)/xcheck_mixed_$$seed/xcheck_seed_pkg.sv || exit 1; \
	done
	$(foreach seed,$(XCHECK_SEEDS),python3 scripts/run_bench.py --name XCHECK-MIXED-$(seed) --pass-line "XCHECK PASS" \
	  --top blackthorn_xcheck_tb --work $(CHECKS_DIR)/xcheck_mixed_$(seed)/run \
	  --simulate "$(SIMULATE) $(TOOL_THREADS)" $(call xcheck_mixed_files,$(seed)) &&) true

# Two planted faults, each in a copy of the RTL that XCHECK_RTL names: a
# threshold bank that misses its reset load, which only the strict run
# catches, and ENGINE_STATUS's CLIPPED flag without its core reset, which the
# check must report as unknown bits after reset.
xcheck-fault:
	rm -rf $(CHECKS_DIR)/xcheck_fault $(CHECKS_DIR)/xcheck_fault_clipped
	mkdir -p $(CHECKS_DIR)/xcheck_fault $(CHECKS_DIR)/xcheck_fault_clipped
	cp -r $(XCHECK_RTL) $(CHECKS_DIR)/xcheck_fault/rtl
	cp -r $(XCHECK_RTL) $(CHECKS_DIR)/xcheck_fault_clipped/rtl
	patch -s -d $(CHECKS_DIR)/xcheck_fault -p1 < tests/faults/bank_reset_load.patch
	patch -s -d $(CHECKS_DIR)/xcheck_fault_clipped -p1 < tests/faults/clipped_no_reset.patch
	@if $(MAKE) -s --no-print-directory xcheck CHECKS_DIR=$(CHECKS_DIR)/xcheck_fault XCHECK_TB=$(XCHECK_TB) \
	    XCHECK_RTL=$(CHECKS_DIR)/xcheck_fault/rtl > $(CHECKS_DIR)/xcheck_fault/make.log 2>&1; then \
	  echo "XCHECK-FAULT FAIL: the reset check passed a threshold bank without its reset load"; exit 1; \
	elif grep -q "^XCHECK-STRICT FAIL" $(CHECKS_DIR)/xcheck_fault/make.log; then \
	  echo "XCHECK-FAULT PASS: the strict reset check fails on a threshold bank without its reset load"; \
	else \
	  cat $(CHECKS_DIR)/xcheck_fault/make.log; \
	  echo "XCHECK-FAULT FAIL: the faulted copy stopped before the strict reset check judged it"; exit 1; \
	fi
	@if $(MAKE) -s --no-print-directory xcheck-mixed CHECKS_DIR=$(CHECKS_DIR)/xcheck_fault XCHECK_TB=$(XCHECK_TB) \
	    XCHECK_RTL=$(CHECKS_DIR)/xcheck_fault/rtl XCHECK_SEEDS=1 > $(CHECKS_DIR)/xcheck_fault/make_mixed.log 2>&1; then \
	  echo "XCHECK-FAULT FAIL: the mixed reset check passed a threshold bank without its reset load"; exit 1; \
	elif grep -q "^XCHECK-MIXED-1 FAIL: the simulator exited 1" $(CHECKS_DIR)/xcheck_fault/make_mixed.log \
	    && grep -q "decisions unknown after reset" $(CHECKS_DIR)/xcheck_fault/xcheck_mixed_1/run/simulation.log; then \
	  echo "XCHECK-FAULT PASS: the mixed reset check fails on a threshold bank without its reset load"; \
	else \
	  cat $(CHECKS_DIR)/xcheck_fault/make_mixed.log; \
	  echo "XCHECK-FAULT FAIL: the faulted copy stopped before the mixed reset check judged it"; exit 1; \
	fi
	@if $(MAKE) -s --no-print-directory xcheck CHECKS_DIR=$(CHECKS_DIR)/xcheck_fault_clipped XCHECK_TB=$(XCHECK_TB) \
	    XCHECK_RTL=$(CHECKS_DIR)/xcheck_fault_clipped/rtl > $(CHECKS_DIR)/xcheck_fault_clipped/make.log 2>&1; then \
	  echo "XCHECK-FAULT FAIL: the reset check passed a CLIPPED flag without its reset"; exit 1; \
	elif grep -q "^XCHECK FAIL" $(CHECKS_DIR)/xcheck_fault_clipped/make.log \
	    && grep -q "ENGINE_STATUS has unknown bits" $(CHECKS_DIR)/xcheck_fault_clipped/make.log; then \
	  echo "XCHECK-FAULT PASS: the reset check fails on ENGINE_STATUS with CLIPPED unknown"; \
	else \
	  cat $(CHECKS_DIR)/xcheck_fault_clipped/make.log; \
	  echo "XCHECK-FAULT FAIL: the faulted copy stopped before the reset check judged it"; exit 1; \
	fi

# Formal checks of the RLS engine (tests/formal, doc/verification.rst): the
# proof that the top's surviving mutant 110 changes no output, in two parts,
# each with the planted change that it must fail on. The control part proves
# on the engine in its environment that an idle edge with a load of k on is
# followed by an idle cycle with every load of k off; the step part proves on
# the next-state functions that the mutant and the design then agree, and
# before that differ in k alone. k_clear_last.patch, where every load of k
# wins over the idle clear, covers any form of the mutant in that clear.
# The control part also proves R12 (every update ends within a slot of its
# capture) and that no engine write is granted in the swap window, which
# the bench sees in rls_review alone.
FORMAL_DIR ?= $(CHECKS_DIR)/formal

formal:
	python3 scripts/run_formal.py control --name FORMAL-CONTROL --expect PASS --work $(FORMAL_DIR)/control \
	  --what "an inverse commit that cancels an update holds the engine idle two cycles, an idle edge with a load of k on is followed by an idle cycle with every load of k off, every update ends within a slot (R12) and no engine write is granted in the swap window"
	python3 scripts/run_formal.py control --name FORMAL-CONTROL-FAULT --expect FAIL --work $(FORMAL_DIR)/control_hold \
	  --design-patch tests/cases/formal/capture_without_hold.patch --assertion cancel_hold \
	  --what "the control proof fails on an engine whose capture ignores the hold"
	python3 scripts/run_formal.py control --name FORMAL-CONTROL-FAULT --expect FAIL --work $(FORMAL_DIR)/control_hold_idle \
	  --design-patch tests/cases/formal/capture_without_hold.patch --assertion idle_load \
	  --what "the idle step of the control proof fails on the same engine"
	python3 scripts/run_formal.py control --name FORMAL-CONTROL-FAULT --expect FAIL --work $(FORMAL_DIR)/control_late \
	  --design-patch tests/cases/formal/write_step_late.patch --assertion update_in_slot \
	  --what "the control proof fails on an engine that asks for its write too late to end within the slot"
	python3 scripts/run_formal.py control --name FORMAL-CONTROL-FAULT --expect FAIL --work $(FORMAL_DIR)/control_window \
	  --design-patch tests/faults/engine_write_in_window.patch --assertion no_grant_in_window \
	  --what "the control proof fails on an arbiter that grants an engine write inside the swap window"
	python3 scripts/run_formal.py step --name FORMAL-MUTANT-110 --expect PASS --work $(FORMAL_DIR)/mutant_110 \
	  --alt-patch tests/cases/formal/mutant_110.patch \
	  --what "mutant 110 and the design agree in every output and next state but k, and in k too unless the engine is idle with a load of k on; in the idle cycle after, they agree whatever k holds"
	python3 scripts/run_formal.py step --name FORMAL-K-CLEAR-LAST --expect PASS --work $(FORMAL_DIR)/k_clear_last \
	  --alt-patch tests/cases/formal/k_clear_last.patch \
	  --what "the same holds where every load of k wins over the idle clear"
	python3 scripts/run_formal.py step --name FORMAL-MUTANT-FAULT --expect FAIL --work $(FORMAL_DIR)/mutant_fault \
	  --alt-patch tests/cases/formal/k_never_cleared.patch \
	  --what "the step proofs fail on a copy that never clears k"

# Flat timing reads both levels as the sign-off runs wrote them. Until the
# top has had one, its latest stage stands in with estimated parasitics and
# ideal clocks, which the verdicts refuse.
CHECK_TOP_SIGNOFF ?= $(CHECK_SIGNOFF_DIR)/$(TOP_LEVEL)
CHECK_TILE_SIGNOFF ?= $(CHECK_SIGNOFF_DIR)/$(TILE_LEVEL)
FLAT_TILE_NETLIST ?= $(CHECK_TILE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
flat_mode = $(if $(call latest,$(FLAT_TOP_NETLIST)),routed,placed)
flat_top_netlist = $(if $(filter routed,$(flat_mode)),$(FLAT_TOP_NETLIST),$(CHECKS_DIR)/top/netlist.v)
flat_top_spef = $(if $(filter routed,$(flat_mode)),$(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef,$(CHECKS_DIR)/top/estimated.spef)

check-flat-SS check-flat-FF: check-flat-%: check-top-netlist
	@mkdir -p $(CHECKS_DIR)/flat
	@rm -f $(CHECKS_DIR)/flat/$*.txt
	@echo "flat timing at $*, top $(flat_mode)"
	@FLAT_CORNER=$* FLAT_MODE=$(flat_mode) FLAT_REPORT=$(CHECKS_DIR)/flat/$* FLAT_SDC=constraints/$(TOP_LEVEL)_func.sdc \
	  FLAT_TOP_NETLIST=$(flat_top_netlist) FLAT_TOP_SPEF=$(call flat_top_spef,$*) \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(CHECK_TILE_SIGNOFF)/parasitics/$*.spef \
	  $(CHECK_LAYOUT) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$*.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/flat/$*.log; echo "FAIL: flat timing at $* did not run"; exit 1; }

flat: check-flat-SS check-flat-FF
	python3 scripts/check_flat.py $(CHECKS_DIR)/flat/SS.txt $(CHECKS_DIR)/flat/FF.txt

balance: check-flat-SS
	python3 scripts/check_balance.py $(CHECKS_DIR)/flat/SS.txt

# Endpoints under each timing exception of the top in both modes, on the
# netlist of the top's sign-off run with the tiles by their slow Liberty.
# It counts and judges nothing, so it is no part of checks.
EXCEPTIONS_STA ?= sta -no_splash -exit
EXCEPTIONS_MODES := func shift
exceptions_reports = $(foreach mode,$(EXCEPTIONS_MODES),$(CHECKS_DIR)/exceptions/$(mode).txt)

.PHONY: exceptions
exceptions:
	@mkdir -p $(CHECKS_DIR)/exceptions
	@test -f $(FLAT_TOP_NETLIST) || { echo "FAIL: no routed netlist of the top in $(FLAT_TOP_NETLIST)"; exit 1; }
	@for mode in $(EXCEPTIONS_MODES); do \
	  rm -f $(CHECKS_DIR)/exceptions/$$mode.txt; \
	  EXCEPTIONS_MODE=$$mode EXCEPTIONS_NETLIST=$(FLAT_TOP_NETLIST) EXCEPTIONS_TILE_LIB=$(CHECK_TILE_LIB) \
	    EXCEPTIONS_REPORT=$(CHECKS_DIR)/exceptions/$$mode.txt $(EXCEPTIONS_STA) scripts/count_exceptions.tcl \
	    > $(CHECKS_DIR)/exceptions/$$mode.log 2>&1 && grep -q "^$$mode timed_endpoints" $(CHECKS_DIR)/exceptions/$$mode.txt \
	    || { tail -5 $(CHECKS_DIR)/exceptions/$$mode.log; echo "FAIL: the exceptions of $$mode were not counted"; exit 1; }; \
	done
	@cat $(exceptions_reports)
	@awk '$$2 == "endpoints_summed_over_path_exceptions" { summed += $$3 } $$2 == "timed_endpoints" { timed += $$3 } \
	  END { printf "both modes: %d endpoints summed over the path exceptions, %d timed endpoints\n", summed, timed }' \
	  $(exceptions_reports)

# The top's replication check on its latest stage, and a clean build of the
# top through replication that must make the same copies. The clean build
# takes the tile's views as they stand and never rebuilds the tile.
CHECK_TOP_ENV = TOP_BUILD=$(CHECK_TOP_DIR) TOP_THREADS=$(TOOL_THREADS) TILE_LEF=$(CHECK_TILE_LEF) TILE_LIB=$(CHECK_TILE_LIB) \
  $(if $(GRADE),TOP_SDC=$(TOP_SDC) TOP_GRADE_SETTINGS=$(TOP_GRADE_SETTINGS))
REBUILD_DIR = $(CHECKS_DIR)/rebuild

# runs/replication.tsv (runs/replication_g20.tsv) is the committed record of
# the copies, so a build that copies other registers shows against it as
# well as against its rebuild.
REPLICATION_RECORD ?= runs/replication$(grade_suffix).tsv

replication: check-replication-final check-replication-rebuild
	python3 scripts/compare_replication.py $(CHECK_TOP_DIR)/reports/replication.tsv $(REBUILD_DIR)/reports/replication.tsv
	python3 scripts/compare_replication.py $(REPLICATION_RECORD) $(CHECK_TOP_DIR)/reports/replication.tsv

check-replication-final:
	@mkdir -p $(CHECKS_DIR)
	@test -f "$(CHECK_TOP_DB)" || { echo "REPLICATION FAIL: no layout of the top in $(CHECK_TOP_DIR)"; exit 1; }
	@echo "replication rules on $(CHECK_TOP_DB)"
	@$(CHECK_TOP_ENV) TOP_STAGE=$(CHECK_TOP_STAGE) $(CHECK_LAYOUT) scripts/check_replication.tcl \
	  > $(CHECKS_DIR)/replication_final.log 2>&1 \
	  || { grep "^check" $(CHECKS_DIR)/replication_final.log; tail -3 $(CHECKS_DIR)/replication_final.log; \
	       echo "REPLICATION FAIL: $(CHECK_TOP_STAGE) breaks the replication rules"; exit 1; }
	@grep "^check:" $(CHECKS_DIR)/replication_final.log
	@echo "replication rules hold on $(CHECK_TOP_STAGE)"

check-replication-rebuild:
	rm -rf $(REBUILD_DIR)
	@mkdir -p $(CHECKS_DIR)
	@echo "clean build of the top through replication in $(REBUILD_DIR)"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-replicate TOP_DIR=$(REBUILD_DIR) TOP_TILE_READY= \
	  > $(CHECKS_DIR)/rebuild.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/rebuild.log; echo "REPLICATION FAIL: the clean build of the top stopped"; exit 1; }

# threshold mix, utilization and clock tree of both levels, and the bench
# latency from the sign-off runs
METRICS_TOP_SPEF ?= $(call latest,$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE)_SS.spef)

metrics:
	@mkdir -p $(CHECKS_DIR)/metrics
	@rm -f $(CHECKS_DIR)/metrics/*.txt
	METRICS_LEVEL=eq_tile METRICS_DB=$(CHECK_TILE_DIR)/6_final.odb METRICS_SPEF=$(CHECK_TILE_DIR)/6_final_SS.spef \
	  METRICS_SDC=constraints/$(TILE_LEVEL)_func.sdc METRICS_OUT=$(CHECKS_DIR)/metrics/eq_tile.txt \
	  $(CHECK_LAYOUT) scripts/layout_metrics.tcl > $(CHECKS_DIR)/metrics/eq_tile.log 2>&1 \
	  || { tail -3 $(CHECKS_DIR)/metrics/eq_tile.log; rm -f $(CHECKS_DIR)/metrics/eq_tile.txt; }
	METRICS_LEVEL=blackthorn METRICS_DB=$(CHECK_TOP_DB) METRICS_TILE_LIB=$(CHECK_TILE_LIB) \
	  $(if $(METRICS_TOP_SPEF),METRICS_SPEF=$(METRICS_TOP_SPEF)) \
	  METRICS_SDC=constraints/$(TOP_LEVEL)_func.sdc METRICS_OUT=$(CHECKS_DIR)/metrics/blackthorn.txt \
	  $(CHECK_LAYOUT) scripts/layout_metrics.tcl > $(CHECKS_DIR)/metrics/blackthorn.log 2>&1 \
	  || { tail -3 $(CHECKS_DIR)/metrics/blackthorn.log; rm -f $(CHECKS_DIR)/metrics/blackthorn.txt; }
	python3 scripts/check_metrics.py --layout $(CHECKS_DIR)/metrics/eq_tile.txt $(CHECKS_DIR)/metrics/blackthorn.txt \
	  --signoff $(CHECK_TILE_SIGNOFF)/report.json $(CHECK_TOP_SIGNOFF)/report.json \
	  --out $(CHECKS_DIR)/metrics.txt

# The own checks of an ECO's top: scan shift and capture against the
# patched RTL, the four-state reset with its planted faults, flat timing,
# stage balance, metrics and the replication rules, all on the ECO's final
# database and its sign-off run. The ECO places no copies, so the copies
# measured again on its database must equal the committed record.
ECO_CHECK_VARS = CHECKS_DIR=build/checks_$(ECO) CHECK_TOP_DIR=$(ECO_BUILD) CHECK_TOP_STAGE=6_final \
  CHECK_TOP_SIGNOFF=$(CHECK_SIGNOFF_DIR)/blackthorn_$(ECO) XCHECK_RTL=$(ECO_SRC)/rtl \
  XCHECK_TB=$(ECO_SRC)/tests/xcheck/blackthorn_xcheck_tb.sv \
  CHECK_TOP_REGISTERS=$(ECO_BUILD)/synth/synth_registers.tsv CHECK_TOP_COPIES=$(TOP_DIR)/reports/replication.tsv \
  $(if $(filter metal,$(ECO_MODE)),CHECK_TOP_SPARE_REGISTERS=$(ECO_BUILD)/reports/spare_registers.tsv)

.PHONY: checks-eco
checks-eco: eco-src
	$(MAKE) --no-print-directory scancheck-top xcheck xcheck-fault flat balance metrics check-replication-final \
	  check-replication-record $(ECO_CHECK_VARS)

# the copies of the latest stage, measured again for each row of the record
.PHONY: check-replication-record
check-replication-record:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_TOP_ENV) TOP_STAGE=$(CHECK_TOP_STAGE) REPLICATION_RECORD=$(REPLICATION_RECORD) \
	  REPLICATION_OUT=$(CHECKS_DIR)/replication_record.tsv $(CHECK_LAYOUT) scripts/replication_record.tcl \
	  > $(CHECKS_DIR)/replication_record.log 2>&1 \
	  || { grep "^replication record" $(CHECKS_DIR)/replication_record.log; tail -3 $(CHECKS_DIR)/replication_record.log; \
	       echo "REPLICATION FAIL: the copies of $(CHECK_TOP_STAGE) were not measured"; exit 1; }
	python3 scripts/compare_replication.py $(REPLICATION_RECORD) $(CHECKS_DIR)/replication_record.tsv

.DEFAULT_GOAL := $(checks_default_goal)
