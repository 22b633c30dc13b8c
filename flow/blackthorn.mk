# blackthorn top: synthesis to GDS, with checks
#
# Each stage has a stamp that holds the hash of its inputs and changes only
# when they do, so make redoes the stages whose inputs changed in content.
# Every stage writes a database and a DEF into build/blackthorn (build/blackthorn_g20).

ifndef LAYOUT
include tools/tools.mk
endif
ifndef SYNTHESIZE_TOP
include tools/top.mk
endif
ifndef TOP_LEVEL
include flow/grade.mk
endif

top_default_goal := $(.DEFAULT_GOAL)

TOP_DIR ?= build/$(TOP_LEVEL)
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_LOGS := $(TOP_DIR)/logs
TOP_MODELS := rtl/ICGx1_ASAP7_75t_R.sv
TOP_RTL := rtl/bt_pkg.sv $(filter-out rtl/bt_pkg.sv rtl/eq_tile% $(TOP_MODELS),$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/$(TOP_LEVEL)_func.sdc
TOP_MODES := $(TOP_SDC) constraints/$(TOP_LEVEL)_shift.sdc
TOP_GRADE_SETTINGS := $(wildcard flow/blackthorn/settings$(grade_suffix).tcl)
TOP_TILE_VIEWS ?= build/$(TILE_LEVEL)/views
TOP_TILE_LEF := $(TOP_TILE_VIEWS)/eq_tile.lef
TOP_TILE_LIB := $(TOP_TILE_VIEWS)/eq_tile_SS.lib
TOP_TILE_LIBS := $(foreach corner,SS TT FF,$(TOP_TILE_VIEWS)/eq_tile_$(corner).lib)
TOP_TILE_GDS ?= build/$(TILE_LEVEL)/6_final.gds
TOP_CORNERS := SS TT FF
TOP_HOOK_FILES := $(wildcard $(addprefix $(LAYOUT_HOOKS)/,estimates.tcl place_settings.tcl long_nets.tcl \
  top_clock_tree.tcl repair_settings.tcl routed_repair.tcl))
TOP_COMMON := flow/asap7.tcl flow/blackthorn/settings.tcl $(TOP_GRADE_SETTINGS) flow/blackthorn/common.tcl flow/vt_swap.tcl $(TOP_HOOK_FILES)
TOP_ENV := TOP_BUILD=$(TOP_DIR) TOP_THREADS=$(TOOL_THREADS) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
  TOP_HOOKS=$(LAYOUT_HOOKS) $(if $(GRADE),TOP_SDC=$(TOP_SDC) TOP_GRADE_SETTINGS=$(TOP_GRADE_SETTINGS))
TOP_ROUTE_ENV := $(subst TOP_THREADS=$(TOOL_THREADS),TOP_THREADS=$(TOP_ROUTE_THREADS),$(TOP_ENV))
TOP_PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# the tile's views come from its own flow when that is included too
TOP_TILE_READY := $(if $(TILE_STAMPS),$(TILE_STAMPS)/views.done)
TOP_TILE_GDS_READY := $(if $(TILE_STAMPS),$(TOP_TILE_GDS))

# kit files of the GDS merge
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_KIT_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach flavor,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TOP_MERGE = klayout -zz -r flow/blackthorn/gds_merge.py

.PHONY: top-all top-synth top-floorplan top-place top-replicate top-spares top-cts top-route top-final top-reports \
        top-gds top-check top-check-floorplan top-check-replication top-check-constraints top-check-final \
        top-pictures top-early top-signoff-layout top-signoff top-clean top-stamps top-ci-check-floorplan

top-all: top-gds top-reports top-check top-pictures
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_4_pins.odb
top-place: $(TOP_DIR)/3_1_place.odb
top-replicate: $(TOP_DIR)/3_2_replicate.odb
top-spares: $(TOP_DIR)/3_3_spares.odb
top-cts: $(TOP_DIR)/4_2_repair.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-reports: $(foreach corner,$(TOP_CORNERS),$(TOP_STAMPS)/report_$(corner).done)
top-gds: $(TOP_DIR)/6_final.gds
top-check: top-check-floorplan top-check-replication top-check-constraints top-check-final
top-check-floorplan: $(TOP_STAMPS)/check_floorplan.pass
top-check-replication: $(TOP_STAMPS)/check_replication.pass $(TOP_STAMPS)/check_replication_final.pass
top-check-constraints: $(TOP_STAMPS)/check_func.pass $(TOP_STAMPS)/check_shift.pass
top-check-final: $(TOP_STAMPS)/check_final.pass
top-pictures: $(TOP_STAMPS)/pictures.done

top-stamps:
	@mkdir -p $(TOP_STAMPS) $(TOP_LOGS)

# stamps: always refreshed, rewritten only on new content
$(TOP_STAMPS)/1_synth.stamp: top-stamps $(TOP_TILE_READY)
	@scripts/stamp.sh $@ tools/synth_top.tcl flow/asap7.tcl flow/blackthorn/settings.tcl $(TOP_GRADE_SETTINGS) \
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

$(TOP_STAMPS)/3_3_spares.stamp: top-stamps $(TOP_DIR)/3_2_replicate.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/3_2_replicate.odb $(TOP_COMMON) $(TOP_SDC) flow/blackthorn/spares.tcl flow/spares.tcl \
	  flow/blackthorn/reports.tcl -- $(LAYOUT)

$(TOP_STAMPS)/4_1_cts.stamp: top-stamps $(TOP_DIR)/3_3_spares.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/3_3_spares.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS) flow/blackthorn/cts.tcl \
	  flow/blackthorn/regions.tcl flow/blackthorn/reports.tcl -- $(LAYOUT)

