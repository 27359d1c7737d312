#!/bin/bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a chip netlist in Verilator
# ============================================================================
set -u

netlist=${1:-}
out=${BUILD_DIR:-build}/scan_shift
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
build_limit=${SCAN_BUILD_LIMIT:-3600}
run_limit=${SCAN_RUN_LIMIT:-900}

if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
  echo "SCAN FAIL: no netlist at '${netlist}'"
  exit 1
fi
mkdir -p "$out"

# ---------------------------------------------------------------- cell models
# Models come from the Liberty, so a cell behaves as its timing view says. The
# clock gates have no function there and are modelled in tests/cases/scan_cells.v.
cat > "$out/cells.ys" <<SCRIPT
read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
write_verilog -noattr $out/sg13g2_cells.v
SCRIPT
if ! yosys -q -l "$out/cells.log" "$out/cells.ys" > /dev/null 2>&1; then
  grep -i error "$out/cells.log" | head -5
  echo "SCAN FAIL: Yosys did not write the cell models"
  exit 1
fi

rams=""
for m in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
         RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
         RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  rams="$rams $kit/sg13g2_sram/verilog/$m.v"
done

# ---------------------------------------------------------------- scan flops in the netlist
scan_flops=$(grep -cE '^\s*sg13g2_sdfrbp' "$netlist")
echo "netlist $netlist: $scan_flops scan flops"

# ---------------------------------------------------------------- build
start=$(date +%s)
rm -rf "$out/obj"
timeout "$build_limit" verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb +define+FUNCTIONAL --Mdir "$out/obj" -o scan_shift \
  tests/cases/scan_shift_tb.sv tests/cases/scan_cells.v tests/cases/bondpad.v tests/cases/scan_phy_stubs.v \
  "$out/sg13g2_cells.v" $rams "$netlist" > "$out/build.log" 2>&1
rc=$?
built=$(date +%s)
if [ $rc -ne 0 ] || [ ! -x "$out/obj/scan_shift" ]; then
  grep -m5 '%Error' "$out/build.log"
  [ $rc -eq 124 ] && echo "build stopped after $build_limit s"
  echo "SCAN FAIL: the netlist did not build (see $out/build.log)"
  exit 1
fi

# ---------------------------------------------------------------- shift
# Flops start from random values, so the flush at the start must clear them.
timeout "$run_limit" "$out/obj/scan_shift" +scan_flops=$scan_flops \
  +verilator+rand+reset+2 +verilator+seed+7 > "$out/shift.log" 2>&1
rc=$?
done_at=$(date +%s)
grep -E '^chain' "$out/shift.log"
echo "build $((built - start)) s, shift $((done_at - built)) s"
if [ $rc -eq 124 ]; then
  echo "SCAN FAIL: the shift stopped after $run_limit s"
  exit 1
fi
if [ $rc -ne 0 ] || ! grep -q '^SCAN PASS' "$out/shift.log"; then
  grep -m1 '^SCAN FAIL' "$out/shift.log" || echo "SCAN FAIL: the simulation ended with status $rc"
  exit 1
fi
echo "SCAN PASS"
