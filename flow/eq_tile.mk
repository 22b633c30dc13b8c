# eq_tile: synthesis to GDS and the views for the top, with checks
#
# Each stage has a stamp that holds the hash of its inputs and changes only
# when they do, so make reruns the stages whose inputs changed in content.

ifndef LAYOUT
include tools/tools.mk
endif
ifndef TILE_LEVEL
include flow/grade.mk
endif

# keep the including Makefile's default goal
tile_default_goal := $(.DEFAULT_GOAL)

TILE_DIR := build/$(TILE_LEVEL)
TILE_STAMPS := $(TILE_DIR)/stamps
TILE_LOGS := $(TILE_DIR)/logs
TILE_PACKAGES := rtl/bt_pkg.sv $(wildcard rtl/eq_tile_pkg.sv)
TILE_RTL := $(TILE_PACKAGES) rtl/clock_gate.sv $(filter-out $(TILE_PACKAGES),$(sort $(wildcard rtl/eq_tile*.sv)))
TILE_LAYOUT_SDC := constraints/$(TILE_LEVEL)_layout.sdc
TILE_SDC := $(TILE_LAYOUT_SDC) constraints/eq_tile_clocks.sdc constraints/$(TILE_LEVEL)_ports.sdc
# Both grades' tiles are synthesized from the 18 GBd tile's constraints, at
# 888 ps, into one netlist that plans 58.3% of the fixed core against the
# specification's 58%. The 20 GBd layout repairs it at 800 ps by threshold
# swap and sizing.
TILE_SYNTH_SDC := constraints/eq_tile_layout.sdc
TILE_SYNTH_SDC_FILES := $(TILE_SYNTH_SDC) constraints/eq_tile_clocks.sdc constraints/eq_tile_ports.sdc
TILE_GRADE_SETTINGS := $(wildcard flow/eq_tile/settings$(grade_suffix).tcl)
TILE_COMMON := flow/asap7.tcl flow/eq_tile/common.tcl flow/vt_swap.tcl $(TILE_GRADE_SETTINGS)
TILE_ENV := TILE_BUILD=$(TILE_DIR) TILE_THREADS=$(TOOL_THREADS) TILE_HOOKS=$(LAYOUT_HOOKS) \
  $(if $(GRADE),TILE_LAYOUT_SDC=$(TILE_LAYOUT_SDC) TILE_GRADE_SETTINGS=$(TILE_GRADE_SETTINGS))
TILE_CORNERS := SS TT FF

# kit files of the GDS merge
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach flavor,R L SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TILE_MERGE = klayout -zz -r $(FLOW_HOME)/util/def2stream.py

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-reports tile-gds \
        tile-equiv tile-equiv-synth tile-equiv-place tile-equiv-final tile-check tile-views \
        tile-early tile-signoff tile-all tile-clean tile-stamps tile-ci-views

tile-all: tile-gds tile-reports tile-views tile-equiv tile-check tile-picture
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-place: $(TILE_DIR)/3_place.odb
tile-cts: $(TILE_DIR)/4_2_repair.odb
tile-route: $(TILE_DIR)/5_2_route.odb
tile-final: $(TILE_DIR)/6_final.odb
tile-reports: $(foreach corner,$(TILE_CORNERS),$(TILE_STAMPS)/report_$(corner).done)
tile-gds: $(TILE_DIR)/6_final.gds
tile-equiv: tile-equiv-synth tile-equiv-place tile-equiv-final
tile-equiv-synth: $(TILE_STAMPS)/equiv_synth.pass
tile-equiv-place: $(TILE_STAMPS)/equiv_place.pass
tile-equiv-final: $(TILE_STAMPS)/equiv_final.pass
tile-check: $(TILE_STAMPS)/check_place.pass
tile-views: $(TILE_STAMPS)/views.done

# stamps: always refreshed, touched only on new content
tile-stamps:
	@mkdir -p $(TILE_STAMPS) $(TILE_LOGS)

