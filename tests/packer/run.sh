#!/usr/bin/env bash
# Unit bench of the packer, its spines, header collector and stream output.
# Builds under build/packer.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/packer}
threads=${THREADS:-4}
mkdir -p "$build"
cd "$root"

rtl="rtl/mce_pk_spine.sv rtl/mce_hdr_collect.sv rtl/mce_packer.sv rtl/mce_packer_writer.sv rtl/mce_packer_window.sv
  rtl/mce_stream_out.sv rtl/mce_clock_gate.sv"
kit_cells=${KIT_CELLS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

# lint
for top in mce_pk_spine mce_hdr_collect mce_packer mce_stream_out; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD tests/packer/lint.vlt $rtl "$kit_cells" --top-module $top 2>&1 | { grep -v "^- V" || true; }
done

# vectors
for case in boundary random rate_edge rate_short rate_short34 rate_raw rate_plane; do
  python3 tests/packer/gen_vectors.py $case "$build/vectors/$case" --seed 7 > /dev/null
done

# bench
verilator --binary --timing --assert -j "$threads" -Wno-fatal --top-module tb_packer -Mdir "$build/obj" \
  tests/packer/tb_packer.sv tests/packer/tb_partition.sv $rtl "$kit_cells" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

passed=0
failed=0
run() {
  local name=$1
  shift
  if "$build/obj/Vtb_packer" "$@" > "$build/$name.log" 2>&1 && grep -q "^PASS" "$build/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name"
    grep -m 10 -E "Error|FAIL|Assertion" "$build/$name.log" || true
  fi
  grep "FIGURE" "$build/$name.log" | sed "s/^/$name: /" || true
}

run boundary        +vectors="$build/vectors/boundary"
run boundary_stall  +vectors="$build/vectors/boundary" +stall +seed=3
run random_1        +vectors="$build/vectors/random" +stall +seed=1
run random_2        +vectors="$build/vectors/random" +stall +seed=2 +header_delay=40
run random_fast     +vectors="$build/vectors/random" +header_delay=10
run random_hold     +vectors="$build/vectors/random" +stall +long_hold +seed=5
run reset           +vectors="$build/vectors/random" +stall +seed=4 +reset_at=700
run rate_edge       +vectors="$build/vectors/rate_edge" +group=12 +period_limit=32
run rate_short      +vectors="$build/vectors/rate_short" +group=12 +period_limit=32
run rate_short34    +vectors="$build/vectors/rate_short34" +group=12 +period_limit=34
run rate_raw        +vectors="$build/vectors/rate_raw" +group=12
run rate_plane      +vectors="$build/vectors/rate_plane" +group=12 +period_limit=32

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
