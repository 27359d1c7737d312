#!/bin/bash
# ============================================================================
# check_pending.sh
# Own check result against the pending list
# ============================================================================
# Each FAIL line of an own check carries its key in the words after "FAIL:",
# up to the first colon or digit; a FAIL passes only while signoff/pending
# lists <prefix>_<key>. The prefix is floorplan for check_floorplan.tcl,
# final for check_final.tcl, sram for report_sram_clocks.tcl and current
# for check_current_density.py.
set -u
log=$1
prefix=${2:-floorplan}

if ! grep -q "^check_$prefix:" "$log"; then
  cat "$log" | tail -20
  echo "check_pending: check_$prefix did not finish"
  exit 1
fi
grep -E "^(pass|FAIL|check_$prefix)" "$log"

status=0
while read -r line; do
  key=${prefix}_$(echo "$line" | sed -E 's/^FAIL: ([A-Za-z]+( [a-z]+)?).*/\1/' | tr 'A-Z ' 'a-z_')
  if grep -q "^$key " signoff/pending 2>/dev/null; then
    echo "pending: $key"
  else
    echo "check_pending: $key missed and not listed in signoff/pending"
    status=1
  fi
done < <(grep '^FAIL:' "$log")
exit $status