$(TOP_STAMPS)/4_2_repair.stamp: top-stamps $(TOP_DIR)/4_1_cts.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/4_1_cts.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS) flow/blackthorn/repair.tcl \
	  flow/blackthorn/regions.tcl flow/blackthorn/reports.tcl -- $(LAYOUT)

$(TOP_STAMPS)/5_1_grt.stamp: top-stamps $(TOP_DIR)/4_2_repair.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/4_2_repair.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS) flow/blackthorn/global_route.tcl flow/power_recovery.tcl \
	  flow/blackthorn/regions.tcl flow/blackthorn/reports.tcl -- $(LAYOUT)

$(TOP_STAMPS)/5_2_route.stamp: top-stamps $(TOP_DIR)/5_1_grt.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/5_1_grt.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS) flow/blackthorn/route.tcl \
	  flow/blackthorn/regions.tcl flow/blackthorn/reports.tcl -- $(LAYOUT_ROUTE)

$(TOP_STAMPS)/5_3_fill.stamp: top-stamps $(TOP_DIR)/5_2_route.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/5_2_route.odb $(TOP_COMMON) $(TOP_SDC) flow/blackthorn/fill.tcl -- $(LAYOUT)

$(TOP_STAMPS)/6_final.stamp: top-stamps $(TOP_DIR)/5_3_fill.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/5_3_fill.odb $(TOP_COMMON) $(TOP_SDC) flow/blackthorn/final.tcl \
	  flow/blackthorn/regions.tcl flow/blackthorn/reports.tcl flow/spares.tcl -- $(LAYOUT)

$(TOP_STAMPS)/report.stamp: top-stamps $(TOP_DIR)/6_final.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/6_final.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS) flow/blackthorn/final_report.tcl \
	  flow/blackthorn/regions.tcl flow/blackthorn/reports.tcl -- $(LAYOUT)

$(TOP_STAMPS)/gds.stamp: top-stamps $(TOP_DIR)/6_final.odb $(TOP_TILE_GDS_READY)
	@scripts/stamp.sh $@ $(TOP_DIR)/6_final.def $(TOP_PLATFORM)/KLayout/asap7.lyt $(TOP_CELL_GDS) $(TOP_TILE_LEF) \
	  $(TOP_TILE_GDS) flow/blackthorn/gds_merge.py -- $(TOP_MERGE)

$(TOP_STAMPS)/check_replication_final.stamp: top-stamps $(TOP_DIR)/6_final.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/6_final.def scripts/check_replication.tcl flow/blackthorn/regions.tcl \
	  $(TOP_COMMON) -- $(LAYOUT)

$(TOP_STAMPS)/check_final.stamp: top-stamps $(TOP_DIR)/6_final.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/6_final.def scripts/check_top_final.tcl flow/blackthorn/regions.tcl \
	  flow/blackthorn/reports.tcl $(TOP_COMMON) -- $(LAYOUT)

