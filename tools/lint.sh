#!/usr/bin/env bash
# RTL rules of the synthesis tool: no latches, loops, undriven or multiply driven nets
# usage: lint.sh TOP FILES.f LOG
#   LINT_PARAMETERS  parameters of the top, as NAME=VALUE words
#   LINT_CELLS       cell models that the RTL instantiates, read as trusted
#   LINT_BLACKBOX    modules kept as black boxes (a clock gate cell)
set -uo pipefail

top=$1 files=$2 log=$3

options=(--top "$top" --rules chip --no-latches)
for parameter in ${LINT_PARAMETERS:-}; do
  options+=(-G "$parameter")
done
for cells in ${LINT_CELLS:-}; do
  options+=(--ours "$cells")
done
for module in ${LINT_BLACKBOX:-}; do
  options+=(--blackbox "$module")
done

gatesyn lint "${options[@]}" -f "$files" > "$log" 2>&1
