#!/usr/bin/env bash
# Each own target check must fail on a bad input: a tightened limit, a doctored copy or a missing file.
set -u

BUILD=${BUILD:-build}
TILE_DEF=${TILE_FINAL_DEF:-$BUILD/csc_tile/final/csc_tile.def}
TILE_LEF=${TILE_VIEW_LEF:-$BUILD/csc_tile/views/csc_tile.lef}
TILE_NETLIST=${TILE_NETLIST:-$BUILD/signoff/csc_tile/layout/final.v}
TOP_DEF=${TOP_FINAL_DEF:-$BUILD/begonia_csc/final/begonia_csc.def}
TOP_NETLIST=${TOP_NETLIST:-$BUILD/signoff/begonia_csc/layout/final.v}
# A grade's own limits come first, so that a tightened limit below overrides its own.
read -r -a LIMITS <<< "${TARGETS_LIMITS:-}"
OUT=$BUILD/targets/bad
mkdir -p "$OUT"

caught=0
missed=0

# Runs the file checks with extra arguments and expects exit 1 and a FAIL line for the named check.
expect_fail() {
  local label=$1 check=$2
  shift 2
  python3 scripts/check_targets.py --tile-def "$TILE_DEF" --tile-lef "$TILE_LEF" --tile-netlist "$TILE_NETLIST" \
    --top-def "$TOP_DEF" --top-netlist "$TOP_NETLIST" "${LIMITS[@]}" "$@" > "$OUT/$label.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q "^FAIL  $check" "$OUT/$label.log"; then
    echo "caught  $label: $(grep "^FAIL  $check" "$OUT/$label.log" | head -1)"
    caught=$((caught + 1))
  else
    echo "MISSED  $label: exit $code"
    cat "$OUT/$label.log"
    missed=$((missed + 1))
  fi
}

# TIGHTENED LIMITS
expect_fail utilization_limit "tile utilization" --max-utilization 50
expect_fail slvt_limit "SLVT share tile" --max-slvt 5
if [[ " ${LIMITS[*]} " == *" --max-hold-buffers "* ]]; then
  expect_fail hold_buffer_limit "top hold buffers" --max-hold-buffers 1000
fi

# DOCTORED COPIES
# The second tile of the south row moved 2 um east widens its west channel past 10 um.
awk '/^ *- u_tile5 csc_tile / { match($0, /\( -?[0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3) + 2000;
  $0 = substr($0, 1, RSTART + 1) x substr($0, RSTART + RLENGTH - 1) } { print }' "$TOP_DEF" > "$OUT/wide_channel.def"
if cmp -s "$TOP_DEF" "$OUT/wide_channel.def"; then
  echo "MISSED  wide_channel: the copy of $TOP_DEF did not change"
  missed=$((missed + 1))
else
  TOP_DEF_SAVED=$TOP_DEF
  TOP_DEF=$OUT/wide_channel.def
  expect_fail wide_channel "top channels"
  TOP_DEF=$TOP_DEF_SAVED
fi
# A top netlist whose cells are all SLVT.
sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' "$TOP_NETLIST" > "$OUT/all_slvt.v"
TOP_NETLIST_SAVED=$TOP_NETLIST
TOP_NETLIST=$OUT/all_slvt.v
expect_fail all_slvt "SLVT share top"
TOP_NETLIST=$TOP_NETLIST_SAVED

# A tile netlist with one spare flop's clock moved off its tie net onto clk.
sed 's/^\( *SDFH[^ ]* spare_g01_DFF1 (.CLK(\)spare_g01_lo)/\1clk)/' "$TILE_NETLIST" > "$OUT/spare_clock.v"
if cmp -s "$TILE_NETLIST" "$OUT/spare_clock.v"; then
  echo "MISSED  spare_clock: the copy of $TILE_NETLIST did not change"
  missed=$((missed + 1))
else
  TILE_NETLIST_SAVED=$TILE_NETLIST
  TILE_NETLIST=$OUT/spare_clock.v
  expect_fail spare_clock "spare flops tile"
  TILE_NETLIST=$TILE_NETLIST_SAVED
fi

# MISSING FILES
TILE_DEF_SAVED=$TILE_DEF
TILE_DEF=$OUT/missing.def
expect_fail missing_def "tile utilization"
TILE_DEF=$TILE_DEF_SAVED

# FLAT TIMING
# A tile netlist that does not exist must stop the flat run before any slack is reported.
FLAT_MODE=func FLAT_CORNER=SS FLAT_ROOT=$PWD FLAT_LIBERTY="${FLAT_LIBERTY:-}" FLAT_SDC_STEM=${FLAT_SDC_STEM:-begonia_csc} \
  FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_TOP_SPEF=/dev/null FLAT_TILE_NETLIST=$OUT/missing.v \
  FLAT_TILE_SPEF=/dev/null FLAT_TILES="u_tile0" \
  timeout 600 ${STA:-sta} -no_splash -no_init -exit scripts/flat_timing.tcl > "$OUT/flat_missing.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "FLAT func SS FAIL" "$OUT/flat_missing.log"; then
  echo "caught  flat_missing: $(grep -m1 'FLAT ERROR' "$OUT/flat_missing.log")"
  caught=$((caught + 1))
else
  echo "MISSED  flat_missing: exit $code"
  missed=$((missed + 1))
fi

# The same tile netlist must stop the flat run at its count of unused spare flops, before any slack.
FLAT_MODE=func FLAT_CORNER=SS FLAT_ROOT=$PWD FLAT_LIBERTY="${FLAT_LIBERTY:-}" FLAT_SDC_STEM=${FLAT_SDC_STEM:-begonia_csc} \
  FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_TOP_SPEF=/dev/null FLAT_TILE_NETLIST=$OUT/spare_clock.v \
  FLAT_TILE_SPEF=/dev/null FLAT_TILES="u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7" \
  timeout 1200 ${STA:-sta} -no_splash -no_init -exit scripts/flat_timing.tcl > "$OUT/flat_spare_clock.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "FLAT ERROR u_tile0 holds .* unused spare flops" "$OUT/flat_spare_clock.log" && \
  grep -q "FLAT func SS FAIL" "$OUT/flat_spare_clock.log"; then
  echo "caught  flat_spare_clock: $(grep -m1 'FLAT ERROR' "$OUT/flat_spare_clock.log")"
  caught=$((caught + 1))
else
  echo "MISSED  flat_spare_clock: exit $code"
  tail -5 "$OUT/flat_spare_clock.log"
  missed=$((missed + 1))
fi

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
