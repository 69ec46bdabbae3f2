#!/usr/bin/env python3
"""Reads back the hand-off's STIL pattern set: the blocks close, the chains are those of the
signals, every scan string has its chain's length and legal characters, the pattern labels run
from 0 without a gap and their count equals the coverage summary's, and the file names no date
and no build folder. Prints one READBACK line, LOADED or a problem; the exit code is 0 only when
it loaded."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stil", required=True)
    parser.add_argument("--summary", required=True, help="the generator's coverage report")
    parser.add_argument("--label", required=True)
    parser.add_argument("--build", required=True, help="the build folder, which the STIL must not name")
    args = parser.parse_args()
    problems = []

    with open(args.summary) as stream:
        match = re.search(r"^patterns (\d+) ", stream.read(), re.M)
    if not match:
        print(f"READBACK problem stil {args.label}: no pattern count in {args.summary}")
        return 1
    summary_patterns = int(match.group(1))

    depth = 0
    chains = {}
    signal_chain = {}
    current = None
    labels = []
    strings = 0
    with open(args.stil) as stream:
        first = stream.readline()
        if not first.startswith("STIL 1.0;"):
            problems.append("no STIL 1.0 statement")
        for number, line in enumerate(stream, 2):
            if args.build in line or re.search(r"\b20\d\d-\d\d-\d\d\b", line):
                problems.append(f"line {number} names the build folder or a date")
            depth += line.count("{") - line.count("}")
            if depth < 0:
                problems.append(f"line {number} closes a block that is not open")
                depth = 0
            text = line.strip()
            match = re.match(r'ScanChain "([^"]+)"', text)
            if match:
                current = match.group(1)
                chains[current] = {}
            elif current and text.startswith(("ScanLength", "ScanIn ", "ScanOut ")):
                key, value = text.rstrip(";").split(None, 1)
                chains[current][key] = value.strip('"')
                if key in ("ScanIn", "ScanOut"):
                    signal_chain[value.strip('"')] = current
            match = re.match(r'"pattern (\d+)":', text)
            if match:
                labels.append(int(match.group(1)))
            match = re.match(r'"([^"]+)" = ([01LHX]+);$', text)
            if match and match.group(1) in signal_chain:
                chain = chains[signal_chain[match.group(1)]]
                if len(match.group(2)) != int(chain["ScanLength"]):
                    problems.append(f"line {number}: {match.group(1)} has {len(match.group(2))} characters, "
                                    f"its chain {chain['ScanLength']}")
                strings += 1
            elif re.match(r'"scan_(in|out)\[\d+\]" = ', text):
                problems.append(f"line {number}: a scan string that can't be read")
            if len(problems) > 10:
                break
    if depth != 0:
        problems.append(f"{depth} blocks left open")
    if not chains or any("ScanLength" not in c for c in chains.values()):
        problems.append("no chains, or a chain without its length")
    if labels != list(range(len(labels))):
        problems.append("pattern labels do not run from 0 without a gap")
    if len(labels) != summary_patterns:
        problems.append(f"{len(labels)} patterns, the summary counts {summary_patterns}")
    if problems:
        for problem in problems[:10]:
            print(f"READBACK problem stil {args.label}: {problem}")
        return 1
    longest = max(int(c["ScanLength"]) for c in chains.values())
    print(f"READBACK stil {args.label} LOADED: {len(chains)} chains (longest {longest}), {len(labels)} patterns "
          f"with the chain test, {strings} scan strings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
