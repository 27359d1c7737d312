#!/usr/bin/env bash
# ============================================================================
# flow_stamp.sh
# Stage stamps of the flow, so that a run stopped between stages resumes from
# its last finished stage in a new checkout of the same content
# ============================================================================
#
#   flow_stamp.sh hash    PROJECT CORES VARIANT [STAGE]
#   flow_stamp.sh resume  PROJECT CORES VARIANT WORK
#   flow_stamp.sh mark    PROJECT CORES VARIANT WORK STAGE
#   flow_stamp.sh current PROJECT CORES VARIANT WORK STAGE
#
# The flow's own makefile judges its results by file dates, and a new
# checkout dates every source after every result, so without this a stopped
# run starts again from synthesis. The stamp is a hash of the content of every
# file that a stage reads from the project (RTL, constraints, flow settings
# and hooks, PHY views; the seal and fill scripts for the fill stage only;
# the ECO stage's script, which no stage of the flow reads, aside), the
# thread count and the variant, and the tools' identity (versions, and the
# name, size and date of each file of the flow scripts, the platform and the
# kit's libraries).
#
# mark    writes STAGE's stamp beside its results, after the stage has ended
#         without error and its results exist, if the inputs still hash to
#         what resume saw when the run began.
# resume  finds the longest chain of stages, from synthesis on, whose stamps
#         equal the hash now and whose results exist, gives every file of
#         those stages (results, logs, reports, objects; each no newer than
#         the chain's last stamp) a new date, its old date moved by the time
#         from that stamp to now, so that the flow's makefile finds them up
#         to date and newer than the checkout, and deletes the stamps after
#         the chain. Files of a later, unfinished stage keep their old dates
#         and are made again. The shift keeps equal dates equal: a file dated
#         anew with "now" could fall one clock tick before a prerequisite of
#         the same old date, and the flow's makefile then ran synthesis again
#         on a finished flow.
# current exits 0 if STAGE's stamp equals the hash now (for the fill stage,
#         which is not the flow makefile's).
# Exit status 2 on a usage error or a missing stage result.

set -euo pipefail

STAGES=(synth floorplan place cts grt droute antenna route finish fill)

usage() { sed -n '8,11p' "$0" >&2; exit 2; }
[ $# -ge 4 ] || usage
cmd=$1 project=$2 cores=$3 variant=$4

# Result files that show a stage has ended, relative to the variant's folders
stage_results() {
  case $1 in
    synth)     echo results/1_synth.odb results/1_synth.sdc ;;
    floorplan) echo results/2_floorplan.odb results/2_floorplan.sdc ;;
    place)     echo results/3_place.odb results/3_place.sdc ;;
    cts)       echo results/4_cts.odb results/4_cts.sdc ;;
    grt)       echo results/5_1_grt.odb ;;
    droute)    echo results/5_2_route_first.odb ;;
    antenna)   echo results/5_2_route_antenna.odb ;;
    route)     echo results/5_route.odb results/5_route.sdc ;;
    finish)    echo logs/6_report.log results/6_final.odb results/6_final.v results/6_final.sdc results/6_final.gds ;;
    fill)      echo results/7_filled.gds ;;
    *) echo "flow_stamp.sh: unknown stage $1" >&2; exit 2 ;;
  esac
}

