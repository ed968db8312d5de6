#!/usr/bin/env bash
# Manifest of the hand-off folder
# usage: handoff_manifest.sh OUT COMMIT TOP_FINAL SLICE_FINAL FILE:CORNER_OR_MODE:STAGE...
set -euo pipefail

out=$1
commit=$2
top_final=$3
slice_final=$4
shift 4
folder=$(dirname "$out")
trap 'rm -f "$out.tmp"' EXIT

{
  echo "# Saury-MW hand-off, written by scripts/handoff_manifest.sh (make handoff)"
  echo "commit      $commit"
  echo "saury_top   $top_final.odb"
  echo "saury_slice $slice_final.odb"
  echo "# The kit has one set of extraction rules, so each level's SPEF serves SS, TT and FF."
  echo "# Timing models are of the functional mode. Times are in ps and capacitances in fF."
  echo
  printf '%-24s %-12s %-12s %12s  %s\n' file corner/mode stage bytes sha256
  for row in "$@"; do
    IFS=: read -r file corner stage <<< "$row"
    if [ ! -s "$folder/$file" ]; then
      echo "handoff: $folder/$file is missing or empty" >&2
      exit 1
    fi
    printf '%-24s %-12s %-12s %12d  %s\n' "$file" "$corner" "$stage" \
      "$(stat -c %s "$folder/$file")" "$(sha256sum < "$folder/$file" | cut -d' ' -f1)"
  done
} > "$out.tmp"
mv "$out.tmp" "$out"
