#!/usr/bin/env python3
"""Checks the latency figures that the bound monitors print at the end of the workload run."""

import argparse
import re
import sys

# Begonia-CSC specification, section Latency bounds
DELIVERY_BOUND = 7
STEP_BOUND = 4

FIGURES = (
    "delivery_latency_max",
    "delivery_latency_min",
    "delivery_jobs",
    "delivery_undelivered",
    "accepted_jobs",
    "accepted_run_max",
    "subdivision_step_max",
    "subdivision_step_min",
    "subdivision_nodes",
    "subdivision_open",
    "monitor_faults",
)

FIGURE_LINE = re.compile(r"^FIGURE (\S+)(?: (.*))?$")
HISTOGRAM_LINE = re.compile(r"^HISTOGRAM (delivery_latency|subdivision_step) (\d+)(\+?) (\d+)$")
VERDICT_LINE = re.compile(r"^LATENCY (PASS|FAIL) (delivery_latency_max|subdivision_step_max) (\d+) bound (\d+)$")
BENCH_HEADER = re.compile(r"^csc_tb: test \S+ seed -?\d+ clk (\S+) ns ")


def read_log(path):
    figures = {}
    histograms = {"delivery_latency": {}, "subdivision_step": {}}
    verdicts = {}
    bench = []
    periods = []
    faults = []

    with open(path, encoding="utf-8", errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")

            figure = FIGURE_LINE.match(line)
            if figure and figure.group(1) in FIGURES:
                name, value = figure.group(1), figure.group(2) or ""
                if not re.fullmatch(r"-?\d+", value):
                    faults.append(f"line {number}: figure {name} is not an integer: {line!r}")
                elif name in figures:
                    faults.append(f"line {number}: figure {name} printed twice")
                else:
                    figures[name] = int(value)
                continue

            if line.startswith("HISTOGRAM"):
                histogram = HISTOGRAM_LINE.match(line)
                if not histogram:
                    faults.append(f"line {number}: unparsed histogram line {line!r}")
                    continue
                name, value, open_end, count = histogram.groups()
                histograms[name][(int(value), open_end == "+")] = int(count)
                continue

            if line.startswith("LATENCY"):
                verdict = VERDICT_LINE.match(line)
                if not verdict:
                    faults.append(f"line {number}: unparsed verdict line {line!r}")
                    continue
                result, name, value, bound = verdict.groups()
                if name in verdicts:
                    faults.append(f"line {number}: verdict for {name} printed twice")
                verdicts[name] = (result, int(value), int(bound))
                continue

            if line in ("BENCH PASS", "BENCH FAIL"):
                bench.append(line)
                continue

            header = BENCH_HEADER.match(line)
            if header:
                periods.append(header.group(1))

    return figures, histograms, verdicts, bench, periods, faults


def check_period(periods, period_ns):
    # The grade's compute period, as the bench printed it at its start
    if len(periods) != 1:
        return [f"{len(periods)} bench header lines with the clk period, one expected"]
    try:
        printed = float(periods[0])
    except ValueError:
        return [f"clk period {periods[0]!r} is not a number"]
    if abs(printed - period_ns) > 0.0005:
        return [f"the bench ran at a clk period of {periods[0]} ns, the grade's is {period_ns} ns"]
    return []


def histogram_text(histogram):
    return ", ".join(f"{value}{'+' if open_end else ''}: {count}"
                     for (value, open_end), count in sorted(histogram.items()))


def check(figures, histograms, verdicts, bench, exit_code):
    faults = []

    if exit_code is not None and exit_code != 0:
        faults.append(f"the simulator exited with {exit_code}")
    if bench != ["BENCH PASS"]:
        faults.append(f"the bench printed {bench or 'no verdict'}, one BENCH PASS expected")

    # A failing bench still leaves the monitor's figures to judge, so only missing lines stop here.
    missing = []
    for name in FIGURES:
        if name not in figures:
            missing.append(f"figure {name} missing")
    for name in ("delivery_latency_max", "subdivision_step_max"):
        if name not in verdicts:
            missing.append(f"verdict for {name} missing")
    if missing:
        return faults + missing

    # Bounds
    if figures["delivery_latency_max"] > DELIVERY_BOUND:
        faults.append(f"delivery latency {figures['delivery_latency_max']} cycles, bound {DELIVERY_BOUND}")
    if figures["subdivision_step_max"] > STEP_BOUND:
        faults.append(f"subdivision step {figures['subdivision_step_max']} cycles, bound {STEP_BOUND}")

    # Counts
    if figures["delivery_jobs"] <= 0:
        faults.append("no job was measured")
    if figures["subdivision_nodes"] <= 0:
        faults.append("no node was measured")
    if figures["delivery_undelivered"] != 0:
        faults.append(f"{figures['delivery_undelivered']} accepted jobs never got a beat 0")
    if figures["delivery_jobs"] != figures["accepted_jobs"]:
        faults.append(f"{figures['accepted_jobs']} jobs accepted but {figures['delivery_jobs']} delivered")
    if figures["subdivision_open"] != 0:
        faults.append(f"{figures['subdivision_open']} nodes read but never written back")
    if figures["monitor_faults"] != 0:
        faults.append(f"{figures['monitor_faults']} monitor faults")

    # A workload that did not stream measures no bound. Nine jobs in ten must come in one run of
    # back-to-back acceptances.
    if 10 * figures["accepted_run_max"] < 9 * figures["accepted_jobs"]:
        faults.append(f"longest run of back-to-back acceptances {figures['accepted_run_max']} of "
                      f"{figures['accepted_jobs']} jobs, so the workload did not stream one job a cycle")

    # Histograms against the figures
    for name, count_figure, max_figure in (("delivery_latency", "delivery_jobs", "delivery_latency_max"),
                                           ("subdivision_step", "subdivision_nodes", "subdivision_step_max")):
        histogram = histograms[name]
        if sum(histogram.values()) != figures[count_figure]:
            faults.append(f"histogram {name} holds {sum(histogram.values())} entries, "
                          f"{count_figure} is {figures[count_figure]}")
        elif histogram:
            top, open_end = max(histogram)
            if top != figures[max_figure] and not (open_end and figures[max_figure] >= top):
                faults.append(f"histogram {name} ends at {top}, {max_figure} is {figures[max_figure]}")

    # Verdicts of the monitor
    for name, bound, own_fault in (("delivery_latency_max", DELIVERY_BOUND, "delivery"),
                                   ("subdivision_step_max", STEP_BOUND, "subdivision")):
        result, value, printed_bound = verdicts[name]
        if printed_bound != bound:
            faults.append(f"the monitor checks {name} against {printed_bound}, the bound is {bound}")
        if value != figures[name]:
            faults.append(f"the verdict for {name} reads {value}, the figure {figures[name]}")
        if result != "PASS":
            faults.append(f"the monitor failed {name}")

    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulation log")
    parser.add_argument("--exit-code", required=True, help="file that holds the simulator's exit code")
    parser.add_argument("--period-ns", type=float, help="the grade's clk period, which the bench must have run at")
    arguments = parser.parse_args()

    faults = []
    try:
        with open(arguments.exit_code, encoding="utf-8") as code_file:
            exit_code = int(code_file.read().strip())
    except (OSError, ValueError) as error:
        exit_code = None
        faults.append(f"exit code unreadable: {error}")
    try:
        figures, histograms, verdicts, bench, periods, parse_faults = read_log(arguments.log)
    except OSError as error:
        print(f"LATENCY CHECK FAIL: log unreadable: {error}")
        return 1
    faults += parse_faults
    if arguments.period_ns is not None:
        faults += check_period(periods, arguments.period_ns)
        print(f"{'clk_period_ns':24s} {', '.join(periods) or 'missing'}")
    faults += check(figures, histograms, verdicts, bench, exit_code)

    for name in ("delivery_latency", "subdivision_step"):
        print(f"{name} distribution (cycles: count): {histogram_text(histograms[name]) or 'none'}")
    for name in FIGURES:
        print(f"{name:24s} {figures.get(name, 'missing')}")

    if faults:
        for fault in faults:
            print(f"LATENCY CHECK FAIL: {fault}")
        return 1
    print(f"LATENCY CHECK PASS: delivery latency at most {figures['delivery_latency_max']} cycles "
          f"(bound {DELIVERY_BOUND}), subdivision step at most {figures['subdivision_step_max']} cycles "
          f"(bound {STEP_BOUND})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
