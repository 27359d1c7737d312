#!/bin/bash
# ============================================================================
# handoff.sh
# Hand-off views of the final chip, each read back once
# ============================================================================
set -uo pipefail
export LC_ALL=C

from=$HANDOFF_FROM
gds=$HANDOFF_GDS
spef_dir=$HANDOFF_SPEF
dir=$HANDOFF_DIR
after=${HANDOFF_AFTER:-$from/6_final.odb}
until=${HANDOFF_UNTIL:-}
wait_s=${HANDOFF_WAIT:-0}
threads=${HANDOFF_THREADS:-2}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift bist"
start=$(date +%s)

rm -rf "$dir"
mkdir -p "$dir/readback" "$dir/logs"
dir=$(cd "$dir" && pwd)
report=$dir/readback.log
: > "$report"

finish() {
  echo "handoff: $(( $(date +%s) - start )) s"
  exit "$1"
}

orfs() {
  local script=$1 log=$2
  shift 2
  env "$@" HANDOFF_DIR="$dir" HANDOFF_ODB="$from/6_final.odb" \
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_CONFIG" WORK_HOME="$FLOW_WORK" \
    FLOW_VARIANT=handoff NUM_CORES="$threads" RUN_SCRIPT="$PWD/scripts/$script" \
    RUN_LOG_NAME_STEM="handoff_$(basename "$log" .log)" run > "$dir/logs/$log" 2>&1
}

# ============================================================================
# Sources
# ============================================================================

for file in "$from/6_final.odb" "$from/6_final.v" "$gds"; do
  test -f "$file" || { echo "handoff: $file is missing"; finish 1; }
done

# The sign-off run writes its SPEF early in the run. Beside it, wait until
# every corner's file is newer than HANDOFF_AFTER and has stopped growing,
# and give up once HANDOFF_UNTIL shows that the sign-off run has ended.
waited=0
while :; do
  sizes=""
  for corner in $corners; do
    file=$spef_dir/$corner.spef
    [[ -f $file && $file -nt $after ]] && sizes+="$(stat -c %s "$file") "
  done
  if [[ $(wc -w <<< "$sizes") -eq 3 ]]; then
    (( waited == 0 )) && break
    sleep 60
    waited=$(( waited + 60 ))
    again=""
    for corner in $corners; do again+="$(stat -c %s "$spef_dir/$corner.spef") "; done
    [[ $again == "$sizes" ]] && break
  fi
  if (( waited >= wait_s )) || [[ -n $until && -e $until && $(wc -w <<< "$sizes") -lt 3 ]]; then
    echo "handoff: no SPEF of every corner newer than $after in $spef_dir"
    finish 1
  fi
  sleep 60
  waited=$(( waited + 60 ))
done
echo "handoff: SPEF of every corner taken after $waited s"

# ============================================================================
# Views
# ============================================================================

# ---------------------------------------------------------------- GDS
cp "$gds" "$dir/hfbs_chip.gds"

# ---------------------------------------------------------------- SPEF
# The views copy the sign-off run's extraction, which its timing read at
# each corner, rather than extract again: another run of OpenRCX with other
# rules or corner factors would give parasitics that no check has judged.
for corner in $corners; do
  cp "$spef_dir/$corner.spef" "$dir/hfbs_chip_$corner.spef"
done

# ---------------------------------------------------------------- LEF and netlists
orfs handoff_layout.tcl layout.log || { tail -5 "$dir/logs/layout.log"; finish 1; }

# ---------------------------------------------------------------- SDC, one mode a session
for mode in $modes; do
  orfs handoff_sdc.tcl "sdc_$mode.log" HANDOFF_MODE="$mode" || { tail -5 "$dir/logs/sdc_$mode.log"; finish 1; }
done

# ---------------------------------------------------------------- Liberty, one corner a session
for corner in $corners; do
  orfs handoff_liberty.tcl "liberty_$corner.log" HANDOFF_CORNER="$corner" ||
    { tail -5 "$dir/logs/liberty_$corner.log"; finish 1; }
done

# ============================================================================
# Read-back
# ============================================================================

# ---------------------------------------------------------------- copies
if cmp -s "$gds" "$dir/hfbs_chip.gds"; then
  echo "pass: gds copy: equal to $gds" >> "$report"
else
  echo "FAIL: gds copy: differs from $gds" >> "$report"
fi
for corner in $corners; do
  if cmp -s "$spef_dir/$corner.spef" "$dir/hfbs_chip_$corner.spef"; then
    echo "pass: spef copy: $corner equal to the sign-off run's" >> "$report"
  else
    echo "FAIL: spef copy: $corner differs from $spef_dir/$corner.spef" >> "$report"
  fi
done

# ---------------------------------------------------------------- netlist against the flow's
# The plain netlist must be the flow's 6_final.v with the antenna diodes and
# the bond pads, one instance a line.
diodes=$(grep -c '^ sg13g2_antennanp ' "$dir/hfbs_chip.v")
bond_pads=$(grep -c '^ bondpad_70x70 ' "$dir/hfbs_chip.v")
if grep -v -e '^ sg13g2_antennanp ' -e '^ bondpad_70x70 ' "$dir/hfbs_chip.v" | cmp -s - "$from/6_final.v"; then
  echo "pass: netlist source: the flow's 6_final.v, $diodes antenna diodes and $bond_pads bond pads" >> "$report"
else
  echo "FAIL: netlist source: other than the flow's 6_final.v, $diodes antenna diodes and $bond_pads bond pads" >> "$report"
fi

# ---------------------------------------------------------------- sessions
sessions=()
orfs handoff_read_lef.tcl read_lef.log
sessions+=(read_lef.log)

