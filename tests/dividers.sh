#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/part_rtl/dividers}
status=0

for count in 1 2 4; do
  copy=$work/$count
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$rtl"/*.sv "$copy/rtl/"
  sed -i "s/localparam int NUM_DIVIDERS = [0-9]*;/localparam int NUM_DIVIDERS = $count;/" "$copy/rtl/dmsc_part_pkg.sv"
  if ! grep -q "localparam int NUM_DIVIDERS = $count;" "$copy/rtl/dmsc_part_pkg.sv"; then
    echo "NUM_DIVIDERS = $count: cannot set the value in the package copy"
    status=1
    continue
  fi

  # PARTITION BENCH
  if RTL_DIR="$copy/rtl" OUT_DIR="$copy/part" "$root/tests/part/run.sh" > "$copy/part.log" 2>&1; then
    echo "NUM_DIVIDERS = $count: partition bench passed"
  else
    echo "NUM_DIVIDERS = $count: partition bench FAILED, see $copy/part.log"
    tail -5 "$copy/part.log"
    status=1
  fi

  # TOP BENCH
  # The changed-RTL cases do not depend on the partition count and run in make test-top.
  if "$root/tests/top/run.sh" --rtl "$copy/rtl" --build "$copy/top" --no-changed-rtl > "$copy/top.log" 2>&1; then
    echo "NUM_DIVIDERS = $count: top bench passed"
  else
    echo "NUM_DIVIDERS = $count: top bench FAILED, see $copy/top.log"
    tail -5 "$copy/top.log"
    status=1
  fi
done

# CHANGED RTL
# Each case in tests/cases/dividers edits one RTL file of the copy with the NUM_DIVIDERS it names,
# and every bench it names must fail on that copy.
for case in "$root"/tests/cases/dividers/*.sed; do
  name=$(basename "$case" .sed)
  file=$(sed -n 's/^# file //p' "$case")
  count=$(sed -n 's/^# count //p' "$case")
  benches=$(sed -n 's/^# fails //p' "$case")
  copy=$work/changed/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  if [ ! -f "$work/$count/rtl/$file" ] || [ -z "$benches" ]; then
    echo "RTL case $name: no copy with NUM_DIVIDERS = $count, no file $file or no bench named"
    status=1
    continue
  fi
  cp -r "$work/$count/rtl" "$copy/rtl"
  sed -f "$case" "$work/$count/rtl/$file" > "$copy/rtl/$file"
  if cmp -s "$work/$count/rtl/$file" "$copy/rtl/$file"; then
    echo "RTL case $name changes nothing"
    status=1
    continue
  fi
  for bench in $benches; do
    case $bench in
      part) RTL_DIR="$copy/rtl" OUT_DIR="$copy/part" "$root/tests/part/run.sh" > "$copy/part.log" 2>&1 ;;
      top) "$root/tests/top/run.sh" --rtl "$copy/rtl" --build "$copy/top" --no-changed-rtl > "$copy/top.log" 2>&1 ;;
      *) echo "RTL case $name names an unknown bench $bench"; status=1; continue ;;
    esac
    if [ $? -eq 0 ]; then
      echo "RTL case $name: $bench bench passed with NUM_DIVIDERS = $count"
      status=1
    else
      echo "RTL case $name: $bench bench fails with NUM_DIVIDERS = $count, $(grep -m 1 "FAIL" "$copy/$bench.log")"
    fi
  done
done

exit $status
