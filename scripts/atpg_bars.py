#!/usr/bin/env python3
"""The pattern generator's coverage report against the specification's bars.

Begonia-CSC specification, section Test: test coverage of at least 99.0% in each tile instance,
98.0% in the band outside the memories' shadow and the functional ports' cones, 98.0% over the
whole top, and at most 2,000 patterns with the chain test. Test coverage is recomputed here from
the class counts on collapsed faults: detected (DT + DC) over all less unused, tied and
redundant. A bar that is missed passes only where signoff/pending holds its key; it is then
reported as open. A line that can't be read fails.
"""
import argparse
import re
import sys

CLASSES = ["DT", "DC", "UU", "TI", "RE", "BL", "XU", "AB", "ND"]
BARS = [
    # (region pattern, bar in percent, pending key)
    (r"u_tile\d+", 99.0, "atpg_tile_coverage"),
    (r"band", 98.0, "atpg_band_coverage"),
    (r"whole design", 98.0, "atpg_top_coverage"),
]
MAX_PATTERNS = 2000


def read(path):
    rows = {}
    patterns = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    header_seen = False
    for line in lines:
        if line.startswith("patterns "):
            match = re.match(r"patterns (\d+) ", line)
            if not match:
                raise SystemExit(f"atpg_bars: can't read '{line}'")
            patterns = int(match.group(1))
        if line.startswith("region "):
            header_seen = True
            continue
        if header_seen and line.startswith("#"):
            break  # the lists by cause follow the region table
        if not header_seen or not line.strip() or line.startswith("  (uncollapsed)"):
            continue
        parts = line.split()
        numbers = parts[-12:]
        name = " ".join(parts[:-12])
        if len(numbers) != 12:
            raise SystemExit(f"atpg_bars: can't read '{line}'")
        counts = dict(zip(["all"] + CLASSES, (int(n) for n in numbers[:10])))
        counts["test%"] = float(numbers[10])
        counts["fault%"] = float(numbers[11])
        rows[name] = counts
    if patterns is None or not rows:
        raise SystemExit(f"atpg_bars: {path} has no pattern count or no region lines")
    return lines, rows, patterns


def coverage(counts):
    total = sum(counts[c] for c in CLASSES)
    if total != counts["all"]:
        raise SystemExit(f"atpg_bars: classes add up to {total}, not {counts['all']}")
    denominator = counts["all"] - counts["UU"] - counts["TI"] - counts["RE"]
    detected = counts["DT"] + counts["DC"]
    return 100.0 * detected / denominator if denominator else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--over-cap", help="write a copy of the report that counts one pattern over the cap")
    args = parser.parse_args()

    lines, rows, patterns = read(args.report)
    if args.over_cap:
        out = []
        for line in lines:
            match = re.match(r"patterns (\d+) (.*)", line)
            if match:
                line = f"patterns {MAX_PATTERNS + 1} {match.group(2)}"
            out.append(line)
        with open(args.over_cap, "w") as handle:
            handle.write("\n".join(out) + "\n")
        print(f"atpg_bars: wrote {args.over_cap}")
        return 0

    pending = set()
    with open(args.pending) as handle:
        for line in handle:
            if line.strip():
                pending.add(line.split()[0])

    failed = 0
    opened = 0

    def verdict(label, value, bar, key, higher_is_better=True):
        nonlocal failed, opened
        met = value >= bar if higher_is_better else value <= bar
        if met:
            state = "PASS"
        elif key in pending:
            state = f"OPEN (pending {key})"
            opened += 1
        else:
            state = "FAIL"
            failed += 1
        relation = ">=" if higher_is_better else "<="
        print(f"BAR {label} {value:.3f} {relation} {bar} {state}" if isinstance(value, float)
              else f"BAR {label} {value} {relation} {bar} {state}")

    matched = set()
    for pattern, bar, key in BARS:
        names = [name for name in rows if re.fullmatch(pattern, name)]
        if not names:
            print(f"BAR {pattern}: no such region in the report FAIL")
            failed += 1
            continue
        for name in names:
            matched.add(name)
            verdict(name, coverage(rows[name]), bar, key)
    verdict("patterns", patterns, MAX_PATTERNS, "atpg_patterns", higher_is_better=False)
    for name, counts in rows.items():
        if name not in matched:
            print(f"REGION {name} test coverage {coverage(counts):.3f}")
    summary = f"ATPG BARS {args.name}: {failed} failed, {opened} open"
    print(summary + (" FAIL" if failed else " PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
