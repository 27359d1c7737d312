#!/bin/bash
# ============================================================================
# fifo_reset.sh
# Flop FIFO unit test against a skewed far reset
# ============================================================================
set -u

out=${BUILD_DIR:-build}/fifo_reset
mkdir -p "$out"

# ---------------------------------------------------------------- build and run, 8 and 16 entries
status=0
for depth_bits in 3 4; do
  name=depth_$((1 << depth_bits))
  if ! iverilog -g2012 -s async_fifo_tb -Pasync_fifo_tb.DEPTH_BITS=$depth_bits -o "$out/$name.vvp" \
       tests/cases/async_fifo_tb.sv rtl/sync_cell.sv rtl/queue_handshake.sv rtl/async_fifo.sv > "$out/$name.build.log" 2>&1; then
    head -20 "$out/$name.build.log"
    echo "FIFO FAIL $name: Icarus did not build the test"
    exit 1
  fi
  vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep -h -E 'FIFO (CHECK FAILED|PASS|FAIL)' "$out/$name.log"
  if ! grep -q '^FIFO PASS' "$out/$name.log" || grep -q 'FIFO FAIL' "$out/$name.log"; then
    grep -q -E '^FIFO (PASS|FAIL)' "$out/$name.log" || echo "FIFO FAIL $name: the test ended without a verdict"
    status=1
  fi
done
exit $status