$(TOP_STAMPS)/check_floorplan.stamp: top-stamps $(TOP_DIR)/3_3_spares.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/3_3_spares.def scripts/check_top_floorplan.tcl $(TOP_COMMON) -- $(LAYOUT)

$(TOP_STAMPS)/check_replication.stamp: top-stamps $(TOP_DIR)/3_2_replicate.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/3_2_replicate.def scripts/check_replication.tcl flow/blackthorn/regions.tcl \
	  $(TOP_COMMON) -- $(LAYOUT)

$(TOP_STAMPS)/check_%.stamp: top-stamps $(TOP_DIR)/3_3_spares.odb
	@scripts/stamp.sh $@ $(TOP_DIR)/3_3_spares.def constraints/$(TOP_LEVEL)_$*.sdc scripts/check_top_constraints.tcl \
	  $(TOP_COMMON) -- $(LAYOUT)

$(TOP_STAMPS)/pictures.stamp: top-stamps $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
	@scripts/stamp.sh $@ $(foreach stage,$(TOP_PICTURES),$(TOP_DIR)/$(stage).def) $(TOP_DIR)/6_final.gds \
	  scripts/top_picture.tcl scripts/layout_picture.py -- $(TOP_PICTURE)

# synthesis
$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/1_synth.stamp
	$(SYNTHESIZE_TOP) $(TOP_DIR)/synth $(TOOL_THREADS) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_RTL) \
	  > $(TOP_LOGS)/1_synth.log 2>&1 || { tail -20 $(TOP_LOGS)/1_synth.log; false; }
	cp $(TOP_DIR)/synth/synth.v $@
	@cat $(TOP_DIR)/synth/reports/synth_results.txt

# layout stages, each from the one before; the stage's name, its script's,
# and for the long ones their environment and command
define top_stage
$(TOP_DIR)/$(1).odb: $(TOP_STAMPS)/$(1).stamp
	$(or $(3),$(TOP_ENV)) $(or $(4),$(LAYOUT)) flow/blackthorn/$(2).tcl \
	  > $(TOP_LOGS)/$(1).log 2>&1 || { tail -20 $(TOP_LOGS)/$(1).log; false; }
	@test -f $(TOP_DIR)/$(1).def
	@cat $(TOP_DIR)/reports/$(1).slack.txt 2>/dev/null || true
endef
$(eval $(call top_stage,2_1_floorplan,floorplan))
$(eval $(call top_stage,2_2_scan,scan_swap))
$(eval $(call top_stage,2_3_pdn,pdn))
$(eval $(call top_stage,2_4_pins,pins))
$(eval $(call top_stage,3_1_place,place))
$(eval $(call top_stage,3_2_replicate,replicate))
$(eval $(call top_stage,3_3_spares,spares))
$(eval $(call top_stage,4_1_cts,cts))
$(eval $(call top_stage,4_2_repair,repair))
$(eval $(call top_stage,5_1_grt,global_route))
$(eval $(call top_stage,5_2_route,route,$(TOP_ROUTE_ENV),$(LAYOUT_ROUTE)))
$(eval $(call top_stage,5_3_fill,fill))
$(eval $(call top_stage,6_final,final))

# timing, clock tree and parasitics at each sign-off corner, one session each
$(TOP_STAMPS)/report_%.done: $(TOP_STAMPS)/report.stamp
	@rm -f $@
	$(TOP_ENV) TOP_CORNER=$* $(LAYOUT) flow/blackthorn/final_report.tcl \
	  > $(TOP_LOGS)/6_report_$*.log 2>&1 || { tail -20 $(TOP_LOGS)/6_report_$*.log; exit 1; }
	@cat $(TOP_DIR)/reports/6_final_$*.slack.txt $(TOP_DIR)/reports/6_final_$*.clock.txt | tee $@

