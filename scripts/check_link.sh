#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_link.sh  Input FIFO link with wire delays, across resets
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "$1" >&2
  echo "LINK FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

RTL=${1:-rtl}
OUT=build/link
BENCH=tests/link/tce_link_tb.sv
INJECT=tests/link/inject_delays.py
POINTER_ENABLE_NS=0.3
READ_BACK_NS=2.0
PHASES=$(seq 0 13)
RUN_SECONDS=30

for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$BENCH" "$INJECT" "$RTL/tce_async_fifo.sv" "$RTL/tce_sync.sv" "$RTL/tce_reset_sync.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$OUT" || fail "cannot make $OUT"
rm -rf "$OUT/write_skew" "$OUT/read_back" "$OUT"/*.log

# ----------------------------------------------------------------------------
# Delayed copies and builds
# ----------------------------------------------------------------------------

# Each copy carries one delay, so that each case shows its own hazard.
python3 "$INJECT" "$RTL/tce_async_fifo.sv" "$OUT/write_skew/tce_async_fifo.sv" \
  --pointer-enable-ns "$POINTER_ENABLE_NS" || fail "cannot delay the write pointer's enable"
python3 "$INJECT" "$RTL/tce_async_fifo.sv" "$OUT/read_back/tce_async_fifo.sv" \
  --read-back-ns "$READ_BACK_NS" || fail "cannot delay the catchers' read-back"

for copy in write_skew read_back; do
  iverilog -g2012 -s tce_link_tb -o "$OUT/$copy/link.vvp" \
    "$BENCH" "$RTL/tce_sync.sv" "$RTL/tce_reset_sync.sv" "$OUT/$copy/tce_async_fifo.sv" \
    > "$OUT/$copy/build.log" 2>&1 \
    || { tail -20 "$OUT/$copy/build.log" >&2; fail "Icarus build of $copy failed"; }
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One line per group of clk_core phases, and the first error of each failed
# phase.
group_failed=0

run_group() {
  local copy=$1 name=$2
  shift 2
  local passed=0 failed=() phase log status

  for phase in $PHASES; do
    log="$OUT/$name.phase_$phase.log"
    timeout "$RUN_SECONDS" vvp -n "$OUT/$copy/link.vvp" "$@" +core_phase_ns="$phase" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && grep -q "^CASE PASS$" "$log" && ! grep -q -e "^ERROR" -e "^CASE FAIL" "$log"; then
      passed=$((passed + 1))
    else
      failed+=("$phase")
      echo "  $name, clk_core phase $phase ns (status $status): $(grep -m 1 -e "^ERROR" -e "^CASE" "$log")"
    fi
  done

  if [ "${#failed[@]}" -eq 0 ]; then
    echo "$name: pass at all $passed clk_core phases"
  else
    echo "$name: fail at clk_core phases ${failed[*]} ns, pass at $passed"
    group_failed=1
  fi
}

run_group write_skew write_cut         +test=write_cut
run_group read_back  pulse_pix         +test=pulse_pix
run_group read_back  pulse_core        +test=pulse_core
run_group read_back  pulse_pix_no_set  +test=pulse_pix +catch=0
run_group read_back  pulse_core_no_set +test=pulse_core +catch=0

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

[ "$group_failed" -eq 0 ] || fail "a case failed"
echo "LINK PASS"
