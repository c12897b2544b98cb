#!/bin/bash
# Equivalence of the two mutants that survive sign-off's draw at the top
# Usage: tests/formal/prove.sh [OUT], default build/formal; one thread, about 3 minutes
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(mkdir -p "${1:-$root/build/formal}" && cd "${1:-$root/build/formal}" && pwd)
python3 "$here/make_sync.py" "$out"
cd "$out"

check() {
    local name=$1 windows=$2 engine=$3 expect=$4
    yosys -q -l "$name.log" -p "read_slang --top $name --single-unit --ignore-assertions $root/rtl/infl_pkg.sv $windows $here/$name.sv
        prep -top $name; flatten; async2sync; opt_clean; setundef -undriven -zero; setundef -init -zero
        techmap; opt -fast; dffunmap; aigmap; setundef -zero; opt_clean; write_aiger -zinit $name.aig" > /dev/null 2>&1
    local result
    result=$(yosys-abc -c "read_aiger $name.aig; strash; &get; &scorr; &put; $engine" 2>&1 | grep -E "Property proved|asserted|UNDECIDED|Undecided" || true)
    echo "$name: ${result:-no verdict}"
    case "$expect:$result" in
        proved:*"Property proved"*|fails:*asserted*) ;;
        *) echo "$name: expected $expect"; status=1 ;;
    esac
}

status=0
# Mutant 25: entry 52's record stuck at 1, replies under valid
check miter "sync_original.sv sync_mutant.sv" "pdr -T 600" proved
check miter_every_cycle "sync_original.sv sync_mutant.sv" "pdr -T 600" fails

# Mutant 97: clear_open from start alone, no query between an exact start and the next clear
check miter_shallow "sync_shallow.sv" "pdr -T 600" proved
check miter_unguarded "sync_original.sv" "bmc3 -F 20" fails
exit $status
