#!/bin/bash
# ============================================================================
# run_bench.sh
# Build the chip testbench in Verilator and run every run
# ============================================================================
set -u

out=${BUILD_DIR:-build}/bench
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$out"

read_json() {
  python3 -c "import json,sys; d=json.load(open('design.json')); print($1)"
}

rtl=$(read_json '" ".join(f for f in d["files"] if f not in ("rtl/usb_phy_ctrl.sv","rtl/sata_phy.sv"))')
bench=$(read_json '" ".join(d["bench"]["files"])')
bench="$bench tb/usb_phy_ctrl_model.sv tb/sata_phy_model.sv"
top=$(read_json 'd["bench"]["top"]')
period=$(read_json 'd["clocks"][0]["period_ns"]')
mapfile -t runs < <(read_json '"\n".join(d["bench"]["plusargs"])')
if [ -n "${RUNS:-}" ]; then
  runs=("$RUNS")
fi

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_io/verilog/sg13g2_io.v"
for m in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
         RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  models="$models $kit/sg13g2_sram/verilog/$m.v"
done
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# ---------------------------------------------------------------- build
if ! verilator --binary --timing -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --top-module "$top" \
     +define+FUNCTIONAL --Mdir "$out/obj" -o bench $rtl $bench $models > "$out/build.log" 2>&1; then
  echo "FAIL bench build (see $out/build.log)"
  exit 1
fi

# ---------------------------------------------------------------- runs
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  "$out/obj/bench" $run +period_ns=$period > "$out/$name.log" 2>&1
  rc=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -n 1)
  figures=$(grep -h '^FIGURE' "$out/$name.log" | tr '\n' ' ')
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/$name.log"; then
    printf 'PASS %-40s %6.1f s %s\n' "$name" "$seconds" "$figures"
  else
    printf 'FAIL %-40s %6.1f s %s\n' "$name" "$seconds" "$(grep -m1 -E 'BENCH FAIL|Error|error' "$out/$name.log")"
    status=1
  fi
done
exit $status
