#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# clock_estimate.sh
# Clock tree stage estimate against the routed tree
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "CLOCK ESTIMATE FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in openroad timeout sed; do
  command -v $tool > /dev/null || fail "$tool not found"
done

[[ $# -eq 4 ]] || fail "usage: $0 SETTINGS TREE_ODB ROUTED_ODB ROUTED_SPEF"
settings=$1
tree_odb=$2
routed_odb=$3
spef=$4
for file in "$settings" "$tree_odb" "$routed_odb" "$spef"; do
  [[ -f $file ]] || fail "no file $file"
done
settings=$(realpath "$settings")

sdc=${SDC:-constraints/func.sdc}
[[ -f $sdc ]] || fail "no constraints $sdc"

out=${OUT:-build/clock_estimate}
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out"/*.tsv "$out"/*.log

run_limit=${CLOCK_ESTIMATE_TIMEOUT:-1800}
threads=${CLOCK_ESTIMATE_THREADS:-4}

# ----------------------------------------------------------------------------
# Routed tree
# ----------------------------------------------------------------------------

# The flow's SPEF is nominal. Sign-off times the slow corner at 1.12 times
# its capacitance and the fast corner at 0.88, with resistance unchanged,
# which a rescaled C_UNIT gives without extracting again.
unit=$(grep -m 1 '^\*C_UNIT' "$spef")
[[ $unit =~ ^\*C_UNIT\ +1\ +PF ]] || fail "unexpected capacitance unit in $spef: '$unit'"
for corner in slow fast; do
  factor=$([[ $corner == slow ]] && echo 1.12 || echo 0.88)
  sed "0,/^\*C_UNIT/ s/^\*C_UNIT .*/*C_UNIT $factor PF/" "$spef" > "$out/routed_$corner.spef" \
    || fail "could not write $out/routed_$corner.spef"
done

CLOCK_DB=$routed_odb CLOCK_SDC=$sdc CLOCK_OUT=$out/routed.tsv \
  CLOCK_SPEF_SLOW=$out/routed_slow.spef CLOCK_SPEF_FAST=$out/routed_fast.spef \
  timeout "$run_limit" openroad -no_init -no_splash -threads "$threads" -exit scripts/clock_estimate.tcl \
  > "$out/routed.log" 2>&1
status=$?
rm -f "$out"/routed_*.spef
(( status == 124 )) && fail "routed side timed out after $run_limit s"
grep -h "^CLOCK ESTIMATE FAIL" "$out/routed.log" && exit 1
(( status == 0 )) || fail "openroad stopped with status $status on the routed side, see $out/routed.log"
grep -h "^routed:" "$out/routed.log" || fail "no arrivals from the routed side, see $out/routed.log"

# ----------------------------------------------------------------------------
# Estimate and verdict
# ----------------------------------------------------------------------------

CLOCK_DB=$tree_odb CLOCK_SDC=$sdc CLOCK_OUT=$out/estimate.tsv CLOCK_PARASITICS=$settings \
  CLOCK_REFERENCE=$out/routed.tsv \
  timeout "$run_limit" openroad -no_init -no_splash -threads "$threads" -exit scripts/clock_estimate.tcl \
  > "$out/estimate.log" 2>&1
status=$?
(( status == 124 )) && fail "estimate side timed out after $run_limit s"
line=$(grep -E "^CLOCK ESTIMATE (PASS|FAIL)" "$out/estimate.log" | tail -n 1)
[[ -n $line ]] || fail "openroad stopped with status $status and no verdict, see $out/estimate.log"
if grep -q "^estimate:" "$out/estimate.log"; then
  sed -n '/^estimate:/,$p' "$out/estimate.log"
else
  echo "$line"
fi
[[ $line == "CLOCK ESTIMATE PASS"* && $status == 0 ]]
