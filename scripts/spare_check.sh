#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# spare_check.sh
# Spare cell groups of a placed or routed database
# ----------------------------------------------------------------------------

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FAIL spare check: $*"
  echo "SPARE CHECK FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

odb=${1:-${ODB:-}}
[[ -n $odb ]] || fail "usage: $0 DATABASE, or ODB=DATABASE $0"
[[ -f $odb ]] || fail "no database $odb"
odb=$(realpath "$odb")

kinds=${SPARE_KINDS:-flow/release_2_0/spare_kinds.tcl}
[[ -f $kinds ]] || fail "no spare kinds file $kinds"
kinds=$(realpath "$kinds")

out=${OUT:-build/spare_check}
mkdir -p "$out"
log=$(realpath "$out")/spare_check_$(basename "$odb" .odb).log

run_limit=${SPARE_CHECK_TIMEOUT:-1200}
threads=${SPARE_CHECK_THREADS:-2}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

ODB=$odb SPARE_KINDS=$kinds timeout "$run_limit" \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/spare_check.tcl > "$log" 2>&1
status=$?

sed -n '/^database /,$p' "$log" | grep -v "^SPARE CHECK"
verdict=$(grep -E "^SPARE CHECK (PASS|FAIL)$" "$log" | tail -n 1)
echo "log       $log"

(( status != 124 )) || fail "timed out after $run_limit s"
[[ -n $verdict ]] || fail "openroad stopped with status $status and no verdict, see $log"
if [[ $verdict == "SPARE CHECK PASS" ]] && (( status != 0 )); then
  fail "openroad stopped with status $status after a pass, see $log"
fi
echo "$verdict"
[[ $verdict == "SPARE CHECK PASS" ]]
