#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_internal.sh  Checks bound into the RTL, functional and scan runs
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "$1" >&2
  echo "INTERNAL FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

OUT=${OUT:-build/internal}
THREADS=${THREADS:-4}
CHECKS=tests/internal/tce_internal_checks.sv
TEST_MODE_BENCH=tests/internal/tce_test_mode_tb.sv
PRIMITIVES=tests/scan/sky130_primitives.v
CELLS=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
RUN_SECONDS=120
BUILD_SECONDS=900

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in python3 verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# The RTL, the main bench and its runs are taken from design.json, as the
# sign-off bench takes them.
design() {
  python3 -c "import json, sys; design = json.load(open('design.json')); $1" \
    || fail "cannot read design.json"
}
mapfile -t RTL < <(design 'print(*design["files"], sep="\n")')
mapfile -t BENCH < <(design 'print(*design["bench"]["files"], sep="\n")')
mapfile -t RUNS < <(design 'print(*design["bench"]["plusargs"], sep="\n")')
BENCH_TOP=$(design 'print(design["bench"]["top"])')
PERIOD=$(design 'print(design["clocks"][0]["period_ns"])')

for file in "${RTL[@]}" "${BENCH[@]}" "$CHECKS" "$TEST_MODE_BENCH" "$PRIMITIVES" "$SRAM" \
            "$CELLS/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "missing $file"
done
[ "${#RUNS[@]}" -gt 0 ] || fail "design.json lists no bench runs"

mkdir -p "$OUT" || fail "cannot make $OUT"
rm -rf "$OUT/main" "$OUT/test_mode" "$OUT"/run_*.log
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$SRAM" > "$OUT/sram.v"
grep -q "parameter VERBOSE = 0" "$OUT/sram.v" || fail "SRAM model not in the expected form"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The checks are bound into the RTL from their own file, because the
# sign-off bench may not reach inside the design.
build() {
  local name=$1 top=$2
  shift 2
  timeout "$BUILD_SECONDS" verilator --binary --timing -j "$THREADS" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DNO_PRIMITIVES \
    --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
    --top-module "$top" --Mdir "$OUT/$name" -o "$name" \
    "$PRIMITIVES" "$CELLS/sky130_fd_sc_hd.v" "$OUT/sram.v" "${RTL[@]}" "$CHECKS" "$@" \
    > "$OUT/build_$name.log" 2>&1 \
    || { grep -m 20 "%Error" "$OUT/build_$name.log" >&2; fail "Verilator build of $name failed or timed out"; }
  [ -x "$OUT/$name/$name" ] || fail "no simulation binary for $name"
}

build main "$BENCH_TOP" "${BENCH[@]}"
build test_mode tce_test_mode_tb "$TEST_MODE_BENCH"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A check that fails stops its run with %Error before the bench's verdict.
judge() {
  local name=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && ! grep -q "%Error" "$log" \
      && grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "run $name: pass"
    return 0
  fi
  echo "run $name: fail (status $status)"
  grep -m 4 -e "%Error" -e "^ERROR" -e "^MISMATCH" "$log"
  return 1
}

run_failed=0
for index in "${!RUNS[@]}"; do
  read -r -a args <<< "${RUNS[$index]}"
  log="$OUT/run_$index.log"
  timeout "$RUN_SECONDS" "$OUT/main/main" "${args[@]}" "+period_ns=$PERIOD" > "$log" 2>&1
  judge "${RUNS[$index]}" "$log" $? || run_failed=1
done

for procedure in gates shift; do
  log="$OUT/run_test_mode_$procedure.log"
  timeout "$RUN_SECONDS" "$OUT/test_mode/test_mode" "+procedure=$procedure" > "$log" 2>&1
  judge "test mode, $procedure" "$log" $? || run_failed=1
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

[ "$run_failed" -eq 0 ] || fail "a run failed"
echo "INTERNAL PASS"