# inputs_hash [STAGE]: the antenna rounds' script counts from the antenna
# stage on, and the seal and fill scripts for the fill stage only, so that a
# change of either leaves the stamps of the stages before.
inputs_hash() {
  local extra=""
  case "${1:-}" in
    antenna|route|finish) extra="flow/antenna_rounds.tcl" ;;
    fill) extra="flow/antenna_rounds.tcl scripts/finish_gds.sh scripts/fill_metal.py scripts/fill_activ.py" ;;
  esac
  (
    cd "$project"
    echo "cores $cores variant $variant"
    { git ls-files rtl constraints flow views |
        grep -v -e '^flow/flow\.mk$' -e '^flow/eco\.tcl$' -e '^flow/antenna_rounds\.tcl$'
      for f in $extra; do echo "$f"; done; } | sort |
      while read -r f; do sha256sum "$f"; done
    openroad -version 2>&1 | head -1
    yosys -V 2>&1 | head -1
    klayout -v 2>&1 | head -1
    for d in "$FLOW_HOME/Makefile" "$FLOW_HOME/scripts" "$FLOW_HOME/util" \
             "$FLOW_HOME/platforms/ihp-sg13g2" "$PDK_ROOT/ihp-sg13g2/libs.ref" \
             "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech"; do
      find "$d" -type f -printf '%p %s %T@\n' | sort
    done
  ) | sha256sum | cut -d' ' -f1
}

: "${FLOW_HOME:=/opt/orfs/flow}"
: "${PDK_ROOT:=/opt/pdk}"

if [ "$cmd" = hash ]; then
  inputs_hash "${5:-}"
  exit 0
fi

[ $# -ge 5 ] || usage
work=$5
sub=ihp-sg13g2/hfbs_chip/$variant
results=$work/results/$sub
stamps=$results/stamps
mkdir -p "$stamps"

have_results() {
  local f
  for f in $(stage_results "$1"); do
    [ -s "$work/${f%%/*}/$sub/${f#*/}" ] || return 1
  done
}

case $cmd in
  mark)
    [ $# -ge 6 ] || usage
    stage=$6
    have_results "$stage" || { echo "flow_stamp.sh: $stage has no results in $results" >&2; exit 2; }
    if [ "$(cat "$stamps/inputs" 2>/dev/null)" != "$(inputs_hash)" ]; then
      echo "flow_stamp.sh: inputs changed during the run, $stage not stamped" >&2
      rm -f "$stamps/$stage"
      exit 0
    fi
    now=$(inputs_hash "$stage")
    echo "$now" > "$stamps/$stage"
    echo "flow_stamp.sh: stamped $stage ($now)"
    ;;
  current)
    [ $# -ge 6 ] || usage
    stage=$6
    have_results "$stage" || exit 1
    [ "$(cat "$stamps/$stage" 2>/dev/null)" = "$(inputs_hash "$stage")" ]
    ;;
  resume)
    now=$(inputs_hash)
    echo "$now" > "$stamps/inputs"
    last=""
    for stage in "${STAGES[@]}"; do
      want=$(inputs_hash "$stage")
      if [ "$(cat "$stamps/$stage" 2>/dev/null)" = "$want" ] && have_results "$stage"; then
        last=$stage
      else
        break
      fi
    done
    # Stamps after the chain are stale
    drop=0
    for stage in "${STAGES[@]}"; do
      [ $drop = 1 ] && rm -f "$stamps/$stage"
      [ "$stage" = "$last" ] && drop=1
    done
    [ -n "$last" ] || { rm -f "$stamps"/{synth,floorplan,place,cts,grt,droute,antenna,route,finish,fill}; echo "flow_stamp.sh: no finished stage of these inputs, the flow starts from synthesis"; exit 0; }
    limit=$(find "$stamps/$last" -printf '%T@\n')
    now=$(date +%s.%N)
    count=0
    while read -r new f; do
      touch -c -d "@$new" "$f"
      count=$((count + 1))
    done < <(for d in results logs reports objects; do
               [ -d "$work/$d/$sub" ] && find "$work/$d/$sub" -type f ! -path "$stamps/*" -printf '%T@ %p\n'
             done | awk -v limit="$limit" -v now="$now" '$1 <= limit { printf "%.6f %s\n", $1 + (now - limit), $2 }')
    touch "$stamps"/*
    echo "flow_stamp.sh: stages up to $last are finished for these inputs; $count files dated anew, the flow resumes after $last"
    ;;
  *) usage ;;
esac
