# blackthorn top: synthesis to placement and replication, with checks
#
# Each stage has a stamp that holds the hash of its inputs and changes only
# when they do, so make redoes the stages whose inputs changed in content.
# Every stage writes a database and a DEF into build/blackthorn.

ifndef LAYOUT
include tools/tools.mk
endif
ifndef SYNTHESIZE_TOP
include tools/top.mk
endif

top_default_goal := $(.DEFAULT_GOAL)

TOP_DIR ?= build/blackthorn
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_LOGS := $(TOP_DIR)/logs
TOP_MODELS := rtl/ICGx1_ASAP7_75t_R.sv
TOP_RTL := rtl/bt_pkg.sv $(filter-out rtl/bt_pkg.sv rtl/eq_tile% $(TOP_MODELS),$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/blackthorn_func.sdc
TOP_MODES := $(TOP_SDC) constraints/blackthorn_shift.sdc
TOP_TILE_VIEWS ?= build/eq_tile/views
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/eq_tile.lef
TOP_TILE_LIB := $(TOP_TILE_VIEWS)/eq_tile_SS.lib
TOP_COMMON := flow/asap7.tcl flow/blackthorn/settings.tcl flow/blackthorn/common.tcl
TOP_ENV := TOP_BUILD=$(TOP_DIR) TOP_THREADS=$(TOOL_THREADS) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB)
TOP_PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# the tile's views come from its own flow when that is included too
TOP_TILE_READY := $(if $(TILE_STAMPS),$(TILE_STAMPS)/views.done)

TOP_STAGES := 2_1_floorplan 2_2_scan 2_3_pdn 2_4_pins 3_1_place 3_2_replicate

.PHONY: top-all top-synth top-floorplan top-place top-replicate top-check top-check-floorplan \
        top-check-replication top-check-constraints top-pictures top-early top-clean top-stamps

top-all: top-replicate top-check top-pictures
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_4_pins.odb
top-place: $(TOP_DIR)/3_1_place.odb
top-replicate: $(TOP_DIR)/3_2_replicate.odb
top-check: top-check-floorplan top-check-replication top-check-constraints
top-check-floorplan: $(TOP_STAMPS)/check_floorplan.pass
top-check-replication: $(TOP_STAMPS)/check_replication.pass
top-check-constraints: $(TOP_STAMPS)/check_func.pass $(TOP_STAMPS)/check_shift.pass
top-pictures: $(TOP_STAMPS)/pictures.done

top-stamps:
	@mkdir -p $(TOP_STAMPS) $(TOP_LOGS)

# stamps: always refreshed, rewritten only on new content
$(TOP_STAMPS)/1_synth.stamp: top-stamps $(TOP_TILE_READY)
	@scripts/stamp.sh $@ tools/synth_top.tcl flow/asap7.tcl flow/blackthorn/settings.tcl \
	  $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB) -- $(SYNTHESIZE_TOP)

$(TOP_STAMPS)/2_1_floorplan.stamp: top-stamps $(TOP_DIR)/1_synth.v
	@scripts/stamp.sh $@ $(TOP_DIR)/1_synth.v $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) \
	  flow/blackthorn/floorplan.tcl -- $(LAYOUT)

$(TOP_STAMPS)/2_2_scan.stamp: top-stamps $(TOP_DIR)/2_1_floorplan.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/2_1_floorplan.odb $(TOP_COMMON) $(TOP_SDC) flow/blackthorn/scan_swap.tcl -- $(LAYOUT)

$(TOP_STAMPS)/2_3_pdn.stamp: top-stamps $(TOP_DIR)/2_2_scan.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/2_2_scan.odb $(TOP_COMMON) $(TOP_SDC) flow/blackthorn/pdn.tcl -- $(LAYOUT)

$(TOP_STAMPS)/2_4_pins.stamp: top-stamps $(TOP_DIR)/2_3_pdn.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/2_3_pdn.odb $(TOP_COMMON) $(TOP_SDC) flow/blackthorn/pins.tcl -- $(LAYOUT)

$(TOP_STAMPS)/3_1_place.stamp: top-stamps $(TOP_DIR)/2_4_pins.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/2_4_pins.odb $(TOP_COMMON) $(TOP_SDC) flow/blackthorn/place.tcl \
	  flow/blackthorn/regions.tcl flow/blackthorn/reports.tcl -- $(LAYOUT)

$(TOP_STAMPS)/3_2_replicate.stamp: top-stamps $(TOP_DIR)/3_1_place.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/3_1_place.odb $(TOP_COMMON) $(TOP_SDC) flow/blackthorn/replicate.tcl \
	  flow/blackthorn/scan_stitch.tcl flow/blackthorn/regions.tcl flow/blackthorn/reports.tcl -- $(LAYOUT)

$(TOP_STAMPS)/check_floorplan.stamp: top-stamps $(TOP_DIR)/3_2_replicate.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/3_2_replicate.def scripts/check_top_floorplan.tcl $(TOP_COMMON) -- $(LAYOUT)

