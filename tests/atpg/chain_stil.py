#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
from stil_text import chains_of  # noqa: E402

TEST_PORTS = ["clk", "hclk", "rst_n", "hresetn", "scan_en", "test_mode"]


def chain_load(length, chain):
    """0011 repeated, shifted by the chain index."""
    return "".join("01"[((bit + chain) >> 1) & 1] for bit in range(length))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cell models, for pin directions")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", action="append", default=[],
                        help="a module's stitching report, as MODULE=FILE, compared with the trace")
    parser.add_argument("--compare", help="a STIL file whose chains must be the traced ones")
    parser.add_argument("--out", help="the chain test STIL file to write")
    args = parser.parse_args()
    if bool(args.compare) == bool(args.out):
        raise SystemExit("chain_stil.py: give --compare or --out")

    modules = {}
    for path in args.netlist:
        modules.update(netlist.read_netlist(path))
    design = netlist.Design(modules, args.top, netlist.read_cell_directions(args.cells))
    top = modules[args.top]
    ports = [port for port in TEST_PORTS if port in top.direction]

    # TRACE
    chains = []
    for chain in range(args.chains):
        scan_in, cells, tail = design.module_chain(args.top, f"scan_out[{chain}]")
        if scan_in != f"scan_in[{chain}]":
            raise SystemExit(f"chain_stil.py: scan_out[{chain}] is fed from {scan_in}")
        clocks = {design.cell_clock(name) for name, _ in cells}
        if len(clocks) != 1:
            raise SystemExit(f"chain_stil.py: chain {chain} has the clocks {sorted(clocks)}")
        chains.append((cells, tail, clocks.pop()))
        print(f"chain_stil.py: chain {chain}: {len(cells)} cells, clock {chains[-1][2]}, "
              f"inversions {(sum(flag for _, flag in cells) + tail) & 1}")

    # REPORT CROSS-CHECK
    # A stitching report lists a module's chains by number; each must hold the traced cells, in
    # the trace's order or its reverse.
    for item in args.report:
        module_name, path = item.split("=", 1)
        listed = {}
        for line in pathlib.Path(path).read_text().splitlines():
            chain, name = line.split(maxsplit=1)
            listed.setdefault(int(chain), []).append(name.replace("\\", ""))
        for chain, names in sorted(listed.items()):
            _, cells, _ = design.module_chain(module_name, f"scan_out[{chain}]")
            traced = [name for name, _ in cells]
            if names != traced and names[::-1] != traced:
                raise SystemExit(f"chain_stil.py: chain {chain} of {path} differs from the trace of {module_name}")
        print(f"chain_stil.py: {module_name}: chains {sorted(listed)} of the report match the trace")

    # COMPARISON
    # Every chain of the STIL file must be the traced chain of the same number, cell by cell.
    if args.compare:
        listed = chains_of(pathlib.Path(args.compare).read_text())
        problems = []
        if len(listed) != len(chains):
            problems.append(f"{len(listed)} chains in the STIL file, {len(chains)} traced")
        for number, (chain, (cells, tail, clock)) in enumerate(zip(listed, chains)):
            name = chain["name"]
            if (chain["in"], chain["out"]) != (f"scan_in[{number}]", f"scan_out[{number}]"):
                problems.append(f"chain {name}: ports {chain['in']} and {chain['out']}")
            if chain["clock"] != clock:
                problems.append(f"chain {name}: clock {chain['clock']}, traced {clock}")
            if chain["length"] != len(cells) or len(chain["cells"]) != len(cells):
                problems.append(f"chain {name}: {len(chain['cells'])} cells, traced {len(cells)}")
            for position, ((traced, flag), listed_name, listed_flag) in enumerate(
                    zip(cells, chain["cells"], chain["flags"])):
                if (traced, flag) != (listed_name, listed_flag):
                    problems.append(f"chain {name} position {position}: {'! ' * listed_flag}{listed_name}, "
                                    f"traced {'! ' * flag}{traced}")
                    break
            if chain["tail"] != tail:
                problems.append(f"chain {name}: trailing inversion {chain['tail']}, traced {tail}")
        for problem in problems[:20]:
            print(problem)
        cells_total = sum(len(cells) for cells, _, _ in chains)
        if problems:
            print(f"ATPG CHAINS FAIL: {len(problems)} differences between {args.compare} and the netlist")
            sys.exit(1)
        print(f"ATPG CHAINS PASS: {len(chains)} chains, {cells_total} cells, order, inversions and clocks as traced")
        return

    # STIL
    lines = ["STIL 1.0;", "", "Header {", f'    Title "{args.top} chain test";',
             "    Ann {* chain test only, chain order and inversions traced from the netlist *}", "}", ""]
    lines.append("Signals {")
    lines.extend(f'    "{port}" In;' for port in ports)
    lines.extend(f'    "scan_in[{chain}]" In {{ ScanIn; }}' for chain in range(args.chains))
    lines.extend(f'    "scan_out[{chain}]" Out {{ ScanOut; }}' for chain in range(args.chains))
    lines.append("}")
    lines.append("")
    clock_ports = [port for port in ("clk", "hclk") if port in ports]
    scan_ins = " + ".join(f'"scan_in[{chain}]"' for chain in range(args.chains))
    scan_outs = " + ".join(f'"scan_out[{chain}]"' for chain in range(args.chains))
    clock_group = " + ".join(f'"{port}"' for port in clock_ports)
    lines.extend(["SignalGroups {", f"    \"_clocks\" = '{clock_group}';", f"    \"_si\" = '{scan_ins}';",
                  f"    \"_so\" = '{scan_outs}';", "}", ""])
    lines.extend(["Timing {", '    WaveformTable "_wft_" {', "        Period '10ns';", "        Waveforms {"])
    for port in clock_ports:
        lines.append(f"            \"{port}\" {{ 0 {{ '0ns' D; }} }}")
        lines.append(f"            \"{port}\" {{ P {{ '0ns' D; '5ns' U; '8ns' D; }} }}")
    for port in [port for port in ports if port not in clock_ports]:
        lines.append(f"            \"{port}\" {{ 01 {{ '0ns' D/U; }} }}")
    for chain in range(args.chains):
        lines.append(f"            \"scan_in[{chain}]\" {{ 01 {{ '0ns' D/U; }} }}")
    for chain in range(args.chains):
        lines.append(f"            \"scan_out[{chain}]\" {{ LHX {{ '0ns' X; '3ns' L/H/X; }} }}")
    lines.extend(["        }", "    }", "}", ""])
    lines.append("ScanStructures {")
    for chain, (cells, tail, clock) in enumerate(chains):
        inversion = (sum(flag for _, flag in cells) + tail) & 1
        names = " ".join(("! " if flag else "") + f'"{name}"' for name, flag in cells)
        lines.extend([f'    ScanChain "chain{chain}" {{', f"        ScanLength {len(cells)};",
                      f'        ScanIn "scan_in[{chain}]";', f'        ScanOut "scan_out[{chain}]";',
                      f"        ScanInversion {inversion};", f'        ScanMasterClock "{clock}";',
                      f"        ScanCells {names}{' !' if tail else ''} ;", "    }"])
    lines.extend(["}", ""])
    shift_in = "#" * args.chains
    pulses = "P" * len(clock_ports)
    lows = "0" * len(clock_ports)
    resets = " ".join(f'"{port}" = 1;' for port in ("rst_n", "hresetn") if port in ports)
    lines.extend([
        "Procedures {", '    "load_unload" {', '        W "_wft_";',
        f'        V {{ "_clocks" = {lows}; "scan_en" = 1; "test_mode" = 1; }}',
        f'        Shift {{ V {{ "_si" = {shift_in}; "_so" = {shift_in}; "_clocks" = {pulses}; }} }}',
        "    }", "}", "",
        'PatternBurst "_burst_" { PatList { "_pattern_"; } }',
        'PatternExec { PatternBurst "_burst_"; }', "",
        'Pattern "_pattern_" {', '    W "_wft_";',
        f'    "setup": V {{ "_clocks" = {lows}; "scan_en" = 1; "test_mode" = 1; {resets} }}',
        '    "pattern 0": Ann {* chain test *}', f"        V {{ {resets} }}", '        Call "load_unload" {'])
    loads = [chain_load(len(cells), chain) for chain, (cells, _, _) in enumerate(chains)]
    for chain, load in enumerate(loads):
        lines.append(f'            "scan_in[{chain}]" = {load};')
    lines.append("        }")
    lines.append('    "end": Call "load_unload" {')
    for chain, (cells, tail, _) in enumerate(chains):
        inversion = (sum(flag for _, flag in cells) + tail) & 1
        unload = "".join("LH"[int(bit) ^ inversion] for bit in loads[chain])
        lines.append(f'            "scan_out[{chain}]" = {unload};')
    lines.extend(["        }", "}", ""])
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"chain_stil.py: wrote {args.out}")


if __name__ == "__main__":
    main()
