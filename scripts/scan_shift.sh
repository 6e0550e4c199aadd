#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "scan shift: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ $# -ge 3 ] || fail "usage: scripts/scan_shift.sh NETLIST CHAINS_JSON WORK_DIR [CORNER=SPEF ...]"
netlist=$1
chains=$2
work=$3
shift 3
[ -s "$netlist" ] || fail "cannot read $netlist"
[ -s "$chains" ] || fail "cannot read $chains"
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
threads=${THREADS:-4}
seed=${SCAN_SEED:-1}
mkdir -p "$work"

# CHAIN LENGTHS
lengths=$(python3 -c "import json, sys; print(' '.join(f'+length{c[\"chain\"]}={c[\"length\"]}' for c in json.load(open(sys.argv[1]))['chains']))" "$chains") \
  || fail "cannot read the chain lengths from $chains"

# $1 names the run, $2 is its log.
verdict() {
  grep -v -e "^- " -e "^SDF " -e "^progress: " "$2" | sed "s/^/$1: /"
  grep -qx "SCAN SHIFT PASS" "$2" && ! grep -q "SCAN SHIFT FAIL" "$2"
}

# ZERO DELAY
# Standard cells and pads come from the slow Liberty; the macros are empty, because no shift path
# passes through them. The clock gate's state table has no Liberty function, so it has its own model.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib; write_verilog -noattr $work/cells.v" \
  || fail "cannot build the cell models"
yosys -q -l "$work/macros.log" -p "read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib; \
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib; \
  write_verilog -noattr -blackboxes $work/macros.v" || fail "cannot build the macro shells"

verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -CFLAGS -O1 --output-split 20000 --Mdir "$work/obj" \
  tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.sv "$work/cells.v" "$work/macros.v" "$netlist" \
  > "$work/build.log" 2>&1 || fail "verilator could not build the netlist (see $work/build.log)"
"$work/obj/Vscan_shift_tb" $lengths +seed="$seed" > "$work/shift.log" 2>&1 || true
failed=0
verdict "zero delay" "$work/shift.log" || failed=1

# SIGN-OFF DELAYS
# One SDF per corner from OpenSTA, with the corner's extracted parasitics. Its cell and wire delays
# are built into a copy of the netlist (scripts/scan_delays.py), which Icarus runs with the kit's
# cell models: the late values at the slow corner, the early ones at the fast corner.
for item in "$@"; do
  corner=${item%%=*}
  spef=${item#*=}
  [ -s "$spef" ] || fail "cannot read $spef"
  case $corner in
    slow_*) pick=max ;;
    fast_*) pick=min ;;
    *) fail "no delay choice for corner $corner" ;;
  esac
  run=$work/$corner
  mkdir -p "$run"

  SCAN_CORNER=$corner SCAN_NETLIST=$netlist SCAN_SPEF=$spef SCAN_SDF=$run/design.sdf \
    sta -no_splash -threads 1 -exit scripts/scan_sdf.tcl > "$run/sdf.log" 2>&1 \
    && grep -q "scan sdf: wrote" "$run/sdf.log" || fail "OpenSTA could not write the SDF of $corner (see $run/sdf.log)"
  python3 scripts/scan_delays.py "$netlist" "$run/design.sdf" "$run/netlist.v" --delay $pick \
    > "$run/delays.log" 2>&1 || fail "cannot build the delays into the netlist (see $run/delays.log)"
  iverilog -g2012 -gspecify -DSCAN_PROGRESS -s scan_shift_tb -o "$run/shift.vvp" tests/scan/scan_shift_tb.sv \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" "$work/macros.v" "$run/netlist.v" > "$run/build.log" 2>&1 \
    || fail "iverilog could not build $corner (see $run/build.log)"
  vvp -n "$run/shift.vvp" $lengths +seed="$seed" > "$run/shift.log" 2>&1 || true
  sed "s/^/$corner: /" "$run/delays.log"
  verdict "$corner" "$run/shift.log" || failed=1
done

# RECORD
# With SCAN_RECORD set, the results of every run go into that run record, passed or not.
if [ -n "${SCAN_RECORD:-}" ]; then
  corners=()
  for item in "$@"; do
    corners+=("${item%%=*}")
  done
  python3 scripts/scan_record.py "$work" "$SCAN_RECORD" --netlist "$netlist" --corners "${corners[@]}" || failed=1
fi

[ $failed -eq 0 ] || fail "the shifted bits did not come out in every run (see $work)"
echo "SCAN SHIFT PASS"