# The workload's activity at the tile's ports, by which synthesis prices
# power: the tile's testbench under a wrapper that dumps its design's ports.
TILE_ACTIVITY := $(TILE_DIR)/activity/workload.vcd
TILE_ACTIVITY_FILES := $(TILE_PACKAGES) rtl/ICGx1_ASAP7_75t_R.sv $(filter-out $(TILE_PACKAGES),$(TILE_RTL)) \
  tb/bt_reference_pkg.sv tb/eq_tile_model_pkg.sv tb/eq_tile_tb.sv tests/cases/power/eq_tile_dump.sv

$(TILE_STAMPS)/activity.stamp: tile-stamps
	@scripts/stamp.sh $@ $(TILE_ACTIVITY_FILES) $(sort $(wildcard tests/cases/*.hex tests/cases/*.svh)) \
	  -- $(SIMULATE) +test=workload +seed=1

$(TILE_ACTIVITY): $(TILE_STAMPS)/activity.stamp
	@mkdir -p $(dir $@)
	@printf '%s\n' $(TILE_ACTIVITY_FILES) > $(dir $@)files.f
	$(SIMULATE) $(TOOL_THREADS) eq_tile_dump $(dir $@)files.f +test=workload +seed=1 +vcd=$@ \
	  > $(TILE_LOGS)/activity.log 2>&1 || { tail -20 $(TILE_LOGS)/activity.log; false; }
	@grep -q "^BENCH PASS" $(TILE_LOGS)/activity.log || { tail -20 $(TILE_LOGS)/activity.log; false; }

$(TILE_STAMPS)/synth.stamp: tile-stamps $(TILE_STAMPS)/activity.stamp
	@scripts/stamp.sh $@ tools/synth.tcl $(TILE_COMMON) $(TILE_RTL) $(TILE_SYNTH_SDC_FILES) $(TILE_STAMPS)/activity.stamp \
	  -- $(SYNTHESIZE)

$(TILE_STAMPS)/floorplan.stamp: tile-stamps $(TILE_DIR)/synth.v
	@scripts/stamp.sh $@ $(TILE_DIR)/synth.v $(TILE_COMMON) $(TILE_SDC) \
	  flow/eq_tile/floorplan.tcl flow/eq_tile/scan_swap.tcl flow/eq_tile/pdn.tcl flow/eq_tile/pins.tcl \
	  flow/eq_tile/pin_plan.tsv -- $(LAYOUT)

$(TILE_STAMPS)/place.stamp: tile-stamps $(TILE_DIR)/2_floorplan.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/2_floorplan.odb $(TILE_COMMON) $(TILE_SDC) \
	  flow/eq_tile/place.tcl flow/eq_tile/scan_stitch.tcl flow/eq_tile/reports.tcl flow/spares.tcl -- $(LAYOUT)

$(TILE_STAMPS)/4_1_cts.stamp: tile-stamps $(TILE_DIR)/3_place.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/3_place.odb $(TILE_COMMON) $(TILE_SDC) flow/eq_tile/cts.tcl \
	  flow/eq_tile/reports.tcl $(wildcard $(LAYOUT_HOOKS)/clock_tree.tcl) -- $(LAYOUT)

$(TILE_STAMPS)/4_2_repair.stamp: tile-stamps $(TILE_DIR)/4_1_cts.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/4_1_cts.odb $(TILE_COMMON) $(TILE_SDC) flow/eq_tile/repair.tcl \
	  flow/eq_tile/reports.tcl -- $(LAYOUT)

$(TILE_STAMPS)/5_1_grt.stamp: tile-stamps $(TILE_DIR)/4_2_repair.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/4_2_repair.odb $(TILE_COMMON) $(TILE_SDC) flow/eq_tile/global_route.tcl \
	  flow/eq_tile/reports.tcl -- $(LAYOUT)

$(TILE_STAMPS)/5_2_route.stamp: tile-stamps $(TILE_DIR)/5_1_grt.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/5_1_grt.odb $(TILE_COMMON) $(TILE_SDC) flow/eq_tile/route.tcl -- $(LAYOUT)

$(TILE_STAMPS)/5_3_fill.stamp: tile-stamps $(TILE_DIR)/5_2_route.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/5_2_route.odb $(TILE_COMMON) $(TILE_SDC) flow/eq_tile/fill.tcl -- $(LAYOUT)

$(TILE_STAMPS)/6_final.stamp: tile-stamps $(TILE_DIR)/5_3_fill.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/5_3_fill.odb $(TILE_COMMON) $(TILE_SDC) flow/eq_tile/final.tcl \
	  flow/eq_tile/reports.tcl flow/spares.tcl -- $(LAYOUT)

$(TILE_STAMPS)/report.stamp: tile-stamps $(TILE_DIR)/6_final.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/6_final.odb $(TILE_COMMON) $(TILE_SDC) flow/eq_tile/final_report.tcl \
	  flow/eq_tile/reports.tcl -- $(LAYOUT)

$(TILE_STAMPS)/gds.stamp: tile-stamps $(TILE_DIR)/6_final.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/6_final.def $(TILE_PLATFORM)/KLayout/asap7.lyt $(TILE_CELL_GDS) -- $(TILE_MERGE)

$(TILE_STAMPS)/equiv_synth.stamp: tile-stamps $(TILE_DIR)/synth.v
	@scripts/stamp.sh $@ $(TILE_DIR)/synth.v tools/equiv.sh $(TILE_RTL) -- $(EQUIVALENCE)

$(TILE_STAMPS)/equiv_place.stamp: tile-stamps $(TILE_DIR)/3_place.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/3_place.v tools/equiv.sh $(TILE_RTL) -- $(EQUIVALENCE)

$(TILE_STAMPS)/equiv_final.stamp: tile-stamps $(TILE_DIR)/6_final.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/6_final.v tools/equiv.sh $(TILE_RTL) -- $(EQUIVALENCE)

$(TILE_STAMPS)/check_place.stamp: tile-stamps $(TILE_DIR)/3_place.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/3_place.odb scripts/check_floorplan.tcl $(TILE_COMMON) -- $(LAYOUT)

$(TILE_STAMPS)/views.stamp: tile-stamps $(TILE_DIR)/6_final.odb tile-reports
	@scripts/stamp.sh $@ $(TILE_DIR)/6_final.odb $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/6_final_$(corner).spef) \
	  flow/eq_tile/views.tcl $(TILE_COMMON) $(TILE_SDC) -- $(LAYOUT)

# stages
$(TILE_DIR)/synth.v: $(TILE_STAMPS)/synth.stamp $(TILE_ACTIVITY)
	TILE_ACTIVITY=$(TILE_ACTIVITY) $(SYNTHESIZE) eq_tile $(TILE_DIR) $(TOOL_THREADS) $(TILE_SYNTH_SDC) $(TILE_RTL) \
	  > $(TILE_LOGS)/1_synth.log 2>&1 || { tail -20 $(TILE_LOGS)/1_synth.log; false; }
	@cat $(TILE_DIR)/reports/synth_results.txt $(TILE_DIR)/reports/synth_vt.txt

$(TILE_DIR)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.stamp
	$(TILE_ENV) $(LAYOUT) flow/eq_tile/floorplan.tcl \
	  > $(TILE_LOGS)/2_floorplan.log 2>&1 || { tail -20 $(TILE_LOGS)/2_floorplan.log; false; }

$(TILE_DIR)/3_place.odb: $(TILE_STAMPS)/place.stamp
	$(TILE_ENV) $(LAYOUT) flow/eq_tile/place.tcl \
	  > $(TILE_LOGS)/3_place.log 2>&1 || { tail -20 $(TILE_LOGS)/3_place.log; false; }
	@cat $(TILE_DIR)/reports/3_place.slack.txt

# layout stages after placement, each from the one before; the stage's
# name and its script's
define tile_stage
$(TILE_DIR)/$(1).odb: $(TILE_STAMPS)/$(1).stamp
	$(TILE_ENV) $(LAYOUT) flow/eq_tile/$(2).tcl \
	  > $(TILE_LOGS)/$(1).log 2>&1 || { tail -20 $(TILE_LOGS)/$(1).log; false; }
	@test -f $(TILE_DIR)/$(1).def
	@cat $(TILE_DIR)/reports/$(1).slack.txt 2>/dev/null || true
endef
$(eval $(call tile_stage,4_1_cts,cts))
$(eval $(call tile_stage,4_2_repair,repair))
$(eval $(call tile_stage,5_1_grt,global_route))
$(eval $(call tile_stage,5_2_route,route))
$(eval $(call tile_stage,5_3_fill,fill))
$(eval $(call tile_stage,6_final,final))

# timing, clock tree and parasitics at each sign-off corner, one session each
$(TILE_STAMPS)/report_%.done: $(TILE_STAMPS)/report.stamp
	@rm -f $@
	$(TILE_ENV) TILE_CORNER=$* $(LAYOUT) flow/eq_tile/final_report.tcl \
	  > $(TILE_LOGS)/6_report_$*.log 2>&1 || { tail -20 $(TILE_LOGS)/6_report_$*.log; exit 1; }
	@cat $(TILE_DIR)/reports/6_final_$*.slack.txt $(TILE_DIR)/reports/6_final.clock_$*.txt | tee $@

# GDS from the final DEF and the kit's cell layouts. KLayout finds the LEF
# files of a technology relative to the DEF, so the run-time copy of the
# platform's technology names them by their full paths.
$(TILE_DIR)/klayout.lyt: $(TILE_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TILE_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

$(TILE_DIR)/6_final.gds: $(TILE_STAMPS)/gds.stamp $(TILE_DIR)/klayout.lyt
	$(TILE_MERGE) -rd design_name=eq_tile -rd in_def=$(TILE_DIR)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(TILE_DIR)/klayout.lyt \
	  -rd out_file=$@ > $(TILE_LOGS)/6_gds.log 2>&1 || { tail -20 $(TILE_LOGS)/6_gds.log; rm -f $@; false; }
	@grep -E "ERROR|All LEF cells|orphan" $(TILE_LOGS)/6_gds.log

# checks: a pass file is written only when the check exits 0
$(TILE_STAMPS)/equiv_synth.pass: $(TILE_STAMPS)/equiv_synth.stamp
	@rm -f $@
	$(EQUIVALENCE) $(TILE_DIR)/equiv_synth eq_tile $(TILE_DIR)/synth.v $(TILE_DIR)/synth_stages \
	  $(TOOL_THREADS) $(TILE_RTL) > $(TILE_LOGS)/equiv_synth.log 2>&1 || { tail -5 $(TILE_LOGS)/equiv_synth.log; false; }
	@tail -1 $(TILE_LOGS)/equiv_synth.log | tee $@

$(TILE_STAMPS)/equiv_place.pass: $(TILE_STAMPS)/equiv_place.stamp
	@rm -f $@
	$(EQUIVALENCE) $(TILE_DIR)/equiv_place eq_tile $(TILE_DIR)/3_place.v $(TILE_DIR)/synth_stages \
	  $(TOOL_THREADS) $(TILE_RTL) > $(TILE_LOGS)/equiv_place.log 2>&1 || { tail -5 $(TILE_LOGS)/equiv_place.log; false; }
	@tail -1 $(TILE_LOGS)/equiv_place.log | tee $@

$(TILE_STAMPS)/equiv_final.pass: $(TILE_STAMPS)/equiv_final.stamp
	@rm -f $@
	$(EQUIVALENCE) $(TILE_DIR)/equiv_final eq_tile $(TILE_DIR)/6_final.v $(TILE_DIR)/synth_stages \
	  $(TOOL_THREADS) $(TILE_RTL) > $(TILE_LOGS)/equiv_final.log 2>&1 || { tail -5 $(TILE_LOGS)/equiv_final.log; false; }
	@tail -1 $(TILE_LOGS)/equiv_final.log | tee $@

$(TILE_STAMPS)/check_place.pass: $(TILE_STAMPS)/check_place.stamp
	@rm -f $@
	$(TILE_ENV) TILE_STAGE=3_place $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(TILE_LOGS)/check_place.log 2>&1 || { tail -20 $(TILE_LOGS)/check_place.log; false; }
	@grep "^check:" $(TILE_LOGS)/check_place.log | tee $@

# abstract and timing views of the final layout for the top, one session for
# each corner
$(TILE_STAMPS)/views.done: $(TILE_STAMPS)/views.stamp
	@rm -f $@
	for corner in $(TILE_CORNERS); do \
	  $(TILE_ENV) TILE_CORNER=$$corner $(LAYOUT) flow/eq_tile/views.tcl \
	    > $(TILE_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(TILE_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@ls $(TILE_DIR)/views | tee $@

# picture of the routed tile's GDS with its spare clusters outlined
LAYOUT_PICTURE = klayout -zz -r scripts/layout_picture.py -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: tile-picture

tile-picture: $(TILE_DIR)/reports/6_final_spares.png

$(TILE_DIR)/reports/6_final_spares.png: $(TILE_DIR)/6_final.gds scripts/layout_picture.py
	$(LAYOUT_PICTURE) -rd gds=$(TILE_DIR)/6_final.gds -rd def=$(TILE_DIR)/6_final.def -rd out=$@ -rd width=900 \
	  > $(TILE_LOGS)/picture.log 2>&1 || { tail -5 $(TILE_LOGS)/picture.log; rm -f $@; false; }

# The pin plan's own test: the floorplan must stop on each broken plan,
# each the committed one with one change, written into the test's folder.
TILE_PIN_TEST := $(TILE_DIR)/pin_plan_test
TILE_PIN_CASES := no_row no_port twice off_edge off_track layer

.PHONY: tile-pin-plan-test

tile-pin-plan-test: $(TILE_DIR)/synth.v
	@rm -rf $(TILE_PIN_TEST) && mkdir -p $(addprefix $(TILE_PIN_TEST)/,$(TILE_PIN_CASES))
	@for case in $(TILE_PIN_CASES); do ln -s $(abspath $(TILE_DIR)/synth.v) $(TILE_PIN_TEST)/$$case/synth.v; done
	@awk 'BEGIN {FS = "\t"} /^dec_data\[0\]\t/ {next} {print}' flow/eq_tile/pin_plan.tsv > $(TILE_PIN_TEST)/no_row/plan.tsv
	@{ cat flow/eq_tile/pin_plan.tsv; printf 'spare_port[0]\twest\tM4\t20.004\t0.024\t0.084\n'; } > $(TILE_PIN_TEST)/no_port/plan.tsv
	@{ cat flow/eq_tile/pin_plan.tsv; grep '^dec_data\[0\]	' flow/eq_tile/pin_plan.tsv; } > $(TILE_PIN_TEST)/twice/plan.tsv
	@awk 'BEGIN {FS = OFS = "\t"} $$1 == "dec_data[0]" {$$4 = "60.000"} {print}' flow/eq_tile/pin_plan.tsv > $(TILE_PIN_TEST)/off_edge/plan.tsv
	@awk 'BEGIN {FS = OFS = "\t"} $$1 == "dec_data[0]" {$$4 = sprintf("%.3f", $$4 + 0.010)} {print}' flow/eq_tile/pin_plan.tsv > $(TILE_PIN_TEST)/off_track/plan.tsv
	@awk 'BEGIN {FS = OFS = "\t"} $$1 == "dec_data[0]" {$$3 = "M5"} {print}' flow/eq_tile/pin_plan.tsv > $(TILE_PIN_TEST)/layer/plan.tsv
	@for case in $(TILE_PIN_CASES); do \
	  case $$case in \
	    no_row) expect="ports have no row";; no_port) expect="name no port";; twice) expect="two rows for";; \
	    off_edge) expect="lies off the";; off_track) expect="is off the M4 tracks";; layer) expect="on M5, not M4";; \
	  esac; \
	  if TILE_BUILD=$(TILE_PIN_TEST)/$$case TILE_THREADS=$(TOOL_THREADS) TILE_PIN_PLAN=$(TILE_PIN_TEST)/$$case/plan.tsv \
	     $(LAYOUT) flow/eq_tile/floorplan.tcl > $(TILE_PIN_TEST)/$$case.log 2>&1; then \
	    echo "PIN-PLAN-TEST FAIL: the floorplan ran with the plan of case $$case"; exit 1; \
	  elif grep -q "pins: .*$$expect" $(TILE_PIN_TEST)/$$case.log; then \
	    echo "PIN-PLAN-TEST PASS: $$case stops the floorplan: $$(grep -o "pins: .*$$expect[^:]*" $(TILE_PIN_TEST)/$$case.log | head -1)"; \
	  else \
	    tail -5 $(TILE_PIN_TEST)/$$case.log; echo "PIN-PLAN-TEST FAIL: $$case stopped the floorplan for another reason"; exit 1; \
	  fi; \
	done

# CI: abstract and slow timing model of the placed tile for the top's
# floorplan. They stay in a folder of their own, so that a full build never
# takes them for the routed tile's views.
TILE_CI_VIEWS ?= build/ci/$(TILE_LEVEL)
tile-ci-views: $(TILE_CI_VIEWS)/views.done

$(TILE_CI_VIEWS)/views.stamp: tile-stamps $(TILE_DIR)/3_place.odb
	@scripts/stamp.sh $@ $(TILE_DIR)/3_place.odb flow/eq_tile/placed_views.tcl $(TILE_COMMON) $(TILE_SDC) -- $(LAYOUT)

$(TILE_CI_VIEWS)/views.done: $(TILE_CI_VIEWS)/views.stamp
	@rm -f $@
	$(TILE_ENV) TILE_VIEWS=$(TILE_CI_VIEWS) $(LAYOUT) flow/eq_tile/placed_views.tcl \
	  > $(TILE_LOGS)/ci_views.log 2>&1 || { tail -20 $(TILE_LOGS)/ci_views.log; false; }
	@ls $(TILE_CI_VIEWS) | tee $@

# constraints and taps of the placed tile, by the sign-off tool
tile-early: tile-place
	signoff run signoff/$(TILE_LEVEL).toml --early $(TILE_DIR)/3_place.def --out $(TILE_DIR)/signoff_early

# the whole sign-off of the routed tile
tile-signoff: tile-gds
	signoff run signoff/$(TILE_LEVEL).toml --out build/signoff/$(TILE_LEVEL)

tile-clean:
	rm -rf $(TILE_DIR)

# The spare reach check's own test: the tile's floorplan check with the
# 20 GBd grade's limit must fail on the 18 GBd grade's placed tile, whose
# farthest coefficient register lies 25.6 um from the nearest cluster, and
# must fail on nothing but the reach. It takes only the grade's spare
# settings, since the others judge the 20 GBd netlist.
TILE_REACH_TEST_DIR ?= build/eq_tile
TILE_REACH_TEST_SETTINGS ?= flow/eq_tile/settings_g20.tcl
TILE_REACH_TEST_SPARES = $(dir $(TILE_REACH_TEST_LOG))spare_reach_settings.tcl
TILE_REACH_TEST_LOG ?= $(TILE_REACH_TEST_DIR)/logs/spare_reach_test.log

.PHONY: tile-spare-reach-test

tile-spare-reach-test: $(TILE_REACH_TEST_DIR)/3_place.odb
	@mkdir -p $(dir $(TILE_REACH_TEST_LOG))
	@grep '^set spare_' $(TILE_REACH_TEST_SETTINGS) > $(TILE_REACH_TEST_SPARES)
	@if TILE_BUILD=$(TILE_REACH_TEST_DIR) TILE_THREADS=$(TOOL_THREADS) TILE_HOOKS=$(LAYOUT_HOOKS) \
	     TILE_GRADE_SETTINGS=$(TILE_REACH_TEST_SPARES) TILE_STAGE=3_place $(LAYOUT) scripts/check_floorplan.tcl \
	     > $(TILE_REACH_TEST_LOG) 2>&1; then \
	  echo "SPARE-REACH-TEST FAIL: the tile's floorplan check passed $(TILE_REACH_TEST_DIR)/3_place"; exit 1; \
	fi
	@failed=$$(sed -n 's/^check: \([a-z_]*\) *FAIL .*/\1/p' $(TILE_REACH_TEST_LOG) | tr '\n' ' '); \
	if ! grep -q "^check: reach_coefficients *FAIL " $(TILE_REACH_TEST_LOG) || [ -n "$$(echo $$failed | tr ' ' '\n' | grep -v '^reach_')" ]; then \
	  tail -5 $(TILE_REACH_TEST_LOG); echo "SPARE-REACH-TEST FAIL: the check failed on $${failed:-no judged check}"; exit 1; \
	fi; \
	grep "^check: reach_" $(TILE_REACH_TEST_LOG); echo "SPARE-REACH-TEST PASS: the tile's check fails on $$failed"

.DEFAULT_GOAL := $(tile_default_goal)
