#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/part_rtl/bench}
seed=${SEED:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$out"
python3 "$root/tests/part/gen_part_vectors.py" --out "$out/vectors.txt"

verilator --binary --timing --assert -j 3 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --top-module part_tb -Mdir "$out/obj_dir" \
  "$rtl/dmsc_part_pkg.sv" \
  "$rtl/dmsc_clock_gate.sv" \
  "$rtl/dmsc_sram_2048x64.sv" \
  "$rtl/dmsc_part_stats.sv" \
  "$rtl/dmsc_part_div.sv" \
  "$rtl/dmsc_part_coef.sv" \
  "$rtl/dmsc_part_bank.sv" \
  "$rtl/dmsc_part_interp.sv" \
  "$rtl/dmsc_part.sv" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  "$root/tests/part/sg13g2_slgcp_1.sv" \
  "$root/tests/part/part_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj_dir/Vpart_tb" +vectors="$out/vectors.txt" +verilator+rand+reset+2 +verilator+seed+"$seed"
