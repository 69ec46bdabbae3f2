#!/usr/bin/env python3
import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report: chain index and flop a line")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # FLOP IN THE MIDDLE OF THE CHAIN
    flops = []
    for line in pathlib.Path(args.chains).read_text().splitlines():
        chain, name = line.split(maxsplit=1)
        if int(chain) == args.chain:
            flops.append(name.replace("\\", ""))
    if len(flops) < 3:
        raise SystemExit(f"cut_hop.py: chain {args.chain} has {len(flops)} flops")
    flop = flops[len(flops) // 2]

    # CUT
    # The scan input of that flop is tied low, so the chain breaks between it and the flop before.
    text = pathlib.Path(args.netlist).read_text()
    instance = re.compile(r"(\\" + re.escape(flop) + r" \s*\((?:(?!\);).)*?\.SI\()([^)]*)(\))", re.S)
    cut, count = instance.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    if count != 1:
        raise SystemExit(f"cut_hop.py: no scan input found for {flop}")
    pathlib.Path(args.out).write_text(cut)
    print(f"cut_hop.py: scan input of {flop} tied low, flop {len(flops) // 2} of chain {args.chain}")


if __name__ == "__main__":
    main()
