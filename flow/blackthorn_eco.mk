# Functional ECO of the routed blackthorn top
#
# The patched RTL of eco/$(ECO) is synthesized as the top is, and the
# layout ECO brings the changed registers' cones into the routed database
# of the release, in build/$(ECO).

ifndef ECO_SRC
include eco/eco.mk
endif

ECO_START_DIR ?= $(TOP_DIR)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs

.PHONY: eco-synth eco-stamps

eco-synth: $(ECO_BUILD)/1_synth.v

eco-stamps:
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)

# the RTL list is read once the copy exists
$(ECO_STAMPS)/1_synth.stamp: eco-stamps $(ECO_SRC)/applied $(TOP_TILE_READY)
	@scripts/stamp.sh $@ tools/synth_top.tcl flow/asap7.tcl flow/blackthorn/settings.tcl \
	  $$(ls $(ECO_SRC)/rtl/*.sv) $(TOP_SDC) $(TOP_TILE_LIB) -- $(SYNTHESIZE_TOP)

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/1_synth.stamp
	$(SYNTHESIZE_TOP) $(ECO_BUILD)/synth $(TOOL_THREADS) $(TOP_SDC) $(TOP_TILE_LIB) \
	  $(ECO_SRC)/rtl/bt_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v -e /bt_pkg.sv -e /eq_tile -e /ICGx1_) \
	  > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -20 $(ECO_LOGS)/1_synth.log; false; }
	cp $(ECO_BUILD)/synth/synth.v $@
	@cat $(ECO_BUILD)/synth/reports/synth_results.txt
