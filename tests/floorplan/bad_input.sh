#!/bin/bash
set -euo pipefail
good_def=$1
config=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$good_def" "$work/bad.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
die_top = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)
pattern = r"(- beat_credit .*?\+ LAYER )M5( .*?\+ FIXED \( \S+ )\S+( \))"
bad, count = re.subn(pattern, lambda m: m.group(1) + "M4" + m.group(2) + die_top + m.group(3), text, count=1, flags=re.S)
if count != 1:
    sys.exit("bad_input: pin beat_credit not found in the DEF")
open(sys.argv[2], "w").write(bad)
PY

if python3 scripts/check_floorplan.py --level tile --def "$work/bad.def" --config "$config" > "$work/out.txt"; then
    cat "$work/out.txt"
    echo "bad_input: the check passed a pin on the wrong edge and layer"
    exit 1
fi
grep -q "^FAIL  pin sides" "$work/out.txt" || { cat "$work/out.txt"; echo "bad_input: no pin side failure"; exit 1; }
grep -q "^FAIL  pin layers" "$work/out.txt" || { cat "$work/out.txt"; echo "bad_input: no pin layer failure"; exit 1; }
echo "bad_input: the check failed as it must"