klayout -b -r scripts/handoff_read_gds.py -rd gds="$dir/hfbs_chip.gds" -rd lef="$dir/hfbs_chip.lef" \
  > "$dir/logs/read_gds.log" 2>&1
sessions+=(read_gds.log)

for corner in $corners; do
  orfs handoff_read.tcl "read_spef_$corner.log" READ_CORNER="$corner" READ_TAG="spef_$corner" \
    READ_NETLIST="$dir/hfbs_chip.v" READ_SPEF="$dir/hfbs_chip_$corner.spef"
  sessions+=("read_spef_$corner.log")
done

for mode in $modes; do
  orfs handoff_read.tcl "read_sdc_$mode.log" READ_CORNER=slow_1p08V_125C READ_TAG="sdc_$mode" \
    READ_NETLIST="$dir/hfbs_chip.v" READ_SDC="$dir/hfbs_chip_$mode.sdc"
  sessions+=("read_sdc_$mode.log")
done

orfs handoff_read.tcl read_pg.log READ_TAG=pg \
  READ_NETLIST="$dir/hfbs_chip_pg.v" READ_SUPPLIES=1
sessions+=(read_pg.log)

for corner in $corners; do
  READ_CORNER=$corner HANDOFF_DIR=$dir sta -no_splash -exit scripts/handoff_read_lib.tcl \
    > "$dir/logs/read_liberty_$corner.log" 2>&1
  sessions+=("read_liberty_$corner.log")
done

# ---------------------------------------------------------------- tool messages
# Each read is bracketed by "begin" and "end" lines. An error, or a warning
# of a name that matches nothing, inside a bracket fails it; other warnings
# are noted.
for log in "${sessions[@]}"; do
  grep -E '^(pass|FAIL|note|annotation)' "$dir/logs/$log" >> "$report"
  if ! grep -q '^check_handoff:' "$dir/logs/$log"; then
    echo "FAIL: session ended: $log ended without its result line" >> "$report"
  fi
  awk -v log_name="$log" '
    /^begin / { inside = $2; next }
    /^end /   { inside = ""; next }
    inside != "" && /ERROR|[Ee]rror|not found|unknown|cannot/ { bad[inside]++; if (!(inside in first)) first[inside] = $0; next }
    inside != "" && /WARNING/ { other[inside]++ }
    END {
      for (read in bad)   printf "FAIL: read messages: %s, %d in %s (%s)\n", log_name, bad[read], read, first[read]
      for (read in other) printf "note: %s: %d other warnings in %s\n", log_name, other[read], read
    }' "$dir/logs/$log" >> "$report"
done

# ---------------------------------------------------------------- ports across the views
sort "$dir/readback/ports_lef.txt" > "$dir/readback/ports_lef.sorted"
sort "$dir/readback/ports_spef_slow_1p08V_125C.txt" > "$dir/readback/ports_netlist.sorted"
sort "$dir/readback/ports_pg.txt" > "$dir/readback/ports_pg.sorted"
supplies="IOVDD IOVSS VDD VSS"
grep -vxF -f <(tr ' ' '\n' <<< "$supplies") "$dir/readback/ports_lef.sorted" > "$dir/readback/ports_lef_signal.sorted"
if cmp -s "$dir/readback/ports_lef_signal.sorted" "$dir/readback/ports_netlist.sorted" &&
   cmp -s "$dir/readback/ports_lef.sorted" "$dir/readback/ports_pg.sorted"; then
  echo "pass: ports: $(wc -l < "$dir/readback/ports_netlist.sorted") signal ports and $supplies alike in LEF and both netlists" >> "$report"
else
  echo "FAIL: ports: LEF and netlists disagree (readback/ports_*.sorted)" >> "$report"
fi
for corner in $corners; do
  if sort "$dir/readback/ports_lib_$corner.txt" 2>/dev/null | cmp -s - "$dir/readback/ports_lef.sorted"; then
    echo "pass: ports: Liberty $corner has the LEF's pins" >> "$report"
  else
    echo "FAIL: ports: Liberty $corner and LEF disagree" >> "$report"
  fi
done

# ---------------------------------------------------------------- corners kept apart
# Clock to output at 10 pF must fall from slow through typical to fast on
# every output, as it would not if one corner's figures had leaked into
# another's model.
read_dir=$dir/readback
if join "$read_dir/arrivals_slow_1p08V_125C.txt" "$read_dir/arrivals_typ_1p20V_25C.txt" 2>/dev/null |
   join - "$read_dir/arrivals_fast_1p32V_m40C.txt" 2>/dev/null > "$read_dir/arrivals.txt" &&
   [[ -s $read_dir/arrivals.txt ]]; then
  awk '$2 > $3 && $3 > $4 { ordered++ }
       NR == 1 || $2 > worst { worst = $2 }
       NR == 1 || $4 < best  { best = $4 }
       END { printf "%s: corners: %d of %d outputs slower at slow than typical than fast (%.3f ns worst at slow, %.3f ns best at fast)\n",
             ordered == NR ? "pass" : "FAIL", ordered, NR, worst, best }' \
    "$read_dir/arrivals.txt" >> "$report"
else
  echo "FAIL: corners: no clock-to-output figures to compare" >> "$report"
fi

# ============================================================================
# Result
# ============================================================================

echo "check_handoff: $(grep -c '^pass' "$report") passed, $(grep -c '^FAIL' "$report") missed" >> "$report"
if scripts/check_pending.sh "$report" handoff; then
  echo "HANDOFF PASS: views in $dir"
  finish 0
else
  echo "HANDOFF FAIL: see $report"
  finish 1
fi
