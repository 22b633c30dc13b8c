#!/bin/sh
# Simulation of a file list under its top module; exits nonzero on any error.
# usage: tools/simulate.sh [-gates] THREADS TOP FILES.f [PLUSARGS]
#
# A gate netlist runs from X with the kit's cell models and their specify
# blocks off.
set -eu

timing=""
if [ "$1" = "-gates" ]; then
  timing=-nospecify
  shift
fi
threads=$1 top=$2 list=$3
shift 3

exec poppy sim -f "$list" --top "$top" --seed 1 --threads "$threads" $timing "$@"
