#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_scan.sh  Scan shift and capture simulation of the netlist
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "$1" >&2
  echo "SCAN FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

OUT=${OUT:-build/scan}
THREADS=${THREADS:-4}
BENCH=tests/scan/tce_scan_tb.sv
PRIMITIVES=tests/scan/sky130_primitives.v
CHAINS=tests/scan/scan_chains.py
REPORT=build/tce/reports/scan_chains.txt
CELLS=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
RUN_SECONDS=600
BUILD_SECONDS=1800

# The SRAM model drives its outputs unknown outside a read, so the load puts
# 0 into the store's read-pending flop and the read registers keep their
# loaded bits through the capture.
HOLD_FLOP=u_store.read_pending

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in python3 verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

if [ $# -ge 1 ]; then
  DATABASE=$1
elif [ -f build/tce/3_place.odb ]; then
  DATABASE=build/tce/3_place.odb
else
  DATABASE=$(ls -t build/tce/3_*scan*.odb 2> /dev/null | head -1)
  [ -n "$DATABASE" ] || fail "no build/tce/3_place.odb and no build/tce/3_*scan*.odb"
  echo "note: build/tce/3_place.odb does not exist yet, using $DATABASE"
fi

for file in "$DATABASE" "$BENCH" "$PRIMITIVES" "$CHAINS" "$SRAM" "$CELLS/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$OUT" || fail "cannot make $OUT"
rm -rf "$OUT/obj" "$OUT"/run_*.log "$OUT/tce.v"
echo "scan: database $DATABASE, work in $OUT"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

case "$DATABASE" in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    printf 'read_db %s\nwrite_verilog %s\n' "$DATABASE" "$OUT/tce.v" > "$OUT/netlist.tcl"
    openroad -no_init -no_splash -exit -threads "$THREADS" "$OUT/netlist.tcl" > "$OUT/netlist.log" 2>&1 \
      || { tail -20 "$OUT/netlist.log" >&2; fail "openroad could not write the netlist"; }
    ;;
  *.v)
    cp "$DATABASE" "$OUT/tce.v" || fail "cannot copy $DATABASE"
    ;;
  *)
    fail "$DATABASE is neither an .odb nor a .v netlist"
    ;;
esac
[ -s "$OUT/tce.v" ] || fail "empty netlist"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A broken chain is a failure, but the simulation still runs on the
# report's length so that its log shows what the chain does.
python3 "$CHAINS" trace "$OUT/tce.v" "$REPORT" "$OUT" "$HOLD_FLOP" > "$OUT/trace.log" 2>&1
trace_status=$?
cat "$OUT/trace.log"

LENGTHS=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v chain="$chain" '$1 == "length" && $2 == chain { print $3 }' "$OUT/trace.log")
  [ -n "$length" ] || fail "no length for chain $chain"
  LENGTHS+=("+length$chain=$length")
done

read -r hold_chain hold_position < <(awk '$1 == "hold" { print $2, $3; exit }' "$OUT/trace.log")
[ -n "${hold_position:-}" ] || fail "flop $HOLD_FLOP not found in any chain"
LENGTHS+=("+hold_chain=$hold_chain" "+hold_position=$hold_position")

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM" > "$OUT/sram.v"
grep -q "parameter VERBOSE = 0" "$OUT/sram.v" || fail "SRAM model not in the expected form"

# The C++ of a netlist this size builds in a few minutes at -O0 and takes
# four times longer optimized, while the run itself takes seconds either way.
timeout "$BUILD_SECONDS" verilator --binary --timing -j "$THREADS" --build-jobs "$THREADS" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= -DNO_PRIMITIVES --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tce_scan_tb --Mdir "$OUT/obj" -o scan \
  "$BENCH" "$PRIMITIVES" "$OUT/tce.v" "$CELLS/sky130_fd_sc_hd.v" "$OUT/sram.v" \
  > "$OUT/build.log" 2>&1 \
  || { grep -m 20 "%Error" "$OUT/build.log" >&2; fail "Verilator build failed or timed out"; }
[ -x "$OUT/obj/scan" ] || fail "no simulation binary"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Verilator has no unknown value, so the state that the load does not set
# (the SRAM contents and outputs) starts as zeros, as ones and at two
# random draws. A captured bit that differs between the starts depends on
# that state, which a four-state simulator would show as X.
STARTS=(
  "zeros  +verilator+rand+reset+0"
  "ones   +verilator+rand+reset+1"
  "random +verilator+rand+reset+2 +verilator+seed+11"
  "random +verilator+rand+reset+2 +verilator+seed+23"
)

run_failed=0
logs=()
for index in "${!STARTS[@]}"; do
  read -r -a fields <<< "${STARTS[$index]}"
  name=${fields[0]}
  log="$OUT/run_$index.log"
  logs+=("$log")
  timeout "$RUN_SECONDS" "$OUT/obj/scan" "${LENGTHS[@]}" "${fields[@]:1}" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    echo "run $index ($name start): simulator ended with status $status"
    run_failed=1
  elif grep -q "^result: pass$" "$log"; then
    echo "run $index ($name start): flush and unload pass"
  else
    echo "run $index ($name start): fail"
    grep -m 3 "^ERROR" "$log"
    grep "^scan: chain [0-9]" "$log"
    run_failed=1
  fi
done

python3 "$CHAINS" compare "$OUT" "${logs[@]}" > "$OUT/compare.log" 2>&1
compare_status=$?
cat "$OUT/compare.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

[ "$trace_status" -eq 0 ] || fail "chain trace found problems"
[ "$run_failed" -eq 0 ] || fail "a run failed"
[ "$compare_status" -eq 0 ] || fail "captures differ between starts or could not be compared"
echo "SCAN PASS"
