#!/bin/bash
# usage: equiv.sh NETLIST STAGES FOLDER, with DESIGN, RTL_FILES, SLOW_LIBS, BLACKBOXES and THREADS set
set -euo pipefail
netlist=$1
stages=$2
work=$(realpath -m "$3")

# the checker refuses linked paths and inputs in its own folder
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# scan outputs are rewired by the layout, so both sides lose them
boxes=()
for module in $BLACKBOXES; do
  boxes+=(--blackbox "$module")
done
libs=()
for library in $SLOW_LIBS; do
  libs+=(--lib "$library")
done
gatesyn ref --top "$DESIGN" "${libs[@]}" "${boxes[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1
python3 - "$work/in/net.v" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
text = re.sub(r"(\n\s*)scan_out,", r"\1", text, count=1)
text = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", lambda match: f"wire {match.group(1) or ''}scan_out;", text, count=1)
open(path, "w").write(text)
PYTHON

# x that the RTL leaves open (reads past an end) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$(printf "'%s', " $SLOW_LIBS | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " $CLOCKS | sed 's/, $//')]"
  echo "constants: {scan_en: 0}"
  echo "reset: {$(printf "%s: 0, " $RESETS | sed 's/, $//')}"
  echo "reset_cycles: 3"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$work/job.yaml"
if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
tail -3 run.log
