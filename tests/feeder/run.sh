#!/bin/sh
# builds and runs the feeder's unit testbench under build/feeder
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/feeder

mkdir -p "$out"
verilator --binary --timing --assert -j 4 --threads 1 \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-INITIALDLY \
  --top-module tb_feeder -Mdir "$out/obj_tb" -o tb_feeder \
  "$root/tests/feeder/tb_feeder.sv" \
  "$root/rtl/mce_feeder.sv" \
  "$root/rtl/mce_flush_in.sv" \
  "$root/rtl/mce_read_monitor.sv" \
  "$root/rtl/mce_read_seq.sv" \
  "$root/rtl/mce_stage.sv" \
  "$root/rtl/mce_stage_arbiter.sv" \
  "$root/rtl/mce_plane_store.sv" \
  "$root/rtl/mce_arm_spine.sv" \
  "$root/rtl/mce_sram_stage.sv" \
  "$root/rtl/mce_sram_plane.sv" \
  "$root/rtl/mce_clock_gate.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/models/fakeram7_64x256.sv" \
  "$root/models/fakeram7_64x28.sv" > "$out/build.log" 2>&1
"$out/obj_tb/tb_feeder" | tee "$out/run.log"
grep -q "^1 passed, 0 failed" "$out/run.log"
