#!/usr/bin/env python3
"""Reads one proof's exit code, log and report, and writes result_VARIANT.txt beside them."""

import json
import os
import sys

PASS_LINE = "Verdict: EQUIVALENT (exit 0)"
HELD = "inputs held at constants: "
EXIT_WORDS = {1: "differs", 2: "undecided", 3: "refused", 4: "refused", 5: "error", 124: "time-out"}


def points_problems(report, expected):
    problems = []
    counted = report.get("counted", {})
    compared = counted.get("outputs_compared")
    if compared != expected:
        problems.append(f"{compared} outputs compared, {expected} in the cone")
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        role = design.get("role", "?")
        if points.get("collected") != expected or points.get("common") != expected:
            problems.append(f"{role}: {points.get('collected')} points collected, {points.get('common')} common")
        for key in ("one_sided", "open", "broken", "cell_mismatch", "pass_through"):
            if points.get(key):
                problems.append(f"{role}: {key} {points[key]}")
        for key, count in points.get("skipped", {}).items():
            if count:
                problems.append(f"{role}: {count} points skipped as {key}")
        if design.get("free_variables", {}).get("one_sided"):
            problems.append(f"{role}: one-sided inputs")
    if any(counted.get("instances_dropped", [0, 0])):
        problems.append(f"instances dropped {counted.get('instances_dropped')}")
    if counted.get("sinks_let_off"):
        problems.append(f"{counted['sinks_let_off']} sinks let off")
    return problems


def main():
    folder, variant, expected = sys.argv[1], sys.argv[2], int(sys.argv[3])
    result = {"verdict": "error", "detail": "no exit code"}
    exit_path = os.path.join(folder, f"exit_{variant}")
    if os.path.exists(exit_path):
        code = int(open(exit_path).read().strip() or 5)
        log_path = os.path.join(folder, f"run_{variant}.log")
        log = open(log_path).read() if os.path.exists(log_path) else ""
        report = {}
        report_path = os.path.join(folder, f"report_{variant}.json")
        if os.path.exists(report_path):
            try:
                report = json.load(open(report_path))
            except ValueError:
                report = {}
        held = [text[len(HELD):] for text in report.get("assumes", []) if text.startswith(HELD)]
        result["held"] = " ".join(held[0].replace(",", " ").split()) if held else "none"
        result["seconds"] = f"{report.get('resources', {}).get('wall_s', 0):.1f}"
        result["compared"] = str(report.get("counted", {}).get("outputs_compared"))
        if code == 0:
            problems = []
            if PASS_LINE not in log:
                problems.append("exit 0 without the pass line")
            if report.get("verdict") != "EQUIVALENT":
                problems.append(f"report verdict {report.get('verdict')}")
            problems += points_problems(report, expected)
            if problems:
                result["detail"] = "; ".join(problems)
            else:
                result["verdict"] = "proven"
                result["detail"] = "equivalent"
        else:
            result["verdict"] = EXIT_WORDS.get(code, "error")
            why = report.get("why") or (log.strip().splitlines() or ["no log"])[-1][-200:]
            result["detail"] = f"exit {code}: {why}"
    with open(os.path.join(folder, f"result_{variant}.txt"), "w") as handle:
        for key, value in result.items():
            handle.write(f"{key} {value}\n")


if __name__ == "__main__":
    main()
