#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=$ROOT/rtl
BUILD=$ROOT/build/top_rtl
REAL=1
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) RTL=$(cd "$2" && pwd); shift 2 ;;
    --build) BUILD=$2; shift 2 ;;
    --no-real) REAL=0; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

HERE=$ROOT/tests/top
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOP_FILES="dmsc_pkg dmsc_part_pkg dmsc_sync dmsc_reset_sync dmsc_clock_gate dmsc_sram_1024x64 dmsc_seq dmsc_gain
  dmsc_linebuf dmsc_guide_lane dmsc_guide dmsc_bcast dmsc_merge dmsc_csr dmsc_cfg_cdc dmsc_top"
MODELS="$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $HERE/sg13g2_slgcp_1.sv"
VERILATOR="verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"
mkdir -p "$BUILD/stream" "$BUILD/csr" "$BUILD/real"
failures=()

top_sources() {
  for name in $TOP_FILES; do
    echo "$RTL/$name.sv"
  done
}

# BUILDS WITH THE STAND-IN PARTITION
$VERILATOR --top-module tb_stream -Mdir "$BUILD/stream/obj" $(top_sources) "$HERE/part_stub.sv" $MODELS \
  "$HERE/tb_stream.sv" > "$BUILD/stream_build.log" 2>&1 || { tail -20 "$BUILD/stream_build.log"; exit 1; }
$VERILATOR --top-module tb_csr -Mdir "$BUILD/csr/obj" $(top_sources) "$HERE/part_stub.sv" $MODELS \
  "$HERE/tb_csr.sv" > "$BUILD/csr_build.log" 2>&1 || { tail -20 "$BUILD/csr_build.log"; exit 1; }

# PIXEL STREAM CASES
for name in $(python3 "$HERE/stream_case.py" list); do
  dir=$BUILD/stream/$name
  args=$(python3 "$HERE/stream_case.py" gen "$name" "$dir")
  "$BUILD/stream/obj/Vtb_stream" +config="$dir/config.txt" +beats="$dir/beats.txt" +out="$dir/out.txt" \
    +bcast_log="$dir/bcast.txt" $args > "$dir/sim.log" 2>&1 || true
  if grep -q "%Error\|ERROR" "$dir/sim.log"; then
    grep -m 5 "%Error\|ERROR" "$dir/sim.log"
    failures+=("$name simulation")
  fi
  python3 "$HERE/stream_case.py" check "$name" "$dir" || failures+=("$name")
done

# REGISTER PORT
python3 "$HERE/csr_case.py" "$BUILD/csr/script.txt"
"$BUILD/csr/obj/Vtb_csr" +script="$BUILD/csr/script.txt" > "$BUILD/csr/sim.log" 2>&1 || true
grep -m 30 "ERROR\|%Error\|acknowledged\|checks" "$BUILD/csr/sim.log"
grep -q "^checks [0-9]* errors 0$" "$BUILD/csr/sim.log" || failures+=("register port")

# CHECKS SEEN TO FAIL
# Each comparison runs once more on a copy of its input with one value changed and must fail
bad=$BUILD/stream/bad
rm -rf "$bad"
cp -r "$BUILD/stream/edges_64x16" "$bad"
sed -i '664s/^\([0-9]* \)[0-9a-f]*/\1ffff/' "$bad/bcast.txt"
if python3 "$HERE/stream_case.py" check edges_64x16 "$bad" > "$bad/broadcast.log"; then
  failures+=("broadcast check passed a changed sample")
fi
cp "$BUILD/stream/edges_64x16/bcast.txt" "$bad/bcast.txt"
sed -i '0,/^beat /{s/^beat \([0-9]*\) \([01]\) \([01]\) .\(.*\)$/beat \1 \2 \3 f\4/}' "$bad/out.txt"
if python3 "$HERE/stream_case.py" check edges_64x16 "$bad" > "$bad/output.log"; then
  failures+=("output check passed a changed pixel")
fi
sed 's/^read 0 444d5343$/read 0 444d5342/' "$BUILD/csr/script.txt" > "$BUILD/csr/bad_script.txt"
"$BUILD/csr/obj/Vtb_csr" +script="$BUILD/csr/bad_script.txt" > "$BUILD/csr/bad.log" 2>&1 || true
if grep -q "^checks [0-9]* errors 0$" "$BUILD/csr/bad.log"; then
  failures+=("register bench passed a wrong expectation")
fi

# BUILD AND CASES WITH THE PARTITIONS
if [ $REAL = 1 ] && [ -f "$RTL/dmsc_part.sv" ]; then
  files=$(cd "$ROOT" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  sources=""
  for file in $files; do
    sources="$sources $RTL/$(basename "$file")"
  done
  if $VERILATOR --top-module tb_stream -Mdir "$BUILD/real/obj" $sources $MODELS "$SRAM/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
      "$HERE/tb_stream.sv" > "$BUILD/real_build.log" 2>&1; then
    for name in $(python3 "$HERE/stream_case.py" list-real); do
      dir=$BUILD/real/$name
      args=$(python3 "$HERE/stream_case.py" gen "$name" "$dir")
      "$BUILD/real/obj/Vtb_stream" +config="$dir/config.txt" +beats="$dir/beats.txt" +out="$dir/out.txt" $args \
        > "$dir/sim.log" 2>&1 || true
      if grep -q "%Error\|ERROR" "$dir/sim.log"; then
        grep -m 5 "%Error\|ERROR" "$dir/sim.log"
        failures+=("$name with the partitions, simulation")
      fi
      python3 "$HERE/stream_case.py" check-real "$name" "$dir" || failures+=("$name with the partitions")
    done
  else
    tail -20 "$BUILD/real_build.log"
    failures+=("build with the partitions")
  fi
fi

if [ ${#failures[@]} -gt 0 ]; then
  printf 'FAILED: %s\n' "${failures[@]}"
  exit 1
fi
echo "ALL PASS"