# GDS from the final DEF, the kit's cell layouts and the tile's GDS. KLayout
# finds the LEF files of a technology relative to the DEF, so the run-time
# copy of the platform's technology names them by their full paths.
$(TOP_DIR)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_KIT_LEFS) $(abspath $(TOP_TILE_LEF)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(TOP_DIR)/6_final.gds: $(TOP_STAMPS)/gds.stamp $(TOP_DIR)/klayout.lyt
	$(TOP_MERGE) -rd design_name=blackthorn -rd in_def=$(TOP_DIR)/6_final.def \
	  -rd cell_files="$(TOP_CELL_GDS)" -rd block_files="$(TOP_TILE_GDS)" -rd tech_file=$(TOP_DIR)/klayout.lyt \
	  -rd out_file=$@ > $(TOP_LOGS)/6_gds.log 2>&1 || { tail -20 $(TOP_LOGS)/6_gds.log; rm -f $@; false; }
	@grep -E "ERROR|INFO" $(TOP_LOGS)/6_gds.log

# checks: a pass file is written only when the check exits 0
$(TOP_STAMPS)/check_floorplan.pass: $(TOP_STAMPS)/check_floorplan.stamp
	@rm -f $@
	$(TOP_ENV) TOP_STAGE=3_3_spares $(LAYOUT) scripts/check_top_floorplan.tcl \
	  > $(TOP_LOGS)/check_floorplan.log 2>&1 || { grep "^check" $(TOP_LOGS)/check_floorplan.log; tail -5 $(TOP_LOGS)/check_floorplan.log; false; }
	@grep "^check:" $(TOP_LOGS)/check_floorplan.log | tee $@

$(TOP_STAMPS)/check_replication.pass: $(TOP_STAMPS)/check_replication.stamp
	@rm -f $@
	$(TOP_ENV) TOP_STAGE=3_2_replicate $(LAYOUT) scripts/check_replication.tcl \
	  > $(TOP_LOGS)/check_replication.log 2>&1 || { grep "^check" $(TOP_LOGS)/check_replication.log; tail -5 $(TOP_LOGS)/check_replication.log; false; }
	@grep "^check:" $(TOP_LOGS)/check_replication.log | tee $@

$(TOP_STAMPS)/check_func.pass $(TOP_STAMPS)/check_shift.pass: $(TOP_STAMPS)/check_%.pass: $(TOP_STAMPS)/check_%.stamp
	@rm -f $@
	$(TOP_ENV) TOP_STAGE=3_3_spares TOP_MODE=$* TOP_MODE_SDC=constraints/$(TOP_LEVEL)_$*.sdc $(LAYOUT) scripts/check_top_constraints.tcl \
	  > $(TOP_LOGS)/check_$*.log 2>&1 || { grep "^check" $(TOP_LOGS)/check_$*.log; tail -5 $(TOP_LOGS)/check_$*.log; false; }
	@grep "^check:" $(TOP_LOGS)/check_$*.log | tee $@

$(TOP_STAMPS)/check_replication_final.pass: $(TOP_STAMPS)/check_replication_final.stamp
	@rm -f $@
	$(TOP_ENV) TOP_STAGE=6_final $(LAYOUT) scripts/check_replication.tcl \
	  > $(TOP_LOGS)/check_replication_final.log 2>&1 || { grep "^check" $(TOP_LOGS)/check_replication_final.log; tail -5 $(TOP_LOGS)/check_replication_final.log; false; }
	@grep "^check:" $(TOP_LOGS)/check_replication_final.log | tee $@

$(TOP_STAMPS)/check_final.pass: $(TOP_STAMPS)/check_final.stamp
	@rm -f $@
	$(TOP_ENV) TOP_STAGE=6_final $(LAYOUT) scripts/check_top_final.tcl \
	  > $(TOP_LOGS)/check_final.log 2>&1 || { grep "^check" $(TOP_LOGS)/check_final.log; tail -5 $(TOP_LOGS)/check_final.log; false; }
	@grep "^check:" $(TOP_LOGS)/check_final.log | tee $@

# pictures of the floorplan, the placement and the routed top, and of the
# routed top's GDS with its spare clusters outlined
TOP_PICTURES := 2_4_pins 3_3_spares 4_2_repair 6_final
$(TOP_STAMPS)/pictures.done: $(TOP_STAMPS)/pictures.stamp
	@rm -f $@
	for stage in $(TOP_PICTURES); do \
	  TILE_LEF=$(TOP_TILE_LEF) PICTURE_DEF=$(TOP_DIR)/$$stage.def PICTURE_PNG=$(TOP_DIR)/reports/$$stage.png \
	    $(TOP_PICTURE) scripts/top_picture.tcl > $(TOP_LOGS)/picture_$$stage.log 2>&1 \
	    || { tail -5 $(TOP_LOGS)/picture_$$stage.log; exit 1; }; \
	  test -s $(TOP_DIR)/reports/$$stage.png || exit 1; \
	done
	$(LAYOUT_PICTURE) -rd gds=$(TOP_DIR)/6_final.gds -rd def=$(TOP_DIR)/6_final.def \
	  -rd out=$(TOP_DIR)/reports/6_final_spares.png -rd width=1600 > $(TOP_LOGS)/picture_spares.log 2>&1 \
	  || { tail -5 $(TOP_LOGS)/picture_spares.log; exit 1; }
	@ls $(TOP_DIR)/reports/*.png | tee $@

# CI: the floorplan check on the pins stage, in a build of the top against
# the placed tile's abstract
top-ci-check-floorplan: $(TOP_DIR)/2_4_pins.odb
	$(TOP_ENV) TOP_STAGE=2_4_pins $(LAYOUT) scripts/check_top_floorplan_ci.tcl \
	  > $(TOP_LOGS)/ci_check_floorplan.log 2>&1 \
	  || { grep "^check" $(TOP_LOGS)/ci_check_floorplan.log; tail -5 $(TOP_LOGS)/ci_check_floorplan.log; false; }
	@grep "^check" $(TOP_LOGS)/ci_check_floorplan.log

# Views for the chip: the abstract, a timing model for each corner in a
# session of its own, the check of both against the floorplan and netlist,
# and the models timed against the port budgets
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_LIBS := $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/blackthorn_$(corner).lib)
TOP_VIEW_TIMING_CORNERS := SS FF

.PHONY: top-views top-check-views top-views-timing

top-views: $(TOP_STAMPS)/views.done
top-check-views: $(TOP_STAMPS)/check_views.pass
top-views-timing: $(TOP_STAMPS)/views_timing.done

$(TOP_STAMPS)/views.stamp: top-stamps $(TOP_DIR)/6_final.odb top-reports
	@scripts/stamp.sh $@ $(TOP_DIR)/6_final.odb $(foreach corner,$(TOP_CORNERS),$(TOP_DIR)/6_final_$(corner).spef) \
	  flow/blackthorn/views.tcl flow/blackthorn/views_abstract.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LEF) \
	  $(TOP_TILE_LIBS) -- $(LAYOUT)

$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.stamp
	@rm -f $@
	$(TOP_ENV) $(LAYOUT) flow/blackthorn/views_abstract.tcl \
	  > $(TOP_LOGS)/views_abstract.log 2>&1 || { tail -20 $(TOP_LOGS)/views_abstract.log; exit 1; }
	for corner in $(TOP_CORNERS); do \
	  $(TOP_ENV) TOP_CORNER=$$corner $(LAYOUT) flow/blackthorn/views.tcl \
	    > $(TOP_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(TOP_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@ls $(TOP_VIEWS) | tee $@

$(TOP_STAMPS)/check_views.stamp: top-stamps $(TOP_STAMPS)/views.done
	@scripts/stamp.sh $@ $(TOP_VIEWS)/blackthorn.lef $(TOP_VIEW_LIBS) $(TOP_DIR)/6_final.v \
	  $(TOP_DIR)/reports/floorplan.txt $(TOP_DIR)/reports/pins.txt scripts/check_views.py

$(TOP_STAMPS)/check_views.pass: $(TOP_STAMPS)/check_views.stamp
	@rm -f $@
	python3 scripts/check_views.py --lef $(TOP_VIEWS)/blackthorn.lef --floorplan $(TOP_DIR)/reports/floorplan.txt \
	  --pins $(TOP_DIR)/reports/pins.txt --netlist $(TOP_DIR)/6_final.v $(addprefix --lib ,$(TOP_VIEW_LIBS)) \
	  > $(TOP_LOGS)/check_views.log 2>&1 || { cat $(TOP_LOGS)/check_views.log; false; }
	@grep "^check:" $(TOP_LOGS)/check_views.log | tee $@

$(TOP_STAMPS)/views_timing.stamp: top-stamps $(TOP_STAMPS)/views.done
	@scripts/stamp.sh $@ $(TOP_VIEW_LIBS) $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/blackthorn_$(corner)_arrival.txt) \
	  flow/blackthorn/views_timing.tcl $(TOP_COMMON) $(TOP_SDC) -- $(LAYOUT)

$(TOP_STAMPS)/views_timing.done: $(TOP_STAMPS)/views_timing.stamp
	@rm -f $@
	for corner in $(TOP_VIEW_TIMING_CORNERS); do \
	  $(TOP_ENV) TOP_CORNER=$$corner $(LAYOUT) flow/blackthorn/views_timing.tcl \
	    > $(TOP_LOGS)/views_timing_$$corner.log 2>&1 || { tail -20 $(TOP_LOGS)/views_timing_$$corner.log; exit 1; }; \
	done
	@for corner in $(TOP_VIEW_TIMING_CORNERS); do sed "s/^/$$corner /" $(TOP_DIR)/reports/views_timing_$$corner.txt; done | tee $@

# constraints and taps of the placed top, by the sign-off tool
top-early: top-replicate
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_DIR)/3_3_spares.def --out $(TOP_DIR)/signoff_early

# the sign-off of the routed top: timing, layout, decks and logic alone, or whole
top-signoff-layout: top-gds
	signoff run signoff/$(TOP_LEVEL).toml --out build/signoff/$(TOP_LEVEL).layout --only timing,layout,decks,logic

top-signoff: top-gds
	signoff run signoff/$(TOP_LEVEL).toml --out build/signoff/$(TOP_LEVEL)

top-clean:
	rm -rf $(TOP_DIR)

# The spare reach check's own test: the top's floorplan check with the
# 20 GBd grade's limit must fail on the 18 GBd grade's spares stage, where
# swap control's copy beside tile 11 lies 70.6 um from the nearest cluster,
# and must fail on nothing but the reach. It takes only the grade's spare
# settings, since the others judge the 20 GBd layout.
TOP_REACH_TEST_DIR ?= build/blackthorn
TOP_REACH_TEST_VIEWS ?= build/eq_tile/views
TOP_REACH_TEST_SETTINGS ?= flow/blackthorn/settings_g20.tcl
TOP_REACH_TEST_SPARES = $(dir $(TOP_REACH_TEST_LOG))spare_reach_settings.tcl
TOP_REACH_TEST_LOG ?= $(TOP_REACH_TEST_DIR)/logs/spare_reach_test.log

.PHONY: top-spare-reach-test

top-spare-reach-test: $(TOP_REACH_TEST_DIR)/3_3_spares.odb
	@mkdir -p $(dir $(TOP_REACH_TEST_LOG))
	@grep '^set spare_' $(TOP_REACH_TEST_SETTINGS) > $(TOP_REACH_TEST_SPARES)
	@if TOP_BUILD=$(TOP_REACH_TEST_DIR) TOP_THREADS=$(TOOL_THREADS) TILE_LEF=$(TOP_REACH_TEST_VIEWS)/eq_tile.lef \
	     TILE_LIB=$(TOP_REACH_TEST_VIEWS)/eq_tile_SS.lib TOP_HOOKS=$(LAYOUT_HOOKS) TOP_GRADE_SETTINGS=$(TOP_REACH_TEST_SPARES) \
	     TOP_STAGE=3_3_spares $(LAYOUT) scripts/check_top_floorplan.tcl > $(TOP_REACH_TEST_LOG) 2>&1; then \
	  echo "SPARE-REACH-TEST FAIL: the top's floorplan check passed $(TOP_REACH_TEST_DIR)/3_3_spares"; exit 1; \
	fi
	@failed=$$(sed -n 's/^check: \([a-z_]*\) *FAIL .*/\1/p' $(TOP_REACH_TEST_LOG) | tr '\n' ' '); \
	if ! grep -q "^check: reach_swap *FAIL " $(TOP_REACH_TEST_LOG) || [ -n "$$(echo $$failed | tr ' ' '\n' | grep -v '^reach_')" ]; then \
	  tail -5 $(TOP_REACH_TEST_LOG); echo "SPARE-REACH-TEST FAIL: the check failed on $${failed:-no judged check}"; exit 1; \
	fi; \
	grep "^check: reach_" $(TOP_REACH_TEST_LOG); echo "SPARE-REACH-TEST PASS: the top's check fails on $$failed"

.DEFAULT_GOAL := $(top_default_goal)
