#!/usr/bin/env bash
set -uo pipefail

threads=${SIM_THREADS:-4}
step=$1
shift

# parameters of the top, as NAME=VALUE words
parameters=()
for parameter in ${SIM_PARAMETERS:-}; do
  parameters+=("-G$parameter")
done

case $step in
  rtl)
    files=$1 top=$2 seed=$3 log=$4
    shift 4
    poppy sim -f "$files" --top "$top" --seed "$seed" --threads "$threads" --timescale 1ns/1ps ${parameters[@]+"${parameters[@]}"} \
      "$@" > "$log" 2>&1
    ;;

  # cell models without their specify blocks, as zero-delay gates
  gates)
    files=$1 top=$2 seed=$3 log=$4
    shift 4
    poppy sim -f "$files" --top "$top" --seed "$seed" --threads "$threads" --timescale 1ns/1ps -nospecify \
      ${parameters[@]+"${parameters[@]}"} "$@" > "$log" 2>&1
    ;;

  *)
    echo "sim.sh: no step $step" >&2
    exit 2
    ;;
esac
status=$?

# each failed assertion once more, as 'ASSERTION FAILED SCOPE.LABEL', for benches that ask which one fired
awk '/\[ProcAssertFail\]/ { failed = 1; next } failed && /Scope: / { sub(/.*Scope: */, ""); print "ASSERTION FAILED " $0 } { failed = 0 }' \
  "$log" > "$log.assertions"
cat "$log.assertions" >> "$log"
rm -f "$log.assertions"
exit $status
