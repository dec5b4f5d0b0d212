#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=$ROOT/rtl
BUILD=$ROOT/build/top_rtl
REAL=1
CHANGED=1
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) RTL=$(cd "$2" && pwd); shift 2 ;;
    --build) BUILD=$2; shift 2 ;;
    --no-real) REAL=0; shift ;;
    --no-changed-rtl) CHANGED=0; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

HERE=$ROOT/tests/top
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOP_FILES="dmsc_pkg dmsc_part_pkg dmsc_sync dmsc_reset_sync dmsc_clock_gate dmsc_sram_1024x64 dmsc_seq dmsc_gain
  dmsc_linebuf dmsc_guide_lane dmsc_guide dmsc_bcast dmsc_merge dmsc_csr dmsc_cfg_cdc dmsc_top"
MODELS="$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $HERE/sg13g2_slgcp_1.sv"
VERILATOR="verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL"
SIM_LIMIT=600
mkdir -p "$BUILD/stream" "$BUILD/csr" "$BUILD/real"
failures=()

top_sources() {
  for name in $TOP_FILES; do
    echo "$1/$name.sv"
  done
}

# Builds tb_stream or tb_csr with the stand-in partition from the RTL in $1 into $2
build_bench() {
  $VERILATOR --top-module "tb_$3" -Mdir "$2/obj" $(top_sources "$1") "$HERE/part_stub.sv" $MODELS \
    "$HERE/tb_$3.sv" > "$2/build.log" 2>&1
}

# Runs stream case $2 on the bench in $1 and writes into $3
stream_run() {
  local args
  args=$(python3 "$HERE/stream_case.py" gen "$2" "$3")
  timeout $SIM_LIMIT "$1/obj/Vtb_stream" +config="$3/config.txt" +beats="$3/beats.txt" +out="$3/out.txt" \
    +bcast_log="$3/bcast.txt" $args > "$3/sim.log" 2>&1 || true
  local status=0
  if grep -q "%Error\|ERROR" "$3/sim.log"; then
    grep -m 5 "%Error\|ERROR" "$3/sim.log"
    status=1
  fi
  python3 "$HERE/stream_case.py" check "$2" "$3" || status=1
  return $status
}

# Runs register port script $2 on the bench in $1; the bench's summary line decides
csr_run() {
  timeout $SIM_LIMIT "$1/obj/Vtb_csr" +script="$2" > "${2%.txt}.log" 2>&1 || true
  grep -q "^checks [0-9]* errors 0$" "${2%.txt}.log"
}

csr_failed() {
  grep -q "^checks [0-9]* errors [1-9]" "${1%.txt}.log"
}

# BUILDS WITH THE STAND-IN PARTITION
for bench in stream csr; do
  build_bench "$RTL" "$BUILD/$bench" $bench || { tail -20 "$BUILD/$bench/build.log"; exit 1; }
done

# PIXEL STREAM CASES
for name in $(python3 "$HERE/stream_case.py" list); do
  mkdir -p "$BUILD/stream/$name"
  stream_run "$BUILD/stream" "$name" "$BUILD/stream/$name" || failures+=("$name")
done

# REGISTER PORT RUNS
for name in $(python3 "$HERE/csr_case.py" list); do
  dir=$BUILD/csr/$name
  rm -rf "$dir"
  python3 "$HERE/csr_case.py" gen "$name" "$dir"
  csr_run "$BUILD/csr" "$dir/script.txt" || failures+=("register port run $name")
  grep -m 20 "ERROR\|%Error\|acknowledged\|acknowledge seen\|STATUS reads\|flags changed\|held across" "$dir/script.log" \
    | sed "s/^/$name: /" || true
  echo "$name: $(grep "^checks" "$dir/script.log" || echo "no summary line")"
done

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

# Every register port script has variants with one expectation made wrong, and each must fail
sed 's/^read 0 444d5343$/read 0 444d5342/' "$BUILD/csr/registers/script.txt" > "$BUILD/csr/registers/wrong_id.txt"
for wrong in "$BUILD"/csr/*/wrong_*.txt; do
  if csr_run "$BUILD/csr" "$wrong" || ! csr_failed "$wrong"; then
    failures+=("register port run $(basename "$(dirname "$wrong")") passed $(basename "$wrong" .txt)")
  fi
done
echo "wrong expectations: $(ls "$BUILD"/csr/*/wrong_*.txt | wc -l) variants run"

# CHECKS SEEN TO FAIL ON CHANGED RTL
# Each case in tests/cases/top edits one RTL file, and every run it names must fail on that copy
csr_names=" $(python3 "$HERE/csr_case.py" list) "
stream_names=" $(python3 "$HERE/stream_case.py" list) "
if [ $CHANGED = 0 ]; then
  echo "RTL changes in tests/cases/top not run (--no-changed-rtl)"
fi
for case in "$ROOT"/tests/cases/top/*.sed; do
  [ $CHANGED = 1 ] || break
  name=$(basename "$case" .sed)
  file=$(sed -n 's/^# file //p' "$case")
  runs=$(sed -n 's/^# fails //p' "$case")
  copy=$BUILD/changed/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$RTL" "$copy/rtl"
  sed -f "$case" "$RTL/$file" > "$copy/rtl/$file"
  if [ -z "$runs" ] || cmp -s "$RTL/$file" "$copy/rtl/$file"; then
    failures+=("RTL case $name changes nothing or names no run")
    continue
  fi
  for run in $runs; do
    if [[ $csr_names == *" $run "* ]]; then
      bench=csr
    elif [[ $stream_names == *" $run "* ]]; then
      bench=stream
    else
      failures+=("RTL case $name names an unknown run $run")
      continue
    fi
    if [ ! -x "$copy/$bench/obj/Vtb_$bench" ]; then
      mkdir -p "$copy/$bench"
      if ! build_bench "$copy/rtl" "$copy/$bench" $bench; then
        failures+=("RTL case $name did not build")
        continue
      fi
    fi
    dir=$copy/$bench/$run
    mkdir -p "$dir"
    if [ $bench = csr ]; then
      python3 "$HERE/csr_case.py" gen "$run" "$dir"
      if csr_run "$copy/csr" "$dir/script.txt" || ! csr_failed "$dir/script.txt"; then
        failures+=("run $run passed on RTL case $name")
      else
        echo "$name: $run fails, $(grep -m 1 "ERROR" "$dir/script.log")"
      fi
    elif stream_run "$copy/stream" "$run" "$dir" > "$dir/check.log"; then
      failures+=("run $run passed on RTL case $name")
    else
      echo "$name: $run fails, $(grep -m 1 "ERROR\|MISMATCH" "$dir/sim.log" "$dir/check.log" | head -1)"
    fi
  done
done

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
      timeout $SIM_LIMIT "$BUILD/real/obj/Vtb_stream" +config="$dir/config.txt" +beats="$dir/beats.txt" \
        +out="$dir/out.txt" $args > "$dir/sim.log" 2>&1 || true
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
