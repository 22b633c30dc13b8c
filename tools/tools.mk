# Tool command lines, included by the flow's make files

TOOL_THREADS ?= 4

# synthesis script; words: top, output folder, threads, SDC, sources
SYNTHESIZE = gatesyn --no-guess tools/synth.tcl

# layout; the word after it is a flow script, run to its end
LAYOUT = laypnr -no_splash -threads $(TOOL_THREADS) -exit

# equivalence with the RTL; words: work folder, top, netlist, hints, threads, sources
EQUIVALENCE = tools/equiv.sh

# the layout steps that take laypnr's own commands and options
LAYOUT_HOOKS = tools/layout
