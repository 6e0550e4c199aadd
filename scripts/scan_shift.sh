#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "scan shift: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/scan_shift.sh NETLIST CHAINS_JSON WORK_DIR"
netlist=$1
chains=$2
work=$3
[ -s "$netlist" ] || fail "cannot read $netlist"
[ -s "$chains" ] || fail "cannot read $chains"
library=${FLOW_HOME:?}/platforms/ihp-sg13g2/lib
threads=${THREADS:-4}
mkdir -p "$work"

# CELL MODELS
# Standard cells and pads come from the slow Liberty; the macros are empty, because no shift path
# passes through them. The clock gate's state table has no Liberty function, so it has its own model.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $library/sg13g2_stdcell_slow_1p08V_125C.lib; \
  read_liberty -ignore_miss_func $library/sg13g2_io_slow_1p08V_3p0V_125C.lib; write_verilog -noattr $work/cells.v" \
  || fail "cannot build the cell models"
yosys -q -l "$work/macros.log" -p "read_liberty -lib $library/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib; \
  read_liberty -lib $library/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib; \
  write_verilog -noattr -blackboxes $work/macros.v" || fail "cannot build the macro shells"

# CHAIN LENGTHS
lengths=$(python3 -c "import json, sys; print(' '.join(f'+length{c[\"chain\"]}={c[\"length\"]}' for c in json.load(open(sys.argv[1]))['chains']))" "$chains") \
  || fail "cannot read the chain lengths from $chains"

# BUILD AND RUN
verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS -O1 --output-split 20000 --Mdir "$work/obj" \
  tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.sv "$work/cells.v" "$work/macros.v" "$netlist" \
  > "$work/build.log" 2>&1 || fail "verilator could not build the netlist (see $work/build.log)"
status=0
"$work/obj/Vscan_shift_tb" $lengths +seed="${SCAN_SEED:-1}" > "$work/shift.log" 2>&1 || status=$?
grep -v "^- " "$work/shift.log"
if [ $status -ne 0 ] || grep -q "SCAN SHIFT FAIL" "$work/shift.log" || ! grep -qx "SCAN SHIFT PASS" "$work/shift.log"; then
  fail "the shifted bits did not come out (see $work/shift.log)"
fi
