#!/bin/bash
# Keeps or brings back one ECO round's layout, so that the top's chain of
# rounds can go on from the last one that finished.
# Usage: eco_snapshot.sh OUT save|restore ROUND
# save copies OUT/final.{odb,def,v,sdc,spef} into OUT/eco_ROUND/; restore
# copies them back. A file missing from a save, or from the kept set on a
# restore, stops the step.
set -eu
out=$1
action=$2
round=$3
dir="$out/eco_$round"
kinds="odb def v sdc spef"
case "$action" in
save)
    rm -rf "$dir.tmp"
    mkdir -p "$dir.tmp"
    for kind in $kinds; do
        cp "$out/final.$kind" "$dir.tmp/final.$kind"
    done
    rm -rf "$dir"
    mv "$dir.tmp" "$dir"
    ;;
restore)
    for kind in $kinds; do
        [ -f "$dir/final.$kind" ] || { echo "eco_snapshot: $dir/final.$kind missing" >&2; exit 1; }
    done
    for kind in $kinds; do
        cp "$dir/final.$kind" "$out/final.$kind"
    done
    ;;
*)
    echo "eco_snapshot: unknown action $action" >&2
    exit 1
    ;;
esac
