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

# Layout ECO on the release's routed top. The change list is applied to its
# final database, and each stage reads the database before it and writes
# its own into $(ECO_BUILD). The start is hashed, not remade, so that the
# release's folders are only read.
ECO_START := $(ECO_START_DIR)/6_final.odb
ECO_CHANGES ?= $(ECO_BUILD)/eco_changes.json
ECO_COMMON := $(TOP_COMMON) flow/blackthorn/regions.tcl flow/blackthorn/reports.tcl flow/blackthorn_eco/common.tcl \
  $(wildcard $(LAYOUT_HOOKS)/eco_*.tcl)
ECO_ENV := TOP_BUILD=$(ECO_BUILD) TOP_THREADS=$(TOOL_THREADS) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
  TOP_HOOKS=$(LAYOUT_HOOKS) ECO_START=$(ECO_START) ECO_CHANGES=$(ECO_CHANGES) ECO_NAME=$(ECO)
ECO_ROUTE_ENV := $(subst TOP_THREADS=$(TOOL_THREADS),TOP_THREADS=$(TOP_ROUTE_THREADS),$(ECO_ENV))

.PHONY: eco-all eco-netlist eco-place eco-clock-scan eco-repair eco-route eco-final eco-reports eco-gds eco-views

eco-all: eco-gds eco-reports eco-views
eco-netlist: $(ECO_BUILD)/7_1_eco_netlist.odb
eco-place: $(ECO_BUILD)/7_2_eco_place.odb
eco-clock-scan: $(ECO_BUILD)/7_3_eco_clock_scan.odb
eco-repair: $(ECO_BUILD)/7_4_eco_repair.odb
eco-route: $(ECO_BUILD)/7_5_eco_route.odb
eco-final: $(ECO_BUILD)/6_final.odb
eco-reports: $(foreach corner,$(TOP_CORNERS),$(ECO_STAMPS)/report_$(corner).done)
eco-gds: $(ECO_BUILD)/6_final.gds
eco-views: $(ECO_STAMPS)/views.done

# layout stages: the stage's name, its script, the stage before it, and
# for the route its environment and command
define eco_stage
$(ECO_STAMPS)/$(1).stamp: eco-stamps $(if $(3),$(ECO_BUILD)/$(3).odb,$(ECO_CHANGES))
	@scripts/stamp.sh $$@ $(if $(3),$(ECO_BUILD)/$(3).odb,$(ECO_START)) $(ECO_CHANGES) $(ECO_COMMON) $(TOP_SDC) \
	  $(TOP_TILE_LIBS) flow/blackthorn_eco/$(2).tcl -- $(or $(5),$(LAYOUT))

$(ECO_BUILD)/$(1).odb: $(ECO_STAMPS)/$(1).stamp
	$(or $(4),$(ECO_ENV)) $(or $(5),$(LAYOUT)) flow/blackthorn_eco/$(2).tcl \
	  > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; false; }
	@test -f $(ECO_BUILD)/$(1).def
	@grep -h -e "^eco:" -e "^timing:" -e "^chain" -e "^clock" $(ECO_LOGS)/$(1).log || true
endef
ifneq ($(ECO_MODE),metal)
$(eval $(call eco_stage,7_1_eco_netlist,netlist,))
$(eval $(call eco_stage,7_2_eco_place,place,7_1_eco_netlist))
$(eval $(call eco_stage,7_3_eco_clock_scan,clock_scan,7_2_eco_place))
$(eval $(call eco_stage,7_4_eco_repair,repair,7_3_eco_clock_scan))
$(eval $(call eco_stage,7_5_eco_route,route,7_4_eco_repair,$(ECO_ROUTE_ENV),$(LAYOUT_ROUTE)))
$(eval $(call eco_stage,7_6_eco_fill,fill,7_5_eco_route))
$(eval $(call eco_stage,6_final,final,7_6_eco_fill))
else
# Metal-only ECO (ECO_MODE=metal): the change list is mapped onto the spare
# cell types, wired into free spares of the routed top, the new flops are
# stitched into the chains, and the changed nets are routed. Placement,
# repair and fill are left out, since no cell may be added, removed or moved.
ECO_METAL_CHANGES := $(ECO_BUILD)/eco_changes_metal.json
ECO_USED_CHANGES := $(ECO_BUILD)/eco_changes_used.json
ECO_METAL_ENV := $(subst ECO_CHANGES=$(ECO_CHANGES),ECO_CHANGES=$(ECO_METAL_CHANGES),$(ECO_ENV))
ECO_USED_ENV := $(subst ECO_CHANGES=$(ECO_CHANGES),ECO_CHANGES=$(ECO_USED_CHANGES),$(ECO_ENV))
ECO_USED_ROUTE_ENV := $(subst TOP_THREADS=$(TOOL_THREADS),TOP_THREADS=$(TOP_ROUTE_THREADS),$(ECO_USED_ENV))

