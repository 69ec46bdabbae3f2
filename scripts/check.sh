#!/bin/bash
set -uo pipefail

out=${BUILD:-build}/check
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# STEP RUNNER
# Every step runs to its end and counts once. Its log stays in the check folder.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -15 "$out/$name.log" | sed 's/^/      /'
    fi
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

# FUNCTION
step tile-function signoff_step "$out/tile-function.txt" signoff/csc_tile.toml \
    --only lock,design,bench,coverage,mutants --out "$out/so-tile-function"
step top-function signoff_step "$out/top-function.txt" signoff/begonia_csc.toml \
    --only lock,design,bench,coverage,mutants --out "$out/so-top-function"
step model-check make --no-print-directory model-check
step control-bench make --no-print-directory -f tests/control/Makefile bench
step reset-xcheck make --no-print-directory reset-xcheck
step latency make --no-print-directory -f tools/latency.mk latency
step bad-inputs make --no-print-directory reset-xcheck-bad model-check-bad
step latency-bad-inputs make --no-print-directory -f tools/latency.mk latency-bad

# TILE FLOW THROUGH GLOBAL PLACEMENT
step tile-place make --no-print-directory tile-place
step tile-equiv make --no-print-directory tile-equiv
step tile-equiv-bad-input make --no-print-directory tile-equiv-bad
step tile-early signoff_step "$out/tile-early.txt" signoff/csc_tile.toml \
    --early build/csc_tile/csc_tile_placed.def --out "$out/so-tile-early"
step tile-floorplan-check python3 scripts/check_floorplan.py --level tile \
    --def build/csc_tile/csc_tile_placed.def --config flow/csc_tile/config.mk
step floorplan-check-bad-input bash tests/floorplan/bad_input.sh \
    build/csc_tile/csc_tile_placed.def flow/csc_tile/config.mk

# TOP CONSTRAINTS ON ITS SYNTHESIZED NETLIST
# The top's synthesis reads the tile's timing views, so the tile goes on to them first.
step tile-views make --no-print-directory tile-views
step top-synth make --no-print-directory top-synth
step top-early signoff_step "$out/top-early.txt" signoff/begonia_csc.toml \
    --early build/begonia_csc/synth/begonia_csc.v --out "$out/so-top-early"

if [ $failed -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "check: $passed passed, $failed failed"
[ $failed -eq 0 ]
