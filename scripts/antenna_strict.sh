#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# antenna_strict.sh
# Kit antenna rules with diodes counted from their layer
# ----------------------------------------------------------------------------

set -euo pipefail

# Usage: antenna_strict.sh GDS TOPCELL OUTDIR
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${ANTENNA_THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

rm -rf "$out"
mkdir -p "$out"
[[ -f $gds ]] || { echo "FAIL antenna-strict: no layout $gds"; exit 1; }

# The kit's deck takes a net with any diode or driver as protected on every
# layer, though one that only a higher metal joins protects nothing below
# it. This copy, made at run time, counts no protection flag and drops a
# layer's metal only where a diode or driver joins the net at that layer.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"

# A kit deck that no longer matches would run unchanged and pass
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  if ! grep -qF "$edit" "$out/strict.drc"; then
    echo "FAIL antenna-strict: the kit's antenna deck no longer takes the edit: $edit"
    exit 1
  fi
done

start=$(date +%s)
if ! timeout 3h klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
       -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1; then
  echo "FAIL antenna-strict: KLayout stopped or timed out (see $out/klayout.log)"
  exit 1
fi
echo "antenna-strict: deck ran in $(( $(date +%s) - start )) s on $gds"

python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" | tee "$out/summary.txt"
