#!/usr/bin/env bash
# Sustained throughput against compression ratio: scripts/ratio_sweep.sh [-n] [FOLDER [SKEW...]]
set -u
cd "$(dirname "$0")/.."

# With -n, the suites and gen.log already in the folder are run as they are
reuse=0
if [ "${1:-}" = "-n" ]; then
    reuse=1
    shift
fi
out=${1:-build/ratio}
[ $# -gt 0 ] && shift
generate=("$@")
[ ${#generate[@]} -gt 0 ] || generate=(0.85 0.87 0.90 1.05 1.24 1.38 1.50)

# Suites
if [ $reuse -eq 0 ]; then
    mkdir -p "$out"
    if ! python3 tests/cases/gen_ratio.py "$out" "${generate[@]}" > "$out/gen.log" 2>&1; then
        cat "$out/gen.log"
        echo "ratio_sweep: FAIL, the suites could not be generated"
        exit 1
    fi
fi
if [ ! -r "$out/gen.log" ]; then
    echo "ratio_sweep: FAIL, no suites in $out (missing $out/gen.log)"
    exit 1
fi
mapfile -t suites < <(grep -E '^skew_[^ ]*: ratio ' "$out/gen.log")
if [ ${#suites[@]} -eq 0 ]; then
    echo "ratio_sweep: FAIL, $out/gen.log names no suite"
    exit 1
fi

# Bench, built with Verilator as sign-off builds it. Icarus Verilog 13 takes
# neither the stitcher's variable indices into packed arrays nor the bench's
# member selects on function results, so it cannot run this bench.
bench=$out/bench
sources=($(python3 scripts/design_files.py design.json) tb/models/*.v tb/cells/*.v tb/infl_tb.sv)
flags=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
       -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench --top-module infl_tb -o bench
       --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000)
python3 scripts/content_hash.py "$bench/sources.hash" "${sources[@]}" "=${flags[*]}" || exit 1
if [ ! -x "$bench/obj/bench" ] || [ "$bench/sources.hash" -nt "$bench/obj/bench" ]; then
    rm -rf "$bench/obj"
    if ! verilator "${flags[@]}" --Mdir "$bench/obj" "${sources[@]}" > "$bench/verilate.log" 2>&1 \
            || ! make -s -C "$bench/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
                > "$bench/compile.log" 2>&1; then
        grep -m 5 -E '%Error|error' "$bench/verilate.log" "$bench/compile.log"
        echo "ratio_sweep: FAIL, the bench does not build; see $bench"
        exit 1
    fi
fi

# Runs, one at a time
status=0
printf '%-14s %6s %7s  %-12s %12s  %s\n' suite skew ratio restarts bytes/cycle verdict
for line in "${suites[@]}"; do
    name=${line%%:*}
    skew=${name#skew_}
    skew=${skew%%_*}
    ratio=$(sed -nE 's/.*: ratio ([0-9.]+),.*/\1/p' <<< "$line")
    restarts=$(sed -nE 's/.*, restarts (.*)$/\1/p' <<< "$line")
    log=$out/run_$name.log

    timeout 600 "$bench/obj/bench" +verilator+seed+1 +period_ns=1.25 +test=sustained "+cases=$out/$name" > "$log" 2>&1
    code=$?
    rate=$(sed -nE 's/^FIGURE sustained_bytes_per_cycle ([0-9.]+)$/\1/p' "$log" | tail -1)
    verdict=$(grep -v -E '^(- |FIGURE )' "$log" | tail -1)

    if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        verdict=pass
    else
        verdict="FAIL, $(grep -m 1 -E '^ERROR' "$log" || echo "exit $code, last line: $verdict")"
        status=1
    fi
    if [ -z "$rate" ] || [ -z "$ratio" ] || [ -z "$restarts" ]; then
        verdict="FAIL, a figure is missing; see $log"
        status=1
    fi
    printf '%-14s %6s %7s  %-12s %12s  %s\n' "$name" "$skew" "${ratio:--}" "${restarts:--}" "${rate:--}" "$verdict"
done

if [ $status -ne 0 ]; then
    echo "ratio_sweep: FAIL, see the runs' logs in $out"
fi
exit $status
