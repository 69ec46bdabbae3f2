#!/bin/bash
set -uo pipefail

out=${BUILD:-build}/check
rm -rf "$out"
mkdir -p "$out"

# THREADS
# Two lanes run side by side on the 15 cores of a CI machine. The top's function checks are one
# lane of their own, since their mutants take longest. The other lane runs its steps one at a time
# on 6 threads, the flow's THREADS in the Makefile, and gives sign-off the same 6. One core is left
# for the shells, make and sign-off's own process. CHECK_TOP_CORES gives the top's lane fewer cores
# on a machine shared with other runs.
TOP_CORES=${CHECK_TOP_CORES:-8}
LANE_CORES=6

# STEPS
# Every step below runs once and counts once, in this order in the summary.
steps=(tile-function top-function top-function-900 model-check control-bench top-bench-bad-input
    band-bench-bad-input guard-bad-input tile-bench tile-bench-bad-input tile-bench-xcheck
    tile-bench-xcheck-bad-input reset-xcheck reset-reach reset-reach-bad-input latency bad-inputs
    latency-bad-inputs gate-check gate-check-bad-inputs tile-place atpg-short tile-equiv tile-equiv-bad-input
    tile-early tile-floorplan-check floorplan-check-bad-input tile-views top-synth top-early constraints-check
    constraints-check-bad-input)

# STEP RUNNER
# A step runs to its end and leaves its log, its result and its time in the check folder. The
# time file holds wall seconds, user and system CPU seconds and the largest process's peak kB.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local result=FAIL
    if /usr/bin/time -f "%e %U %S %M" -o "$out/$name.time" bash -c '"$@"' step "$@" \
        > "$out/$name.log" 2>&1 < /dev/null; then
        result=PASS
    fi
    echo "$result" > "$out/$name.result"
    echo "$result  $name ($((SECONDS - start)) s)"
}

# A sign-off run passes with OPEN or PARTIAL, and only when every check it ran was judged.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}
export -f signoff_step

# TOP FUNCTION LANE
# The 900 MHz grade's bench follows, at its clock period.
top_lane() {
    step top-function signoff_step "$out/top-function.txt" signoff/begonia_csc.toml \
        --only lock,design,bench,coverage,mutants -j "$TOP_CORES" --out "$out/so-top-function"
    step top-function-900 signoff_step "$out/top-function-900.txt" signoff/begonia_csc_900.toml \
        --only lock,design,bench -j "$TOP_CORES" --out "$out/so-top-function-900"
}

