# Command lines of the blackthorn top, beside tools.mk

# synthesis of the top, eq_tile a black box; words: output folder, threads,
# SDC, the tile's slow Liberty, sources
SYNTHESIZE_TOP = gatesyn --no-guess tools/synth_top.tcl
