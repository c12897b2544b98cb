#!/bin/bash
# ECO round with restarts on pins that the router finds no access point for
# Usage: eco_run.sh OUT [SCRIPT] (the level's environment as for flow/eco.tcl;
# SCRIPT is flow/eco.tcl unless named, and its log is OUT/NAME.log)
set -u
out=$1
script=${2:-flow/eco.tcl}
log="$out/$(basename "$script" .tcl).log"
# Cells whose pins an earlier run of the same layout found without access
# start the list (flow/eco_access_LEVEL.txt, '#' lines are comments)
seed="flow/eco_access_${LEVEL}.txt"
rm -f "$out/eco_access.txt"
if [ -f "$seed" ]; then
    grep -v '^#' "$seed" | sed '/^$/d' > "$out/eco_access.txt"
    [ -s "$out/eco_access.txt" ] || rm -f "$out/eco_access.txt"
fi
for attempt in 1 2 3; do
    if openroad -no_init -exit "$script" > "$log" 2>&1; then
        exit 0
    fi
    cp "$log" "${log%.log}_attempt$attempt.log"
    pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/ ]* does not have access point.*/\1/p' "$log")
    if [ -z "$pins" ]; then
        tail -30 "$log"
        exit 1
    fi
    { [ -f "$out/eco_access.txt" ] && cat "$out/eco_access.txt"; echo "$pins"; } | sort -u > "$out/eco_access.new"
    mv "$out/eco_access.new" "$out/eco_access.txt"
    echo "eco: attempt $attempt stopped on a pin without access; cells listed again: $(tr '\n' ' ' < "$out/eco_access.txt")"
done
tail -30 "$log"
exit 1