# TILE LANE
# Each step needs the ones before it: the tile's flow through global placement, its equivalence,
# early sign-off and floorplan check, then the spared tile's views, which the top's synthesis reads.
tile_lane() {
    step tile-function signoff_step "$out/tile-function.txt" signoff/csc_tile.toml \
        --only lock,design,bench,coverage,mutants -j "$LANE_CORES" --out "$out/so-tile-function"
    step model-check make --no-print-directory model-check
    step control-bench make --no-print-directory -f tests/control/Makefile bench bench-bad
    step top-bench-bad-input make --no-print-directory -f tests/control/Makefile top-bench-bad
    step band-bench-bad-input make --no-print-directory band-bench-bad
    step guard-bad-input make --no-print-directory guard-bad
    step tile-bench make --no-print-directory -f tests/tile/Makefile bench-short
    step tile-bench-bad-input make --no-print-directory -f tests/tile/Makefile bench-bad

    # The tile bench's check of unknown control outputs can fail only four-state, in the simulator
    step tile-bench-xcheck make --no-print-directory -f tools/tile_xcheck.mk tile-xcheck
    step tile-bench-xcheck-bad-input make --no-print-directory -f tools/tile_xcheck.mk tile-xcheck-bad

    step reset-xcheck make --no-print-directory reset-xcheck
    step reset-reach make --no-print-directory reset-reach
    step reset-reach-bad-input make --no-print-directory reset-reach-bad
    step latency make --no-print-directory -f tools/latency.mk latency
    step bad-inputs make --no-print-directory reset-xcheck-bad model-check-bad
    step latency-bad-inputs make --no-print-directory -f tools/latency.mk latency-bad
    step gate-check make --no-print-directory -f tools/gates.mk gate-check
    step gate-check-bad-inputs make --no-print-directory -f tools/gates.mk gate-check-bad

    step tile-place make --no-print-directory tile-place

    # The pattern generator's short run on the placed tile (its DEF, chains stitched), the
    # simulator on a few of its patterns and faults, and one bad input
    step atpg-short make --no-print-directory atpg-short
    step tile-equiv make --no-print-directory tile-equiv
    step tile-equiv-bad-input make --no-print-directory tile-equiv-bad
    step tile-early signoff_step "$out/tile-early.txt" signoff/csc_tile.toml \
        --early build/csc_tile/csc_tile_placed.def -j "$LANE_CORES" --out "$out/so-tile-early"
    step tile-floorplan-check python3 scripts/check_floorplan.py --level tile \
        --def build/csc_tile/csc_tile_placed.def --config flow/csc_tile/config.mk
    step floorplan-check-bad-input bash tests/floorplan/bad_input.sh \
        build/csc_tile/csc_tile_placed.def flow/csc_tile/config.mk

    step tile-views make --no-print-directory tile-spare-views
    step top-synth make --no-print-directory top-synth
    step top-early signoff_step "$out/top-early.txt" signoff/begonia_csc.toml \
        --early build/begonia_csc/synth/begonia_csc.v -j "$LANE_CORES" --out "$out/so-top-early"

    # The graded constraints at 800 MHz against release 1.2's, on both levels' synthesized designs
    step constraints-check make --no-print-directory constraints-check
    step constraints-check-bad-input make --no-print-directory constraints-check-bad
}

# LANES
# Each lane is a process group of its own, so that an interrupt stops both with all their tools.
set -m
start=$SECONDS
top_lane &
lanes=($!)
tile_lane &
lanes+=($!)
trap 'kill -TERM -- ${lanes[@]/#/-} 2> /dev/null; exit 130' INT TERM HUP
wait "${lanes[@]}"
trap - INT TERM HUP

# SUMMARY
# A step without a result did not run, and fails.
passed=0
failed=0
failures=()
echo
echo "step                        result  wall s  CPU s  peak MB"
for name in "${steps[@]}"; do
    result=$(cat "$out/$name.result" 2> /dev/null || echo "NOT RUN")
    # The time file's last line; a first line says how a failed command ended.
    read -r wall user system peak_kb <<< "$(tail -n 1 "$out/$name.time" 2> /dev/null)"
    if [ -n "${wall:-}" ] && [ -n "${user:-}" ] && [ -n "${system:-}" ] && [ -n "${peak_kb:-}" ]; then
        figures=$(awk -v w="$wall" -v u="$user" -v s="$system" -v k="$peak_kb" \
            'BEGIN { printf "%6.0f  %5.0f  %7.0f", w, u + s, k / 1024 }')
    else
        figures="     -      -        -"
    fi
    printf "%-27s %-7s %s\n" "$name" "$result" "$figures"
    unset wall user system peak_kb
    if [ "$result" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
echo "wall time $((SECONDS - start)) s"

# A result of a step that is not in the list fails too, so that no step goes uncounted.
for file in "$out"/*.result; do
    [ -e "$file" ] || continue
    name=$(basename "$file" .result)
    if [[ " ${steps[*]} " != *" $name "* ]]; then
        echo "step $name is not in the list of steps"
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

for name in "${failures[@]}"; do
    echo
    echo "$(cat "$out/$name.result" 2> /dev/null || echo "NOT RUN")  $name, last lines of $out/$name.log:"
    tail -15 "$out/$name.log" 2> /dev/null | sed 's/^/      /'
done

if [ $failed -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "check: $passed passed, $failed failed"
[ $failed -eq 0 ]
