#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff_manifest.sh
# Sizes and source commit of the hand-off views
# ----------------------------------------------------------------------------

set -euo pipefail

# Usage: handoff_manifest.sh FOLDER VIEW...
folder=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)

commit=$(git -C "$root" rev-parse HEAD)
if [[ -z $(git -C "$root" status --porcelain) ]]; then
  tree="clean"
else
  tree="with uncommitted changes"
fi

manifest=$folder/MANIFEST.txt
rm -f "$manifest"
trap 'rm -f "$manifest.partial"' EXIT
{
  echo "Topi-OVL hand-off views, release ${RELEASE:?is not set}"
  echo "Built from commit $commit, tree $tree"
  echo "Written $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo
  printf '%-22s %12s  %s\n' view bytes sha256
  for view in "$@"; do
    if [[ ! -s $folder/$view ]]; then
      echo "handoff_manifest: no view $folder/$view" >&2
      exit 1
    fi
    printf '%-22s %12d  %s\n' "$view" "$(stat -c %s "$folder/$view")" \
      "$(sha256sum "$folder/$view" | cut -d' ' -f1)"
  done
} > "$manifest.partial"
mv "$manifest.partial" "$manifest"
cat "$manifest"
