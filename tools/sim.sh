#!/usr/bin/env bash
set -uo pipefail

threads=${SIM_THREADS:-4}
step=$1
shift

case $step in
  rtl)
    files=$1 top=$2 seed=$3 log=$4
    shift 4
    poppy sim -f "$files" --top "$top" --seed "$seed" --threads "$threads" --timescale 1ns/1ps "$@" > "$log" 2>&1
    ;;

  # cell models without their specify blocks, as zero-delay gates
  gates)
    files=$1 top=$2 seed=$3 log=$4
    shift 4
    poppy sim -f "$files" --top "$top" --seed "$seed" --threads "$threads" --timescale 1ns/1ps -nospecify "$@" \
      > "$log" 2>&1
    ;;

  *)
    echo "sim.sh: no step $step" >&2
    exit 2
    ;;
esac
