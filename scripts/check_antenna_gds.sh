#!/bin/bash
# ============================================================================
# check_antenna_gds.sh
# Gate antenna ratios on the merged GDS
# ============================================================================
#
#   check_antenna_gds.sh GDS TOPCELL OUTDIR [THREADS]
#
# The kit's antenna deck lets a net pass once any diffusion joins it on any
# layer, and the router's check leaves out the wire inside each macro. This
# copy of the deck, made at run time in OUTDIR, counts a layer's metal only
# while no diffusion (a driver or a diode) is yet joined to the gate through
# that layer and those below it, and judges every gate against the ratio
# without a diode. A ratio up to 220 stands; anything else is a fault.
set -u
gds=$1
top=$2
out=$3
threads=${4:-4}
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# KLayout resolves relative names against the deck's folder: pass absolute ones
out=$(cd "$out" && pwd)
case $gds in /*) ;; *) gds=$PWD/$gds ;; esac

# Strict deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/antenna_strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
  if [ "$(grep -cF "$edit" "$out/antenna_strict.drc")" != 1 ]; then
    echo "check_antenna_gds.sh: the kit's antenna deck did not take the edit: $edit"
    exit 2
  fi
done

# Run
test -s "$gds" || { echo "check_antenna_gds.sh: no GDS $gds"; exit 2; }
rm -f "$out/antenna.lyrdb"
if ! klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell="$top" \
     -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/antenna_klayout.log" 2>&1; then
  tail -5 "$out/antenna_klayout.log"
  echo "check_antenna_gds.sh: KLayout failed (see $out/antenna_klayout.log)"
  exit 2
fi
if grep -q '^ERROR' "$out/antenna_klayout.log"; then
  grep '^ERROR' "$out/antenna_klayout.log" | head -3
  echo "check_antenna_gds.sh: KLayout reported an error (see $out/antenna_klayout.log)"
  exit 2
fi
if ! grep -q "Executing rule Ant.i" "$out/antenna_klayout.log" || ! test -s "$out/antenna.lyrdb"; then
  echo "check_antenna_gds.sh: the deck did not reach its last rule (see $out/antenna_klayout.log)"
  exit 2
fi

python3 "$(dirname "$0")/antenna_markers.py" "$out/antenna.lyrdb" --stand 220