$(ECO_METAL_CHANGES): $(ECO_CHANGES) scripts/eco_spare_map.py flow/spares.tcl | eco-stamps
	$(PYTHON) scripts/eco_spare_map.py --changes $(ECO_CHANGES) --liberty $(ECO_LIBERTY) \
	  --work $(ECO_BUILD)/spare_map --out $@ > $(ECO_LOGS)/spare_map.log 2>&1 || { tail -20 $(ECO_LOGS)/spare_map.log; rm -f $@; false; }
	@cat $(ECO_LOGS)/spare_map.log

# stages: name, script, stage before (or the start), environment, command
define eco_metal_stage
$(ECO_STAMPS)/$(1).stamp: eco-stamps $(if $(3),$(ECO_BUILD)/$(3).odb,$(ECO_METAL_CHANGES))
	@scripts/stamp.sh $$@ $(if $(3),$(ECO_BUILD)/$(3).odb,$(ECO_START)) $(ECO_METAL_CHANGES) $(ECO_COMMON) $(TOP_SDC) \
	  $(TOP_TILE_LIBS) flow/blackthorn_eco/$(2).tcl -- $(or $(5),$(LAYOUT)) metal

$(ECO_BUILD)/$(1).odb: $(ECO_STAMPS)/$(1).stamp
	ECO_FROM=$(3) $(4) $(or $(5),$(LAYOUT)) flow/blackthorn_eco/$(2).tcl \
	  > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; false; }
	@test -f $(ECO_BUILD)/$(1).def
	@grep -h -e "^eco:" -e "^timing:" -e "^chain" -e "^clock" $(ECO_LOGS)/$(1).log || true
endef
$(eval $(call eco_metal_stage,7_1_eco_metal,metal_netlist,,$(ECO_METAL_ENV)))
$(eval $(call eco_metal_stage,7_3_eco_clock_scan,clock_scan,7_1_eco_metal,$(ECO_USED_ENV)))
$(eval $(call eco_metal_stage,7_5_eco_route,route,7_3_eco_clock_scan,$(ECO_USED_ROUTE_ENV),$(LAYOUT_ROUTE)))
$(eval $(call eco_metal_stage,6_final,final,7_5_eco_route,$(ECO_USED_ENV)))
endif

# timing, clock tree and parasitics at each sign-off corner, one session
# each, by the release's own report
$(ECO_STAMPS)/report.stamp: eco-stamps $(ECO_BUILD)/6_final.odb
	@scripts/stamp.sh $@ $(ECO_BUILD)/6_final.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIBS) flow/blackthorn/final_report.tcl \
	  flow/blackthorn/regions.tcl flow/blackthorn/reports.tcl -- $(LAYOUT)

$(ECO_STAMPS)/report_%.done: $(ECO_STAMPS)/report.stamp
	@rm -f $@
	$(ECO_ENV) TOP_CORNER=$* $(LAYOUT) flow/blackthorn/final_report.tcl \
	  > $(ECO_LOGS)/6_report_$*.log 2>&1 || { tail -20 $(ECO_LOGS)/6_report_$*.log; exit 1; }
	@cat $(ECO_BUILD)/reports/6_final_$*.slack.txt $(ECO_BUILD)/reports/6_final_$*.clock.txt | tee $@

# GDS as the release's, from the ECO's final DEF
$(ECO_BUILD)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_KIT_LEFS) $(abspath $(TOP_TILE_LEF)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(ECO_STAMPS)/gds.stamp: eco-stamps $(ECO_BUILD)/6_final.odb
	@scripts/stamp.sh $@ $(ECO_BUILD)/6_final.def $(TOP_PLATFORM)/KLayout/asap7.lyt $(TOP_CELL_GDS) $(TOP_TILE_LEF) \
	  $(TOP_TILE_GDS) flow/blackthorn/gds_merge.py -- $(TOP_MERGE)

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/gds.stamp $(ECO_BUILD)/klayout.lyt
	$(TOP_MERGE) -rd design_name=blackthorn -rd in_def=$(ECO_BUILD)/6_final.def \
	  -rd cell_files="$(TOP_CELL_GDS)" -rd block_files="$(TOP_TILE_GDS)" -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	  -rd out_file=$@ > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_gds.log; rm -f $@; false; }
	@grep -E "ERROR|INFO" $(ECO_LOGS)/6_gds.log

# the abstract and a timing model for each corner, each in a session of
# its own, by the release's scripts
$(ECO_STAMPS)/views.stamp: eco-stamps $(ECO_BUILD)/6_final.odb eco-reports
	@scripts/stamp.sh $@ $(ECO_BUILD)/6_final.odb $(foreach corner,$(TOP_CORNERS),$(ECO_BUILD)/6_final_$(corner).spef) \
	  flow/blackthorn/views.tcl flow/blackthorn/views_abstract.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LEF) \
	  $(TOP_TILE_LIBS) -- $(LAYOUT)

