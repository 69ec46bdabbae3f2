#!/usr/bin/env python3
"""Holds a netlist's scan flops to its chain report. The spare pool's unused flops, found by their
clock pin on a pool tie net (spare_gNN_lo), are counted apart and must number exactly the pool's
unused flops; every other scan flop must be on a chain."""
import argparse
import pathlib
import re
import sys

TIE_NET = re.compile(r"^spare_g\d+_lo$")
POOL_FLOP = re.compile(r"^spare_g\d+_DFF\d+$")


def scan_flops(path):
    # Every scan flop of the netlist with the net on its clock pin
    text = pathlib.Path(path).read_text()
    flops = {}
    for match in re.finditer(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", text, re.M | re.S):
        clock = re.search(r"\.CLK\(\s*([^()]*?)\s*\)", match.group(3))
        flops[match.group(2).replace("\\", "")] = clock.group(1) if clock else ""
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="name in the printed lines")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report: chain index and flop a line")
    parser.add_argument("--chain-ids", required=True, help="the level's own chains, such as '0 1'")
    parser.add_argument("--unused-spares", type=int, required=True, help="the pool's unused flops")
    args = parser.parse_args()

    flops = scan_flops(args.netlist)
    chains = set(args.chain_ids.split())
    chained = []
    unknown = 0
    for line in pathlib.Path(args.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in chains:
            chained.append(fields[1].replace("\\", ""))
        else:
            unknown += 1

    unused = sorted(name for name, clock in flops.items() if TIE_NET.match(clock))
    strays = [name for name in unused if not POOL_FLOP.match(name)]
    pool = sorted(name for name in flops if POOL_FLOP.match(name))
    clocked_pool = [name for name in pool if name not in unused]
    unchained = sorted(set(flops) - set(unused) - set(chained))
    not_in_netlist = sorted(set(chained) - set(flops))
    on_chains = sorted(set(unused) & set(chained))
    print(f"{args.level}: scan flops in the netlist {len(flops)}, unused spare flops {len(unused)} "
          f"(clock on a pool tie net; the pool's unused flops {args.unused_spares}), in the chains {len(chained)}, "
          f"lines of no known chain {unknown}")

    problems = []
    if not flops:
        problems.append("no scan flop in the netlist")
    if len(unused) != args.unused_spares:
        problems.append(f"{len(unused)} unused spare flops against the pool's {args.unused_spares}")
    if strays:
        problems.append(f"flops of no pool with their clock on a tie net: {strays[:5]}")
    if clocked_pool:
        problems.append(f"pool flops with their clock off their tie net: {clocked_pool[:5]}")
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain: {unchained[:5]}")
    if not_in_netlist or on_chains:
        problems.append(f"chained flops not in the netlist {not_in_netlist[:5]}, unused spares on chains {on_chains[:5]}")
    if unknown:
        problems.append(f"{unknown} lines of the chain report name no chain of the level")
    for problem in problems:
        print(f"{args.level}: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