$(TOP_STAMPS)/check_replication.stamp: top-stamps $(TOP_DIR)/3_2_replicate.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/3_2_replicate.def scripts/check_replication.tcl flow/blackthorn/regions.tcl \
	  $(TOP_COMMON) -- $(LAYOUT)

$(TOP_STAMPS)/check_%.stamp: top-stamps $(TOP_DIR)/3_2_replicate.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/3_2_replicate.def constraints/blackthorn_$*.sdc scripts/check_top_constraints.tcl \
	  $(TOP_COMMON) -- $(LAYOUT)

$(TOP_STAMPS)/pictures.stamp: top-stamps $(TOP_DIR)/3_2_replicate.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/2_4_pins.def $(TOP_DIR)/3_2_replicate.def scripts/top_picture.tcl -- $(TOP_PICTURE)

# synthesis
$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/1_synth.stamp
	$(SYNTHESIZE_TOP) $(TOP_DIR)/synth $(TOOL_THREADS) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_RTL) \
	  > $(TOP_LOGS)/1_synth.log 2>&1 || { tail -20 $(TOP_LOGS)/1_synth.log; false; }
	cp $(TOP_DIR)/synth/synth.v $@
	@cat $(TOP_DIR)/synth/reports/synth_results.txt

# layout stages, each from the one before; the stage's name is its script's
define top_stage
$(TOP_DIR)/$(1).odb: $(TOP_STAMPS)/$(1).stamp
	$(TOP_ENV) $(LAYOUT) flow/blackthorn/$(2).tcl \
	  > $(TOP_LOGS)/$(1).log 2>&1 || { tail -20 $(TOP_LOGS)/$(1).log; false; }
	@test -f $(TOP_DIR)/$(1).def
endef
$(eval $(call top_stage,2_1_floorplan,floorplan))
$(eval $(call top_stage,2_2_scan,scan_swap))
$(eval $(call top_stage,2_3_pdn,pdn))
$(eval $(call top_stage,2_4_pins,pins))
$(eval $(call top_stage,3_1_place,place))
$(eval $(call top_stage,3_2_replicate,replicate))

# checks: a pass file is written only when the check exits 0
$(TOP_STAMPS)/check_floorplan.pass: $(TOP_STAMPS)/check_floorplan.stamp
	@rm -f $@
	$(TOP_ENV) TOP_STAGE=3_2_replicate $(LAYOUT) scripts/check_top_floorplan.tcl \
	  > $(TOP_LOGS)/check_floorplan.log 2>&1 || { grep "^check" $(TOP_LOGS)/check_floorplan.log; tail -5 $(TOP_LOGS)/check_floorplan.log; false; }
	@grep "^check:" $(TOP_LOGS)/check_floorplan.log | tee $@

$(TOP_STAMPS)/check_replication.pass: $(TOP_STAMPS)/check_replication.stamp
	@rm -f $@
	$(TOP_ENV) TOP_STAGE=3_2_replicate $(LAYOUT) scripts/check_replication.tcl \
	  > $(TOP_LOGS)/check_replication.log 2>&1 || { grep "^check" $(TOP_LOGS)/check_replication.log; tail -5 $(TOP_LOGS)/check_replication.log; false; }
	@grep "^check:" $(TOP_LOGS)/check_replication.log | tee $@

$(TOP_STAMPS)/check_func.pass $(TOP_STAMPS)/check_shift.pass: $(TOP_STAMPS)/check_%.pass: $(TOP_STAMPS)/check_%.stamp
	@rm -f $@
	$(TOP_ENV) TOP_STAGE=3_2_replicate TOP_MODE=$* $(LAYOUT) scripts/check_top_constraints.tcl \
	  > $(TOP_LOGS)/check_$*.log 2>&1 || { grep "^check" $(TOP_LOGS)/check_$*.log; tail -5 $(TOP_LOGS)/check_$*.log; false; }
	@grep "^check:" $(TOP_LOGS)/check_$*.log | tee $@

# pictures of the floorplan and the placement
$(TOP_STAMPS)/pictures.done: $(TOP_STAMPS)/pictures.stamp
	@rm -f $@
	for stage in 2_4_pins 3_2_replicate; do \
	  TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(TOP_DIR)/$$stage.def PICTURE_PNG=$(TOP_DIR)/reports/$$stage.png \
	    $(TOP_PICTURE) scripts/top_picture.tcl > $(TOP_LOGS)/picture_$$stage.log 2>&1 \
	    || { tail -5 $(TOP_LOGS)/picture_$$stage.log; exit 1; }; \
	  test -s $(TOP_DIR)/reports/$$stage.png || exit 1; \
	done
	@ls $(TOP_DIR)/reports/*.png | tee $@

# constraints and taps of the placed top, by the sign-off tool
top-early: top-replicate
	signoff run signoff/blackthorn.toml --early $(TOP_DIR)/3_2_replicate.def --out $(TOP_DIR)/signoff_early

top-clean:
	rm -rf $(TOP_DIR)

.DEFAULT_GOAL := $(top_default_goal)