$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/views.stamp
	@rm -f $@
	$(ECO_ENV) $(LAYOUT) flow/blackthorn/views_abstract.tcl \
	  > $(ECO_LOGS)/views_abstract.log 2>&1 || { tail -20 $(ECO_LOGS)/views_abstract.log; exit 1; }
	for corner in $(TOP_CORNERS); do \
	  $(ECO_ENV) TOP_CORNER=$$corner $(LAYOUT) flow/blackthorn/views.tcl \
	    > $(ECO_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(ECO_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@ls $(ECO_BUILD)/views | tee $@

# Netlist comparison: the registers and ports the patch changes, and the
# gates to bring into the routed netlist, in $(ECO_BUILD)/eco_changes.json.
# The cell functions come from the kit's Liberty files that flow/asap7.tcl
# names. tests/cases/eco_compare/$(ECO)_expected.json, where it exists,
# lists the registers and ports the change must touch.
ECO_LIBERTY = $(shell echo 'source flow/asap7.tcl; puts [asap7_libs TT]' | FLOW_HOME=$(FLOW_HOME) tclsh)
ECO_COMPARE = $(PYTHON) scripts/eco_compare.py --liberty $(ECO_LIBERTY)
ECO_CASES := tests/cases/eco_compare
ECO_EXPECT := $(wildcard $(ECO_CASES)/$(ECO)_expected.json)

.PHONY: eco-compare eco-compare-test

eco-compare: $(ECO_BUILD)/eco_changes.json

$(ECO_BUILD)/eco_changes.json: scripts/eco_compare.py $(ECO_BUILD)/1_synth.v $(ECO_START_DIR)/6_final.v \
  $(ECO_START_DIR)/reports/replication.tsv $(TOP_TILE_VIEWS)/eq_tile_TT.lib $(ECO_EXPECT) | eco-stamps
	$(ECO_COMPARE) $(TOP_TILE_VIEWS)/eq_tile_TT.lib --patched $(ECO_BUILD)/1_synth.v \
	  --final $(ECO_START_DIR)/6_final.v --replication $(ECO_START_DIR)/reports/replication.tsv \
	  --eco $(ECO) $(addprefix --expect ,$(ECO_EXPECT)) --out $@ \
	  > $(ECO_LOGS)/eco_compare.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_compare.log; rm -f $@; false; }
	@sed -n '/^changed registers/,/^wrote/p' $(ECO_LOGS)/eco_compare.log

# The comparison on small cases: an equivalent netlist gives no change, one
# with a gate's function changed and a register added gives exactly those,
# and must not pass as no change. Then the release's own synthesis against
# its routed netlist, which must give no change either.
eco-compare-test: | eco-stamps
	@mkdir -p $(ECO_BUILD)/compare_test
	for name in same change; do \
	  $(ECO_COMPARE) --top eco_case --patched $(ECO_CASES)/patched_$$name.v --final $(ECO_CASES)/routed.v \
	    --replication $(ECO_CASES)/replication.tsv --eco eco_test --expect $(ECO_CASES)/expect_$$name.json \
	    --out $(ECO_BUILD)/compare_test/$$name.json > $(ECO_BUILD)/compare_test/$$name.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/compare_test/$$name.log; exit 1; }; \
	done
	if $(ECO_COMPARE) --top eco_case --patched $(ECO_CASES)/patched_change.v --final $(ECO_CASES)/routed.v \
	    --replication $(ECO_CASES)/replication.tsv --eco eco_test --expect $(ECO_CASES)/expect_same.json \
	    --out $(ECO_BUILD)/compare_test/missed.json > $(ECO_BUILD)/compare_test/missed.log 2>&1; then \
	  echo "eco-compare-test: the changed case passed as unchanged"; exit 1; \
	fi
	@echo "eco-compare-test: the changed case fails against no change, as it must"
	$(ECO_COMPARE) $(TOP_TILE_VIEWS)/eq_tile_TT.lib --patched $(TOP_DIR)/1_synth.v --final $(TOP_DIR)/6_final.v \
	  --replication $(TOP_DIR)/reports/replication.tsv --expect $(ECO_CASES)/expect_same.json \
	  --out $(ECO_BUILD)/compare_test/release.json > $(ECO_BUILD)/compare_test/release.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/compare_test/release.log; exit 1; }
	@for name in same change release; do \
	  echo "$$name:" $$(grep -e '^changed registers' -e '^added registers' -e '^changed output ports' \
	    $(ECO_BUILD)/compare_test/$$name.log | tr '\n' ' '); \
	done
