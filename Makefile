# Blackthorn-SVR: builds, checks and sign-off
#
# make            both levels of both grades to GDS and the hand-off views
# make ci         the landing checks (the README's test command)
# make signoff    every level from a clean checkout, sign-off and own checks
#
# GRADE=g20 points the level targets (tile-*, top-*, checks-layout, handoff)
# at the 20 GBd grade; without it they build the 18 GBd grade.

.DEFAULT_GOAL := all

# the installed flow's platforms, where the environment doesn't name them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include flow/grade.mk
include tools/tools.mk
include tools/top.mk
include flow/eq_tile.mk
include flow/blackthorn.mk
include scripts/checks.mk
include eco/eco.mk
include flow/blackthorn_eco.mk
include scripts/trial.mk

PYTHON ?= python3
HANDOFF := build/handoff$(grade_suffix)

.PHONY: all all-g18 all-g20 grade-all model cases ci ci-function-top ci-function-tile ci-layout ci-layout-early \
        ci-early ci-floorplan ci-g20 signoff signoff-g18 signoff-g20 signoff-tile signoff-top signoff-eco handoff

all: all-g18 all-g20

all-g18:
	$(MAKE) --no-print-directory grade-all GRADE=

all-g20:
	$(MAKE) --no-print-directory grade-all GRADE=g20

grade-all: tile-all top-all handoff

# reference model
model:
	$(PYTHON) -m unittest discover model

cases:
	$(PYTHON) model/make_cases.py

# Landing checks. The function checks of the two levels and the tile's
# layout are independent, so make -j runs them side by side. The four-state
# reset check, the engine's formal checks and their planted faults take
# seconds and run first.
ci: model
	$(MAKE) xcheck xcheck-fault formal
	$(MAKE) -j 3 ci-function-top ci-function-tile ci-layout-early ci-g20

ci-function-top:
	signoff run signoff/blackthorn.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_blackthorn

ci-function-tile:
	signoff run signoff/eq_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eq_tile

ci-layout-early: ci-layout
	$(MAKE) ci-early
	$(MAKE) ci-floorplan

ci-layout: tile-place tile-check tile-equiv-synth tile-equiv-place tile-pin-plan-test

ci-early: tile-early top-synth
	signoff run signoff/blackthorn.toml --early build/blackthorn/1_synth.v --out build/signoff/ci_blackthorn_early

# The 20 GBd grade shares the RTL and the testbench, so the function checks
# above serve it too. Its levels add the early check, with the lock check in
# it, of the placed tile and of the synthesized top. A run of the lock check
# alone judges nothing where the locked files are absent, and fails.
ci-g20:
	$(MAKE) --no-print-directory tile-early top-synth GRADE=g20
	signoff run signoff/blackthorn_g20.toml --early build/blackthorn_g20/1_synth.v --out build/signoff/ci_blackthorn_g20_early

# The top from synthesis to its pins against the placed tile's abstract, in
# a folder of its own, and its floorplan check.
CI_TOP_DIR := build/ci/blackthorn

ci-floorplan: ci-layout
	$(MAKE) top-ci-check-floorplan TOP_DIR=$(CI_TOP_DIR) TOP_TILE_VIEWS=$(TILE_CI_VIEWS) \
	  TOP_TILE_READY=$(TILE_CI_VIEWS)/views.done

# full sign-off of both grades, each tile first: the top's levels check
# reads the tile's run, and the own checks read both runs' netlists and
# parasitics. The RTL checks run with the 18 GBd grade's. Releases 1.0 and
# 1.1 are rebuilt from their own commits (README.rst).
signoff: signoff-g18 signoff-g20

signoff-g18:
	$(MAKE) --no-print-directory signoff-top GRADE=
	$(MAKE) --no-print-directory checks GRADE=

signoff-g20:
	$(MAKE) --no-print-directory signoff-top GRADE=g20
	$(MAKE) --no-print-directory checks-layout GRADE=g20

signoff-tile: tile-all
	signoff run signoff/$(TILE_LEVEL).toml --out build/signoff/$(TILE_LEVEL)

# the top's configuration compares the committed abstract and timing models
# with rebuilt ones, so the views are built and checked before it runs
signoff-top: top-all top-check-views signoff-tile
	signoff run signoff/$(TOP_LEVEL).toml --out build/signoff/$(TOP_LEVEL)

signoff-eco: eco-all eco-check-views signoff-top
	signoff run signoff/blackthorn_$(ECO).toml --out build/signoff/blackthorn_$(ECO)

# views for chip integration: the merged GDS, the abstract, a timing model
# for each corner, the netlist with the tile's, both levels' parasitics at
# each corner and the constraints of each mode
handoff: tile-all top-all top-check-views top-views-timing
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_DIR)/6_final.gds $(HANDOFF)/blackthorn.gds
	cp $(TOP_DIR)/views/blackthorn.lef $(TOP_DIR)/views/blackthorn_*.lib $(TOP_DIR)/views/blackthorn_*_arrival.txt $(HANDOFF)/
	cat $(TILE_DIR)/6_final.v $(TOP_DIR)/6_final.v > $(HANDOFF)/blackthorn.v
	for corner in $(TOP_CORNERS); do \
	  cp $(TOP_DIR)/6_final_$$corner.spef $(HANDOFF)/blackthorn_$$corner.spef || exit 1; \
	  cp $(TILE_DIR)/6_final_$$corner.spef $(HANDOFF)/eq_tile_$$corner.spef || exit 1; \
	done
	cp $(TOP_MODES) $(HANDOFF)/
	ls -l $(HANDOFF)
