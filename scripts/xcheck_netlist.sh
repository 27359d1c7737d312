#!/bin/bash
# ============================================================================
# xcheck_netlist.sh
# Four-state reset check of a chip netlist in Icarus
# ============================================================================
set -u

netlist=${1:-}
out=${BUILD_DIR:-build}/xcheck_netlist
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
run_limit=${XCHECK_RUN_LIMIT:-3600}

if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
  echo "XCHECK FAIL: no netlist at '${netlist}'"
  exit 1
fi
mkdir -p "$out"

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
models="$models $kit/sg13g2_io/verilog/sg13g2_io.v"
for m in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
         RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
         RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  models="$models $kit/sg13g2_sram/verilog/$m.v"
done

# ---------------------------------------------------------------- compile
# Icarus prints a "sorry" for every edge path of the cell models it skips,
# which is harmless, so only other messages are shown.
start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -s xcheck_netlist_tb -o "$out/xcheck.vvp" \
     tests/cases/xcheck_netlist_tb.sv tests/cases/xcheck_phy_stubs.v tests/cases/bondpad.v \
     $models "$netlist" > "$out/compile.log" 2>&1; then
  grep -v 'sorry:' "$out/compile.log" | head -20
  echo "XCHECK FAIL: Icarus did not compile the netlist"
  exit 1
fi

# ---------------------------------------------------------------- the check, then a start without reset that must fail
timeout "$run_limit" vvp -n "$out/xcheck.vvp" > "$out/reset.log" 2>&1
reset_rc=$?
timeout "$run_limit" vvp -n "$out/xcheck.vvp" +no_reset > "$out/no_reset.log" 2>&1
no_reset_rc=$?
echo "compile and two runs $(( $(date +%s) - start )) s"

grep -h -E '^unknown|XCHECK' "$out/reset.log"
if [ $reset_rc -ne 0 ] || ! grep -q 'XCHECK PASS' "$out/reset.log"; then
  [ $reset_rc -eq 124 ] && echo "XCHECK FAIL: the run stopped after $run_limit s"
  grep -q 'XCHECK' "$out/reset.log" || echo "XCHECK FAIL: the run ended with status $reset_rc"
  exit 1
fi
if [ $no_reset_rc -ne 0 ] || ! grep -q 'XCHECK FAIL' "$out/no_reset.log"; then
  echo "XCHECK FAIL: a start without reset was not caught, so the check cannot fail"
  exit 1
fi
echo "XCHECK the start without reset was caught as it must be"
