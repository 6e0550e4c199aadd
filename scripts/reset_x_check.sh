#!/usr/bin/env bash
# Usage: scripts/reset_x_check.sh [RTL_DIR] [WORK_DIR]
set -uo pipefail

fail() {
  echo "reset-x: $1"
  echo "RESET-X FAIL"
  exit 1
}

rtl=${1:-rtl}
work=${2:-build/reset-x}
bench=tests/reset/reset_x_tb.sv
[ -s "$rtl/icefisher_pkg.sv" ] || fail "cannot read $rtl/icefisher_pkg.sv"
[ -s "$bench" ] || fail "cannot read $bench"
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# SOURCES
# The bench comes first so that its timescale also covers the RTL, which has none. FUNCTIONAL selects
# the SRAM models' view without timing checks, and the primitives file serves the clock gate and mux.
sources=("$bench" "$rtl/icefisher_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = icefisher_pkg.sv ] || sources+=("$file")
done
sources+=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "${sources[@]}"; do
  [ -s "$file" ] || fail "cannot read $file"
done

# COMPILE
# Icarus skips a concurrent assertion that it cannot evaluate when told -gsupported-assertions;
# immediate assertions stay in and report through $error. Its notes on the kit's ifnone paths and
# on always_* sensitivity are kept in the log only.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -I "$rtl" -s reset_x_tb -o "$work/reset_x.vvp" \
  "${sources[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v -e "sorry: ifnone with an edge-sensitive path" -e "sorry: constant selects in always_" \
  -e "cannot be synthesized in an always_ff process" "$work/compile.log"
[ $status -eq 0 ] || fail "Icarus could not compile the design (see $work/compile.log)"

# SIMULATE
status=0
timeout 900 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
if grep -q -e "^FAIL" -e "^ERROR" -e "^FATAL" -e "Assertion" "$work/sim.log"; then
  fail "the bench or an RTL assertion reported a failure"
fi
[ "$(grep -v -e '^\s*$' -e '\$finish called at' "$work/sim.log" | tail -n 1)" = "RESET-X BENCH PASS" ] \
  || fail "the simulation did not reach its final line"
echo "RESET-X PASS"
