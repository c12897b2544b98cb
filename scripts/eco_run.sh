#!/bin/bash
# ECO stage with restarts on pins that the router finds no access point for
# Usage: eco_run.sh OUT (the level's environment as for flow/eco.tcl)
set -u
out=$1
# Cells whose pins an earlier run of the same layout found without access
# start the list (flow/eco_access_LEVEL.txt, '#' lines are comments)
seed="flow/eco_access_${LEVEL}.txt"
rm -f "$out/eco_access.txt"
if [ -f "$seed" ]; then
    grep -v '^#' "$seed" | sed '/^$/d' > "$out/eco_access.txt"
    [ -s "$out/eco_access.txt" ] || rm -f "$out/eco_access.txt"
fi
for attempt in 1 2 3; do
    if openroad -no_init -exit flow/eco.tcl > "$out/eco.log" 2>&1; then
        exit 0
    fi
    cp "$out/eco.log" "$out/eco_attempt$attempt.log"
    pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/ ]* does not have access point.*/\1/p' "$out/eco.log")
    if [ -z "$pins" ]; then
        tail -30 "$out/eco.log"
        exit 1
    fi
    { [ -f "$out/eco_access.txt" ] && cat "$out/eco_access.txt"; echo "$pins"; } | sort -u > "$out/eco_access.new"
    mv "$out/eco_access.new" "$out/eco_access.txt"
    echo "eco: attempt $attempt stopped on a pin without access; cells listed again: $(tr '\n' ' ' < "$out/eco_access.txt")"
done
tail -30 "$out/eco.log"
exit 1
