# 20 GBd grade: release 1.3 timed at 800 ps before and after a Vt swap

TRIAL_SOURCE ?= build
TRIAL_DIR ?= build/trial_g20
TRIAL_BATCH ?= 200
TRIAL_TILE_SDC ?= constraints/eq_tile_g20_func.sdc
TRIAL_TOP_SDC ?= constraints/blackthorn_g20_func.sdc

trial_tile_signoff = $(TRIAL_SOURCE)/signoff/eq_tile
trial_top_signoff = $(TRIAL_SOURCE)/signoff/blackthorn

.PHONY: trial-g20
trial-g20:
	rm -rf $(TRIAL_DIR)
	@mkdir -p $(TRIAL_DIR)
	@date +%s > $(TRIAL_DIR)/start
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TRIAL_DIR)/summary.txt
	@echo "trial-g20: $$(( $$(date +%s) - $$(cat $(TRIAL_DIR)/start) )) s"

# The swap reads each level's routed database with the sign-off's own
# parasitics, so that the netlist it writes takes the same SPEF in flat timing.
$(TRIAL_DIR)/eq_tile/swap.txt:
	@mkdir -p $(@D)
	TRIAL_LEVEL=eq_tile TRIAL_DB=$(TRIAL_SOURCE)/eq_tile/6_final.odb TRIAL_SPEF=$(trial_tile_signoff)/parasitics/SS.spef \
	  TRIAL_SDC=$(TRIAL_TILE_SDC) TRIAL_REPORT=$@ TRIAL_SWAPS=$(@D)/swaps.txt TRIAL_NETLIST=$(@D)/final.v \
	  TRIAL_BATCH=$(TRIAL_BATCH) TRIAL_THREADS=$(TOOL_THREADS) \
	  $(LAYOUT) scripts/vt_trial.tcl > $(@D)/swap.log 2>&1 \
	  || { tail -5 $(@D)/swap.log; rm -f $@; echo "FAIL: the swap of eq_tile did not run"; exit 1; }

$(TRIAL_DIR)/blackthorn/swap.txt:
	@mkdir -p $(@D)
	TRIAL_LEVEL=blackthorn TRIAL_DB=$(TRIAL_SOURCE)/blackthorn/6_final.odb \
	  TRIAL_SPEF=$(trial_top_signoff)/parasitics/SS.spef TRIAL_TILE_LIB=$(TRIAL_SOURCE)/eq_tile/views/eq_tile_SS.lib \
	  TRIAL_SDC=$(TRIAL_TOP_SDC) TRIAL_REPORT=$@ TRIAL_SWAPS=$(@D)/swaps.txt TRIAL_NETLIST=$(@D)/final.v \
	  TRIAL_BATCH=$(TRIAL_BATCH) TRIAL_THREADS=$(TOOL_THREADS) \
	  $(LAYOUT) scripts/vt_trial.tcl > $(@D)/swap.log 2>&1 \
	  || { tail -5 $(@D)/swap.log; rm -f $@; echo "FAIL: the swap of blackthorn did not run"; exit 1; }

# Flat timing at 800 ps on the release's netlists and on the swapped ones,
# each with the sign-off's parasitics
trial_netlists_before = $(trial_tile_signoff)/layout/final.v $(trial_top_signoff)/layout/final.v
trial_netlists_after = $(TRIAL_DIR)/eq_tile/final.v $(TRIAL_DIR)/blackthorn/final.v

define trial_flat
	@mkdir -p $(@D)
	FLAT_SDC=$(TRIAL_TOP_SDC) FLAT_CORNER=$* FLAT_MODE=routed FLAT_REPORT=$(@D)/$* \
	  FLAT_TILE_NETLIST=$(word 1,$(1)) FLAT_TOP_NETLIST=$(word 2,$(1)) \
	  FLAT_TILE_SPEF=$(trial_tile_signoff)/parasitics/$*.spef FLAT_TOP_SPEF=$(trial_top_signoff)/parasitics/$*.spef \
	  TRIAL_LEVEL=flat TRIAL_REPORT=$(@D)/$*.classes.txt TRIAL_THREADS=$(TOOL_THREADS) \
	  $(LAYOUT) scripts/vt_trial.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; rm -f $@; echo "FAIL: flat timing in $(@D) at $* did not run"; exit 1; }
	@test -f $@ || { echo "FAIL: flat timing in $(@D) at $* wrote no summary"; exit 1; }
endef

$(TRIAL_DIR)/flat_before/%.txt:
	$(call trial_flat,$(trial_netlists_before))

$(TRIAL_DIR)/flat_after/%.txt: $(TRIAL_DIR)/eq_tile/swap.txt $(TRIAL_DIR)/blackthorn/swap.txt
	$(call trial_flat,$(trial_netlists_after))

trial_flat_reports = $(foreach phase,after before,$(foreach corner,SS FF,$(TRIAL_DIR)/flat_$(phase)/$(corner).txt))

$(TRIAL_DIR)/summary.txt: $(TRIAL_DIR)/eq_tile/swap.txt $(TRIAL_DIR)/blackthorn/swap.txt $(trial_flat_reports)
	python3 scripts/trial_report.py $(TRIAL_DIR) > $@.part
	mv $@.part $@
	@cat $@
