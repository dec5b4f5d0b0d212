#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=$root/build/part_rtl/dividers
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

exit $status
