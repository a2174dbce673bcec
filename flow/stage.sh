#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stage.sh
# Runs one flow stage when its inputs have changed
# ----------------------------------------------------------------------------

set -euo pipefail

# Usage: stage.sh STAGE PREVIOUS "ORFS TARGETS" INPUT...
stage=$1
previous=$2
targets=$3
shift 3

build=${FLOW_BUILD:?is not set}
stamps=$build/stamps
# Release 2.0's stages form a chain of their own, so a change in one release
# never drops the other's stamps
if [[ $stage == *_2_0 ]]; then
  order=(floorplan_2_0 place_2_0 cts_2_0 grt_2_0 route_2_0 eco_2_0 slew_2_0 finish_2_0)
else
  order=(synth floorplan place cts grt route eco finish metal_eco metal_finish)
fi
mkdir -p "$stamps"

# A stage's stamp is a hash of its own inputs' names and content and of the
# stamp of the stage before it, so a change anywhere upstream redoes it.
# File dates are not read.
stamp=$(
  {
    if [[ $previous != none ]]; then
      cat "$stamps/$previous.sha" 2>/dev/null || echo "no stamp for $previous"
    fi
    for input in "$@"; do
      [[ -f $input ]] || { echo "stage $stage: no input $input" >&2; exit 1; }
      echo "$input"
      cat "$input"
    done
  } | sha256sum | cut -d' ' -f1
)

if [[ -f $stamps/$stage.sha && $(cat "$stamps/$stage.sha") == "$stamp" ]]; then
  echo "stage $stage: inputs unchanged, kept"
  exit 0
fi

# This stage and every later one are out of date
later=0
for name in "${order[@]}"; do
  [[ $name == "$stage" ]] && later=1
  (( later )) && rm -f "$stamps/$name.sha"
done

# A stage may name the file it must leave, for ORFS targets whose exit status
# a pipe hides. The file is removed first, so a failed run cannot leave an old one.
echo "stage $stage: running $targets"
log=$build/$stage.log
[[ -n ${STAGE_OUTPUT:-} ]] && rm -f "$STAGE_OUTPUT"
if ! ${ORFS:?is not set} $targets > "$log" 2>&1 || [[ -n ${STAGE_OUTPUT:-} && ! -s $STAGE_OUTPUT ]]; then
  tail -n 40 "$log"
  echo "stage $stage: failed, see $log"
  exit 1
fi
echo "$stamp" > "$stamps/$stage.sha"
echo "stage $stage: done"
