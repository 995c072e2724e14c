#!/bin/bash
# usage: mutant_proof.sh FILE ORIGINAL MUTANT FOLDER, with DESIGN, RTL_FILES, SLOW_LIBS, BLACKBOXES, CLOCKS, RESETS,
# RESET_CYCLES and THREADS set
set -euo pipefail
file=$1
original=$2
mutant=$3
work=$(realpath -m "$4")

# the mutant is the RTL with one expression replaced, exactly once
rm -rf "$work/in"
rm -f "$work"/{run.log,equiv.log,report.json,difference.vcd}
mkdir -p "$work/in/golden" "$work/in/mutant"
for source in $RTL_FILES; do
  cp "$source" "$work/in/golden/"
  cp "$source" "$work/in/mutant/"
done
python3 - "$work/in/mutant/$(basename "$file")" "$original" "$mutant" <<'PYTHON'
import sys
path, original, mutant = sys.argv[1:4]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{path}: '{original}' is found {text.count(original)} times, not once")
open(path, "w").write(text.replace(original, mutant))
PYTHON
diff "$work/in/golden/$(basename "$file")" "$work/in/mutant/$(basename "$file")" > "$work/mutation.diff" || true

boxes=()
for module in $BLACKBOXES; do
  boxes+=(--blackbox "$module")
done
libs=()
for library in $SLOW_LIBS; do
  libs+=(--lib "$library")
done
for side in golden mutant; do
  sources=()
  for source in $RTL_FILES; do
    sources+=("$work/in/$side/$(basename "$source")")
  done
  gatesyn ref --top "$DESIGN" "${libs[@]}" "${boxes[@]}" --findings "$work/in/$side.findings" \
    -o "$work/in/$side.v" "${sources[@]}" > "$work/$side.ref.log" 2>&1 || { tail -5 "$work/$side.ref.log"; exit 5; }
done

# The checker takes word-level cells on the reference side only, so both
# sides are lowered to gates alike, with each x that the RTL leaves open set
# to 0 on both.
for side in golden mutant; do
  yosys -q -l "$work/$side.lower.log" -p "read_verilog -icells $work/in/$side.v; hierarchy -top $DESIGN; techmap; opt_clean; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/in/${side}_gates.v"
done

{
  echo "input_paths:"
  echo "  - ['in/golden_gates.v', 'in/golden.v.boxes']"
  echo "  - ['in/mutant_gates.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$(printf "'%s', " $SLOW_LIBS | sed 's/, $//')]"
  echo "mode: reset"
  echo "coarse_cells: false"
  echo "fine_cells: both"
  echo "golden_x: free"
  echo "unset_registers: coupled"
  echo "clock: [$(printf "'%s', " $CLOCKS | sed 's/, $//')]"
  echo "reset: {$(printf "%s: 0, " $RESETS | sed 's/, $//')}"
  echo "reset_cycles: $RESET_CYCLES"
  echo "threads: $THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  echo "trace_vcd: 'difference.vcd'"
} > "$work/job.yaml"
if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Found difference for PO|no trace|Verdict' run.log || tail -5 run.log
exit $status
