# Functional ECOs on the released top
#
# An ECO is a folder eco/NAME (or ECO_DIR) with patches against the release's rtl/,
# model/, tb/ and tests/xcheck/. The patched copy goes to build/NAME/src, where synthesis,
# the layout ECO and the sign-off configuration signoff/blackthorn_NAME.toml
# read it. The release's own files are never touched.

# release 1.1's ECO eco1 is in the sources since release 1.2; the next is eco2
ECO ?= eco2
ECO_DIR ?= eco/$(ECO)
ECO_BUILD ?= build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv tests/xcheck/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/xcheck $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	ls $(ECO_PATCHES) > $@

# The ECO's views: the abstract, whose pins and outline the ECO keeps, must
# equal release 1.0's committed one; the timing models are checked against
# the floorplan and the ECO's netlist, and timed against the port budgets.
ECO_VIEWS = $(ECO_BUILD)/views
ECO_VIEW_LIBS = $(foreach corner,$(TOP_CORNERS),$(ECO_VIEWS)/blackthorn_$(corner).lib)

.PHONY: eco-check-views eco-views-timing

eco-check-views: eco-views
	@mkdir -p $(ECO_BUILD)/logs
	python3 scripts/check_views.py --lef $(ECO_VIEWS)/blackthorn.lef --floorplan $(TOP_DIR)/reports/floorplan.txt \
	  --pins $(TOP_DIR)/reports/pins.txt --netlist $(ECO_BUILD)/6_final.v $(addprefix --lib ,$(ECO_VIEW_LIBS)) \
	  > $(ECO_BUILD)/logs/check_views.log 2>&1 || { cat $(ECO_BUILD)/logs/check_views.log; false; }
	@grep "^check:" $(ECO_BUILD)/logs/check_views.log
	@if diff views/blackthorn.lef $(ECO_VIEWS)/blackthorn.lef > $(ECO_BUILD)/logs/abstract_against_1.0.diff; then \
	  echo "check: abstract            pass  equal to release 1.0's views/blackthorn.lef"; \
	else \
	  head -20 $(ECO_BUILD)/logs/abstract_against_1.0.diff; \
	  echo "check: abstract            FAIL  differs from release 1.0's views/blackthorn.lef"; exit 1; \
	fi

eco-views-timing: eco-views
	@rm -f $(ECO_BUILD)/views_timing.txt
	for corner in SS FF; do \
	  $(TOP_ENV) TOP_BUILD=$(ECO_BUILD) TOP_CORNER=$$corner $(LAYOUT) flow/blackthorn/views_timing.tcl \
	    > $(ECO_BUILD)/logs/views_timing_$$corner.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/views_timing_$$corner.log; exit 1; }; \
	done
	@for corner in SS FF; do sed "s/^/$$corner /" $(ECO_BUILD)/reports/views_timing_$$corner.txt; done \
	  | tee $(ECO_BUILD)/views_timing.txt
