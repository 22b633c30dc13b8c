# Speed grade of the levels that one make run builds: empty for the 18 GBd
# grade (eq_tile, blackthorn), g20 for the 20 GBd grade (eq_tile_g20,
# blackthorn_g20). Both grades take the same RTL and flow scripts; each has
# its own constraints, settings, sign-off configuration and build folders.

GRADE ?=
GRADES := g18 g20
grade_suffix := $(if $(GRADE),_$(GRADE))
TILE_LEVEL := eq_tile$(grade_suffix)
TOP_LEVEL := blackthorn$(grade_suffix)
GRADE_NAME := $(or $(GRADE),g18)
