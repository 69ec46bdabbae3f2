#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from stil_text import chains_of  # noqa: E402

def label_span(text, number):
    """Start and end of the statements under the label "pattern N"."""
    start = text.index(f'"pattern {number}":')
    following = re.compile(r'"(pattern \d+|end)":').search(text, start + 1)
    return start, following.start()


def unload_of(text, number):
    """Span of the first scan procedure call after pattern N's label: the call that unloads it."""
    _, end = label_span(text, number)
    call = re.compile(r'Call\s+"load_unload"\s*\{').search(text, end)
    if not call:
        raise SystemExit(f"bad_inputs.py: pattern {number} is not unloaded")
    return call.start(), text.index("}", call.end())


def data_of(text, span, signal):
    match = re.compile(r'"' + re.escape(signal) + r'"\s*=\s*(\w+)\s*;').search(text, span[0], span[1])
    if not match:
        raise SystemExit(f"bad_inputs.py: no data for {signal}")
    return match


def flip(args):
    text = pathlib.Path(args.stil).read_text()
    chain = chains_of(text)[args.chain]
    match = data_of(text, unload_of(text, args.pattern), chain["out"])
    data = match.group(1)
    strobe = data.find("H")
    if strobe < 0:
        raise SystemExit(f"bad_inputs.py: the unload of pattern {args.pattern} holds no H on {chain['out']}")
    position = match.start(1) + strobe
    pathlib.Path(args.out).write_text(text[:position] + "L" + text[position + 1:])
    cell = chain["cells"][len(chain["cells"]) - 1 - strobe]
    where = f"pattern {args.pattern} chain {chain['name']} cell {cell} "
    pathlib.Path(args.out + ".expect").write_text(where + "\n")
    print(f"bad_inputs.py: strobe {strobe} of {chain['out']} in the unload of pattern {args.pattern} "
          f"turned from H to L ({where.strip()})")


def swap(args):
    text = pathlib.Path(args.stil).read_text()
    chains = chains_of(text)
    first, second = chains[args.chains[0]], chains[args.chains[1]]
    if len(first["cells"]) != len(second["cells"]):
        raise SystemExit("bad_inputs.py: chains of different lengths cannot swap their data")
    body = text.index('Pattern "')
    head, tail = text[:body], text[body:]
    names = {}
    for a, b in ((first["in"], second["in"]), (first["out"], second["out"])):
        names[f'"{a}" ='] = f'"{b}" ='
        names[f'"{b}" ='] = f'"{a}" ='
    pattern = re.compile("|".join(re.escape(key) for key in names))
    tail, count = pattern.subn(lambda match: names[match.group(0)], tail)
    if count == 0:
        raise SystemExit("bad_inputs.py: no data of the two chains to swap")
    pathlib.Path(args.out).write_text(head + tail)
    pathlib.Path(args.out + ".expect").write_text(f"{first['name']}\n{second['name']}\n")
    print(f"bad_inputs.py: {count} data strings of {first['name']} and {second['name']} swapped")


def cut(args):
    text = pathlib.Path(args.stil).read_text()
    chain = chains_of(text)[0]
    match = data_of(text, unload_of(text, args.pattern), chain["out"])
    pathlib.Path(args.out).write_text(text[:match.end(1) - 1] + text[match.end(1):])
    pathlib.Path(args.out + ".expect").write_text(
        f"has {len(chain['cells']) - 1} characters for chain '{chain['name']}'\n")
    print(f"bad_inputs.py: {chain['out']} in the unload of pattern {args.pattern} cut by one character")


def order(args):
    """Two neighbouring cells of a chain exchanged in its ScanCells list."""
    text = pathlib.Path(args.stil).read_text()
    chain = chains_of(text)[args.chain]
    first, second = chain["cells"][args.position], chain["cells"][args.position + 1]
    start = text.index(f'ScanChain "{chain["name"]}"')
    low = text.index(f'"{first}"', start)
    high = text.index(f'"{second}"', low)
    end = high + len(second) + 2
    swapped = f'"{second}"' + text[low + len(first) + 2:high] + f'"{first}"'
    pathlib.Path(args.out).write_text(text[:low] + swapped + text[end:])
    pathlib.Path(args.out + ".expect").write_text(f"chain {chain['name']} position {args.position}:\n")
    print(f"bad_inputs.py: cells {args.position} and {args.position + 1} of {chain['name']} exchanged")


def protocol(args):
    """scan_en raised in the capture procedure's clock pulse, which the protocol forbids."""
    text = pathlib.Path(args.stil).read_text()
    start = text.index("Procedures")
    match = re.compile(r'("capture_\w+"\s*\{.*?V\s*\{.*?\}\s*V\s*\{)(\s*"_clocks"\s*=\s*\w*P)', re.S).search(text, start)
    if not match:
        raise SystemExit("bad_inputs.py: no capture procedure with a clock pulse in its second vector")
    position = match.end(1)
    pathlib.Path(args.out).write_text(text[:position] + ' "scan_en" = 1;' + text[position:])
    pathlib.Path(args.out + ".expect").write_text("scan_en or test_mode changes in a vector that pulses a clock\n")
    print(f"bad_inputs.py: scan_en raised in the clock pulse of {match.group(1).split()[0]}")


def claim(args):
    """A stuck D pin whose captured value is the one that the pattern expects anyway: QN = !D, so
    D stuck at the complement of the expected QN changes nothing that the pattern observes, and D
    feeds this cell alone."""
    text = pathlib.Path(args.stil).read_text()
    chain = chains_of(text)[args.chain]
    data = data_of(text, unload_of(text, args.pattern), chain["out"]).group(1)
    length = len(chain["cells"])
    for position in range(args.position, length):
        strobe = data[length - 1 - position]
        if strobe == "X":
            continue
        parity = chain["tail"] ^ (sum(chain["flags"][position + 1:]) & 1)
        expected_qn = int(strobe == "H") ^ parity
        stuck = 1 - expected_qn
        break
    else:
        raise SystemExit(f"bad_inputs.py: no compared cell from position {args.position}")
    site = f"{chain['cells'][position]}/D"
    lines = [f"{site} {stuck} {args.pattern}"]
    if args.faults:
        good = [line for line in pathlib.Path(args.faults).read_text().splitlines()
                if line.split() and not line.startswith("#") and line.split()[2] != "0"]
        lines = good[:args.keep] + lines
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    pathlib.Path(args.out + ".expect").write_text(f"not caught: {site} {stuck} {args.pattern},\n")
    print(f"bad_inputs.py: {site} stuck at {stuck} claimed for pattern {args.pattern}, which expects "
          f"QN {expected_qn} there, after {len(lines) - 1} faults of the list")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("flip")
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--pattern", type=int, default=1)
    command = commands.add_parser("swap")
    command.add_argument("--chains", type=int, nargs=2, default=[0, 1])
    command = commands.add_parser("cut")
    command.add_argument("--pattern", type=int, default=1)
    command = commands.add_parser("protocol")
    command = commands.add_parser("order")
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--position", type=int, default=10)
    command = commands.add_parser("claim")
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--pattern", type=int, default=1)
    command.add_argument("--position", type=int, default=0, help="first ScanCells position tried")
    command.add_argument("--faults", help="injection list whose first capture faults go ahead of the claim")
    command.add_argument("--keep", type=int, default=2)
    for command in commands.choices.values():
        command.add_argument("--stil", required=True)
        command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"flip": flip, "swap": swap, "cut": cut, "order": order, "protocol": protocol, "claim": claim}[args.command](args)


if __name__ == "__main__":
    main()
