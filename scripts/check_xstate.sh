#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_xstate.sh  Four-state check of the control outputs after reset
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "$1" >&2
  echo "XSTATE FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

BENCH=tests/xstate/tce_xstate_tb.sv
CELLS=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
THREADS=4

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

RTL=(rtl/tce_pkg.sv)
for file in rtl/*.sv rtl/kit/sky130hd/*.sv; do
  [ "$file" = rtl/tce_pkg.sv ] || RTL+=("$file")
done

for file in "$BENCH" "${RTL[@]}" "$SRAM" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
            "$CELLS/sky130_fd_sc_hd__blackbox.v"; do
  [ -f "$file" ] || fail "missing $file"
done

WORK=$(mktemp -d) || fail "no temporary folder"
trap 'rm -rf "$WORK"' EXIT

# ----------------------------------------------------------------------------
# RTL to plain Verilog
# ----------------------------------------------------------------------------

# Icarus rejects the unpacked array copies in the sky130 template store
# wrapper, so yosys first writes the whole RTL out as plain Verilog.
yosys -q -l "$WORK/yosys.log" -p "
  read_verilog -lib $CELLS/sky130_fd_sc_hd__blackbox.v $SRAM;
  read_slang --top tce -j $THREADS --ignore-assertions --ignore-timing -Irtl ${RTL[*]};
  proc;
  write_verilog -noattr $WORK/tce.v" > /dev/null 2>&1 \
  || { tail -20 "$WORK/yosys.log" >&2; fail "yosys could not convert the RTL"; }

# The kit's SRAM model uses its array before declaring it, which Icarus
# rejects, so a copy with the declaration moved up is compiled instead. Its
# message on every access is turned off in the same copy.
awk 'NR == FNR { if ($0 ~ /^[ \t]*reg .*[ \t]mem[ \t]*\[/) declaration = $0; next }
     $0 == declaration { next }
     !moved && $0 ~ /^[ \t]*always/ { print declaration; moved = 1 }
     { sub(/parameter VERBOSE = 1/, "parameter VERBOSE = 0"); print }' \
  "$SRAM" "$SRAM" > "$WORK/sram.v" || fail "could not prepare the SRAM model"
grep -q "parameter VERBOSE = 0" "$WORK/sram.v" || fail "SRAM model not in the expected form"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# Cells get no delay, as in the main bench, so flops behind a clock gate
# sample on the same edge as the rest.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s tce_xstate_tb -o "$WORK/xstate.vvp" \
  "$BENCH" "$WORK/tce.v" "$WORK/sram.v" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
  > "$WORK/build.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$WORK/build.log" | tail -20 >&2; fail "Icarus build failed"; }

vvp -n "$WORK/xstate.vvp" > "$WORK/run.log" 2>&1
status=$?
cat "$WORK/run.log"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep -q "^result: pass$" "$WORK/run.log" || fail "bench did not pass"
grep -q "^result: fail$" "$WORK/run.log" && fail "bench did not pass"
echo "XSTATE PASS"
