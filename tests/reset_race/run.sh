#!/usr/bin/env bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/tests/reset_race
RTL=$ROOT/rtl
BUILD=$ROOT/build/reset_race
SHAPES="core reg grant clear"
STEP=10
CHANGED=1
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) RTL=$(cd "$2" && pwd); shift 2 ;;
    --build) BUILD=$2; shift 2 ;;
    --shape) SHAPES=$2; shift 2 ;;
    --step) STEP=$2; shift 2 ;;
    --no-changed-rtl) CHANGED=0; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

TECH_DIR=${TECH_DIR:-$ROOT/build/tech}
THREADS=${THREADS:-2}
STDCELL=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell
REG_PERIOD=40
CORE_PERIOD=11.428
mkdir -p "$BUILD"
BUILD=$(cd "$BUILD" && pwd)

fail() {
  echo "RESET-RACE FAIL $1"
  exit 1
}

[ -f "$TECH_DIR/tech.tcl" ] || fail "missing $TECH_DIR/tech.tcl (make tech)"
TECH_DIR=$(cd "$TECH_DIR" && pwd)
for tool in yosys openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "missing $tool"
done

# SYNTHESIS, PLACEMENT AND CLOCK TREE
rm -f "$BUILD"/reg_side* "$BUILD"/facts.txt "$BUILD"/reset_arcs.txt "$BUILD"/*.log
TECH_DIR=$TECH_DIR RTL_DIR=$RTL OUT_DIR=$BUILD HARNESS=$HERE/reg_side.sv FLOW_DIR=$ROOT/flow ABC_PERIOD_PS=11428 \
  yosys -q -l "$BUILD/synth.log" -c "$HERE/synth.tcl" > /dev/null 2>&1 || { tail -5 "$BUILD/synth.log"; fail "synthesis"; }
TECH_DIR=$TECH_DIR OUT_DIR=$BUILD THREADS=$THREADS REG_PERIOD=$REG_PERIOD CORE_PERIOD=$CORE_PERIOD \
  openroad -no_init -no_splash -exit "$HERE/place.tcl" > "$BUILD/place.log" 2>&1 || { tail -5 "$BUILD/place.log"; fail "placement"; }
python3 "$HERE/delays.py" "$BUILD/reg_side_sta.sdf" "$BUILD/reset_arcs.txt" "$BUILD/reg_side.sdf" || fail "delays"
grep -A6 "^Clock reg_clk" "$BUILD/place.log" | sed 's/^/placed: /'
grep "^worst slack" "$BUILD/place.log" | sed 's/^/placed: /'
sed 's/^/placed arrival (ns): /' "$BUILD/facts.txt"
fact() {
  awk -v name="$1" '$1 == name {print $2}' "$BUILD/facts.txt"
}

# CELL MODELS
# Icarus stops on the kit's ifnone conditions of edge-sensitive paths, so it reads a copy without the
# ifnone keyword, which leaves those paths unconditional.
sed '/^\s*ifnone\s*$/d' "$STDCELL/verilog/sg13g2_stdcell.v" > "$BUILD/sg13g2_stdcell.v"

# PROBES
netlist=$BUILD/reg_side.v
grep -q '^ *wire u_cfg_cdc_transfer_clk;' "$netlist" || fail "no net u_cfg_cdc_transfer_clk in the netlist"
grep -q 'sg13g2_dfrbpq_1 u_csr_csr_ack_reg ' "$netlist" || fail "no cell u_csr_csr_ack_reg in the netlist"
bits=$(grep -c '^ *wire u_cfg_cdc_transfer_[0-9]*_;' "$netlist" || true)
[ "$bits" = 309 ] || fail "$bits bits of u_cfg_cdc.transfer in the netlist, not 309"
{
  echo 'assign transfer_clock = dut.u_cfg_cdc_transfer_clk;'
  echo 'assign ack_register = dut.u_csr_csr_ack_reg.Q;'
  for bit in $(seq 0 308); do
    echo "assign transfer_bits[$bit] = dut.u_cfg_cdc_transfer_${bit}_;"
  done
} > "$BUILD/probes.svh"

# BENCH
iverilog -g2012 -gspecify -ginterconnect -I "$BUILD" -s tb_reset_race -o "$BUILD/bench.vvp" "$HERE/tb_reset_race.sv" \
  "$netlist" "$STDCELL/verilog/sg13g2_udp.v" "$BUILD/sg13g2_stdcell.v" > "$BUILD/compile.log" 2>&1 \
  || { grep -v "Timing checks are not supported" "$BUILD/compile.log" | head -5; fail "compile"; }

# SWEEP
# Offsets in ps before the reset edge at the clock pin of csr_ack: every STEP ps from 1 ns after the
# edge to 4 ns before it, and a few far points between the edges around it. A core reset crosses R6;
# a register reset crosses R5, where the core captures S1, and R6. In grant and clear a register reset
# crosses the edge R0 that grants an APPLY with the handshake idle or starts a STATUS clear, and R1,
# where the request leaves.
seq -1000 "$STEP" 4000 > "$BUILD/points.txt"
printf '%s\n' -20000 -5000 6000 10000 20000 30000 >> "$BUILD/points.txt"
expected=$(wc -l < "$BUILD/points.txt")
runs=""
for shape in $SHAPES; do
  case $shape in
    core) runs="$runs core:6" ;;
    reg) runs="$runs reg:5 reg:6" ;;
    grant) runs="$runs grant:0 grant:1" ;;
    clear) runs="$runs clear:0 clear:1" ;;
    *) fail "unknown shape $shape" ;;
  esac
done

running=0
for run in $runs; do
  shape=${run%:*}
  edge=${run#*:}
  # core and reg run the core slower than reg_clk, so that S1 is still in flight at R6
  case $shape in
    core | reg) core_period=96 ;;
    *) core_period=$CORE_PERIOD ;;
  esac
  vvp -n "$BUILD/bench.vvp" +shape=$shape +edge=$edge +sdf="$BUILD/reg_side.sdf" +points="$BUILD/points.txt" \
    +ack_clock=$(fact ack_clock) +ack_q=$(fact ack_q) +gate_clock=$(fact gate_clock) +core_period=$core_period \
    > "$BUILD/${shape}_r$edge.log" 2>&1 &
  running=$((running + 1))
  if [ $running -ge "$THREADS" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait

# VERDICT
status=0
for run in $runs; do
  shape=${run%:*}
  edge=${run#*:}
  log=$BUILD/${shape}_r$edge.log
  if ! grep -q "^annotation:" "$log"; then
    echo "RESET-RACE FAIL $shape R$edge: no annotation line"
    status=1
  fi
  grep -m 1 "^annotation:" "$log" | sed "s/^/$shape R$edge /" || true
  grep "^point reference" "$log" | sed "s/^/$shape R$edge /" || true
  if grep -q "SDF ERROR\|SDF WARNING\|^ERROR\|VPI error" "$log"; then
    grep -m 3 "SDF ERROR\|SDF WARNING\|^ERROR\|VPI error" "$log"
    echo "RESET-RACE FAIL $shape R$edge: errors in the simulation"
    status=1
  fi
  grep "^FAIL" "$log" || true
  summary=$(grep "^$shape R$edge summary:" "$log" || true)
  if [ -z "$summary" ]; then
    tail -3 "$log"
    echo "RESET-RACE FAIL $shape R$edge: no summary line"
    status=1
    continue
  fi
  echo "$summary"
  count=$(echo "$summary" | sed -n 's/.*: \([0-9]*\) points, [0-9]* failed$/\1/p')
  if [ "$count" != "$expected" ] || grep -q "^FAIL" "$log"; then
    echo "RESET-RACE FAIL $shape R$edge: $count of $expected points run, $(grep -c "^FAIL" "$log") failures"
    status=1
  fi
done

# CHECKS SEEN TO FAIL ON CHANGED RTL
# Each case in tests/cases/reset_race edits one RTL file, and the shapes it names must fail on that copy.
# The sweep steps by 100 ps, since the grant case fails only in a window of about 500 ps.
if [ $CHANGED = 1 ]; then
  for case in "$ROOT"/tests/cases/reset_race/*.sed; do
    name=$(basename "$case" .sed)
    file=$(sed -n 's/^# file //p' "$case")
    fails=$(sed -n 's/^# fails //p' "$case")
    copy=$BUILD/changed/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$RTL" "$copy/rtl"
    sed -f "$case" "$RTL/$file" > "$copy/rtl/$file"
    if [ -z "$fails" ] || cmp -s "$RTL/$file" "$copy/rtl/$file"; then
      echo "RESET-RACE FAIL case $name changes nothing or names no shape"
      status=1
      continue
    fi
    for shape in $fails; do
      if "$0" --rtl "$copy/rtl" --build "$copy/$shape" --shape $shape --step 100 --no-changed-rtl > "$copy/$shape.log" 2>&1; then
        echo "RESET-RACE FAIL shape $shape passed on RTL case $name"
        status=1
      elif grep -q "^FAIL $shape " "$copy/$shape.log"; then
        echo "$name: $shape fails, $(grep -m 1 "^FAIL $shape " "$copy/$shape.log")"
      else
        tail -3 "$copy/$shape.log"
        echo "RESET-RACE FAIL case $name: shape $shape did not run"
        status=1
      fi
    done
  done
else
  echo "RTL changes in tests/cases/reset_race not run (--no-changed-rtl)"
fi

[ $status = 0 ] && echo "RESET-RACE PASS"
exit $status
