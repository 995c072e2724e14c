#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/regs}
threads=${THREADS:-4}
seed=${SEED:-1}
kit_cells=${KIT_CELLS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
mkdir -p "$build"
cd "$root"

rtl="rtl/mce_regs.sv rtl/mce_core_cfg.sv rtl/mce_sync.sv"

# lint
verilator --lint-only -Wall tests/regs/lint.vlt $rtl models/DFFASRHQNx1_ASAP7_75t_R.sv --top-module mce_regs
verilator --lint-only -Wall tests/regs/lint.vlt rtl/mce_core_cfg.sv rtl/mce_sync.sv models/DFFASRHQNx1_ASAP7_75t_R.sv --top-module mce_core_cfg

# wrappers against the kit's cell models, which the own flop model overrides
for top in mce_sync mce_clock_gate; do
  verilator --lint-only --timing --timescale 1ps/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-MODDUP \
    rtl/$top.sv models/DFFASRHQNx1_ASAP7_75t_R.sv -v "$kit_cells" --top-module $top
done
for top in mce_sram_stage mce_sram_plane; do
  verilator --lint-only -Wall rtl/$top.sv models/fakeram7_64x256.sv models/fakeram7_64x28.sv --top-module $top
done

# wrappers and models
verilator --binary --timing -j "$threads" --timescale 1ps/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-MODDUP \
  --top-module tb_cells -Mdir "$build/cells_obj" \
  tests/regs/tb_cells.sv rtl/mce_sync.sv rtl/mce_clock_gate.sv rtl/mce_sram_stage.sv rtl/mce_sram_plane.sv \
  models/DFFASRHQNx1_ASAP7_75t_R.sv models/fakeram7_64x256.sv models/fakeram7_64x28.sv -v "$kit_cells" \
  > "$build/cells_build.log" 2>&1 || { tail -40 "$build/cells_build.log"; exit 1; }
"$build/cells_obj/Vtb_cells" | tee "$build/cells_run.log"
grep -qx "BENCH PASS" "$build/cells_run.log"

# register block
verilator --binary --timing --assert -j "$threads" --timescale 1ps/1ps -Wno-fatal \
  --top-module tb_regs -Mdir "$build/obj" \
  tests/regs/tb_regs.sv $rtl models/DFFASRHQNx1_ASAP7_75t_R.sv > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
"$build/obj/Vtb_regs" +seed="$seed" | tee "$build/run.log"
grep -qx "BENCH PASS" "$build/run.log"
