# Command lines of the project's own checks, beside tools.mk

ifndef LAYOUT
include tools/tools.mk
endif

# simulation; words: threads, top, file list; -gates first for a netlist
SIMULATE = tools/simulate.sh
SIMULATE_GATES = tools/simulate.sh -gates

# database reports and flat timing; the word after it is a script
CHECK_LAYOUT = $(LAYOUT)
