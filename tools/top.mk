# Command lines of the blackthorn top, beside tools.mk

# synthesis of the top, eq_tile a black box; words: output folder, threads,
# SDC, the tile's slow Liberty, sources
SYNTHESIZE_TOP = gatesyn --no-guess tools/synth_top.tcl

# detailed routing, the long stage, on more threads
TOP_ROUTE_THREADS ?= 8
LAYOUT_ROUTE = laypnr -no_splash -threads $(TOP_ROUTE_THREADS) -exit
