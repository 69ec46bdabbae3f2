#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCES = [
    ROOT / "tb" / "csc_model_pkg.sv",
    ROOT / "tb" / "csc_cases_pkg.sv",
    ROOT / "tests" / "model_vectors_tb.sv",
]
TOP = "model_vectors_tb"

# CASE KINDS, as numbered in csc_cases_pkg
KIND_CULLED = 0
KIND_MISS1 = 1
KIND_MISS2 = 2
KIND_MISS3 = 3
KIND_HIT3 = 4
KIND_DEEP = 5
KIND_NEAR = 6
KIND_RANDOM = 7
KIND_EDGE = 9
KIND_DIRECTED = 1000


# The arithmetic and the traversal are written here a second way, with
# Python integers, whose // is floor division and which never overflow, so the
# specification's widths only show at saturation and at the fields.

# FIELDS

def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_job(job):
    return {
        "seg_addr": bits(job, 0, 10),
        "tag": bits(job, 10, 28),
        "time": bits(job, 38, 12),
        "origin": [signed(bits(job, 50 + 16 * j, 16), 16) for j in range(3)],
        "rotation": [[signed(bits(job, 98 + 14 * (3 * i + j), 14), 14) for j in range(3)] for i in range(3)],
        "t_min": signed(bits(job, 224, 16), 16),
        "t_max": signed(bits(job, 240, 16), 16),
    }


def pack_job(fields):
    job = fields["seg_addr"] & 0x3FF
    job |= (fields["tag"] & ((1 << 28) - 1)) << 10
    job |= (fields["time"] & 0xFFF) << 38
    for j in range(3):
        job |= (fields["origin"][j] & 0xFFFF) << (50 + 16 * j)
    for i in range(3):
        for j in range(3):
            job |= (fields["rotation"][i][j] & 0x3FFF) << (98 + 14 * (3 * i + j))
    job |= (fields["t_min"] & 0xFFFF) << 224
    job |= (fields["t_max"] & 0xFFFF) << 240
    return job


def unpack_segment(segment):
    """Returns open[k][c] and close[k][c], c in (x, y, z, r)."""
    opened = [[signed(bits(segment, 96 * k + 12 * c, 12), 12) for c in range(4)] for k in range(4)]
    closed = [[signed(bits(segment, 96 * k + 48 + 12 * c, 12), 12) for c in range(4)] for k in range(4)]
    return opened, closed


def pack_segment(opened, closed):
    segment = 0
    for k in range(4):
        for c in range(4):
            segment |= (opened[k][c] & 0xFFF) << (96 * k + 12 * c)
            segment |= (closed[k][c] & 0xFFF) << (96 * k + 48 + 12 * c)
    return segment


def pack_result(tag, hit, t, u):
    return (tag & ((1 << 28) - 1)) | (hit << 28) | ((t & 0xFFFF) << 29) | ((u & 7) << 45)


def pack_beats(job, segment, pad):
    """Beats 0 to 3 as the tile ports of the interface description give them."""
    fields = unpack_job(job)
    beat0 = 0
    for j in range(3):
        beat0 |= (fields["origin"][j] & 0xFFFF) << (16 * j)
    for i in range(3):
        for j in range(3):
            beat0 |= (fields["rotation"][i][j] & 0x3FFF) << (48 + 14 * (3 * i + j))
    beat0 |= fields["time"] << 174
    beat1 = bits(segment, 0, 192)
    beat2 = bits(segment, 192, 192)
    beat3 = fields["tag"] | ((fields["t_min"] & 0xFFFF) << 28) | ((fields["t_max"] & 0xFFFF) << 44) | (pad << 60)
    return [beat0, beat1, beat2, beat3]


# ARITHMETIC

def sat16(value):
    return max(-32768, min(32767, value))


def interpolate(a, b, time):
    return a + ((b - a) * time) // 4096


def project(point, origin, rotation):
    v = [point[j] - origin[j] for j in range(3)]
    return [sat16(sum(rotation[i][j] * v[j] for j in range(3)) // 4096) for i in range(3)]


def root_points(fields, opened, closed):
    """Returns the root as four points [x, y, z, r]."""
    points = []
    for k in range(4):
        p = [interpolate(opened[k][c], closed[k][c], fields["time"]) for c in range(4)]
        points.append(project(p[:3], fields["origin"], fields["rotation"]) + [p[3]])
    return points


def slab(points, pad, t_min, t_max):
    columns = list(zip(*points))
    x, y, z, r = columns
    e = max(max(r), 0) + pad
    passed = (t_min <= t_max
              and min(x) - e <= 0 <= max(x) + e
              and min(y) - e <= 0 <= max(y) + e
              and min(z) - e <= t_max and max(z) + e >= t_min)
    t_lo = max(min(z) - e, t_min)
    if passed and not t_min <= t_lo <= t_max:
        raise SystemExit(f"FAIL: a passing node has t_lo {t_lo} outside {t_min}..{t_max}")
    return passed, t_lo


def halve(points):
    left, right = [], []
    for p0, p1, p2, p3 in zip(*points):
        mid = (p0 + 3 * p1 + 3 * p2 + p3) // 8
        left.append([p0, (p0 + p1) // 2, (p0 + 2 * p1 + p2) // 4, mid])
        right.append([mid, (p1 + 2 * p2 + p3) // 4, (p2 + p3) // 2, p3])
        if not min(p0, p1, p2, p3) <= min(left[-1] + right[-1]) <= max(left[-1] + right[-1]) <= max(p0, p1, p2, p3):
            raise SystemExit("FAIL: a child leaves the range of its parent")
    return [list(pt) for pt in zip(*left)], [list(pt) for pt in zip(*right)]


def cull(job, segment, pad):
    """Returns (hit, t, u, nodes) by recursion over the passing nodes."""
    fields = unpack_job(job)
    opened, closed = unpack_segment(segment)
    t_min, t_max = fields["t_min"], fields["t_max"]
    root = root_points(fields, opened, closed)
    leaves = []
    count = [0]

    def visit(points, depth, path):
        count[0] += 1
        for bit, child in enumerate(halve(points)):
            passed, t_lo = slab(child, pad, t_min, t_max)
            if not passed:
                continue
            if depth + 1 == 3:
                leaves.append((t_lo, 2 * path + bit))
            else:
                visit(child, depth + 1, 2 * path + bit)

    if slab(root, pad, t_min, t_max)[0]:
        visit(root, 0, 0)
    if leaves:
        t, u = min(leaves)
        return 1, t, u, count[0]
    return 0, t_max, 0, count[0]


def class_holds(kind, hit, nodes):
    if kind == KIND_CULLED:
        return hit == 0 and nodes == 0
    if kind in (KIND_MISS1, KIND_MISS2, KIND_MISS3):
        return hit == 0 and nodes == kind
    if kind == KIND_HIT3:
        return hit == 1 and nodes == 3
    if kind == KIND_DEEP:
        return hit == 1 and 4 <= nodes <= 7
    return True


# DIRECTED CASES

def read_case(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"([a-z_0-9]+)\s*=\s*(.+)", text)
        if not match:
            raise ValueError(f"{path.name}:{number}: cannot parse '{line}'")
        values[match.group(1)] = [int(word, 0) for word in match.group(2).split()]
    fields = {
        "seg_addr": values["seg_addr"][0],
        "tag": values["tag"][0],
        "time": values["time"][0],
        "origin": values["origin"],
        "rotation": [values["rotation"][3 * i:3 * i + 3] for i in range(3)],
        "t_min": values["t_min"][0],
        "t_max": values["t_max"][0],
    }
    opened = [values[f"open{k}"] for k in range(4)]
    closed = [values[f"close{k}"] for k in range(4)]
    expect = tuple(values[f"expect_{name}"][0] for name in ("hit", "t", "u", "nodes"))
    return pack_job(fields), pack_segment(opened, closed), values["pad"][0], expect


# SIMULATOR

def build_command(args, plusargs):
    files = [str(path) for path in SOURCES]
    if args.sim:
        return shlex.split(args.sim) + files + ["--top", TOP] + plusargs, None
    build = ROOT / "build" / "model" / "verilator"
    compile_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "--top", TOP,
                       "-Mdir", str(build), "-o", "model_vectors"] + files
    return [str(build / "model_vectors")] + plusargs, compile_command


def run_simulator(args, plusargs):
    command, compile_command = build_command(args, plusargs)
    if compile_command:
        built = subprocess.run(compile_command, capture_output=True, text=True)
        if built.returncode != 0:
            sys.stdout.write(built.stdout + built.stderr)
            raise SystemExit("FAIL: the vector program did not compile")
    ran = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    if ran.returncode != 0:
        sys.stdout.write(ran.stdout + ran.stderr)
        raise SystemExit(f"FAIL: the simulator exited with {ran.returncode}")
    return ran.stdout.splitlines()


# PARSER

HEX = r"[0-9a-f]+"
LINE_PATTERNS = {
    "VEC": re.compile(rf"VEC (\d+) ({HEX}) ({HEX}) ({HEX}) ([01]) ({HEX}) ([0-7]) (\d+) ({HEX})"),
    "PACK": re.compile("PACK" + rf" ({HEX})" * 16),
    "BEGIN": re.compile(r"BEGIN seed=(\d+) count=(\d+) directed=(\d+)"),
    "END": re.compile(r"END vectors=(\d+) packs=(\d+)"),
}
# The simulators' own closing lines, which are not the program's output.
SIMULATOR_LINES = [
    re.compile(r"- \S+:\d+: Verilog \$finish"),
    re.compile(r"- S i m u l a t i o n   R e p o r t: .*"),
    re.compile(r"- Verilator: .*"),
]


def parse(lines):
    records = []
    for number, line in enumerate(lines, 1):
        for name, pattern in LINE_PATTERNS.items():
            match = pattern.fullmatch(line)
            if match:
                records.append((number, name, match.groups()))
                break
        else:
            if any(pattern.fullmatch(line) for pattern in SIMULATOR_LINES):
                continue
            raise SystemExit(f"FAIL: line {number} does not parse: '{line}'")
    return records


# CHECK

def check(records, directed, flip):
    failures = 0
    names = [name for _, name, _ in records]
    if names.count("BEGIN") != 1 or names.count("END") != 1 or names[0] != "BEGIN" or names[-1] != "END":
        raise SystemExit("FAIL: the output needs one BEGIN line first and one END line last")
    begin = records[0][2]
    end = records[-1][2]
    vectors = [(number, groups) for number, name, groups in records if name == "VEC"]
    packs = [(number, groups) for number, name, groups in records if name == "PACK"]
    if int(end[0]) != len(vectors) or int(end[1]) != len(packs):
        raise SystemExit("FAIL: the END line does not count the lines printed")
    if int(begin[2]) != len(directed):
        raise SystemExit(f"FAIL: the program ran {begin[2]} directed cases of {len(directed)}")
    if len(vectors) != int(begin[1]) + int(begin[2]):
        raise SystemExit("FAIL: the number of vectors differs from the count asked for")
    seen = sorted(int(groups[0]) - KIND_DIRECTED for _, groups in vectors if int(groups[0]) >= KIND_DIRECTED)
    if seen != list(range(len(directed))):
        raise SystemExit("FAIL: the directed cases did not each come back once")

    kinds = {}
    for index, (number, groups) in enumerate(vectors):
        kind = int(groups[0])
        job, segment, pad = int(groups[1], 16), int(groups[2], 16), int(groups[3], 16)
        printed = (int(groups[4]), signed(int(groups[5], 16), 16), int(groups[6]), int(groups[7]))
        result = int(groups[8], 16)
        if index == flip:
            result ^= 1 << 30
        hit, t, u, nodes = cull(job, segment, pad)
        expected = pack_result(unpack_job(job)["tag"], hit, t, u)
        problems = []
        if printed != (hit, t, u, nodes):
            problems.append(f"model (hit, t, u, nodes) {printed}, script {(hit, t, u, nodes)}")
        if result != expected:
            problems.append(f"model result {result:012x}, script {expected:012x}")
        if kind < KIND_EDGE and not class_holds(kind, hit, nodes):
            problems.append(f"case of kind {kind} has hit {hit} and {nodes} nodes")
        if KIND_EDGE < kind < KIND_DIRECTED:
            problems.append(f"unknown kind {kind}")
        if kind >= KIND_DIRECTED:
            case_index = kind - KIND_DIRECTED
            if case_index >= len(directed):
                problems.append(f"directed case {case_index} was not sent")
            else:
                name, case_job, case_segment, case_pad, expect = directed[case_index]
                if (job, segment, pad) != (case_job, case_segment, case_pad):
                    problems.append(f"directed case {name} came back with other inputs")
                if printed != expect:
                    problems.append(f"directed case {name}: model {printed}, hand {expect}")
        if problems:
            failures += 1
            if failures <= 10:
                print(f"MISMATCH line {number}: " + "; ".join(problems))
        kinds[kind] = kinds.get(kind, 0) + 1

    for number, groups in packs:
        values = [int(word, 16) for word in groups]
        tag, seg_addr, time, t_min, t_max, origin, rotation = values[0:7]
        opened_word, closed_word, pad, job, segment = values[7:12]
        beats = values[12:16]
        fields = {
            "seg_addr": seg_addr, "tag": tag, "time": time,
            "origin": [signed(bits(origin, 16 * j, 16), 16) for j in range(3)],
            "rotation": [[signed(bits(rotation, 14 * (3 * i + j), 14), 14) for j in range(3)] for i in range(3)],
            "t_min": signed(t_min, 16), "t_max": signed(t_max, 16),
        }
        opened = [[signed(bits(opened_word, 48 * k + 12 * c, 12), 12) for c in range(4)] for k in range(4)]
        closed = [[signed(bits(closed_word, 48 * k + 12 * c, 12), 12) for c in range(4)] for k in range(4)]
        problems = []
        if pack_job(fields) != job:
            problems.append("job")
        if pack_segment(opened, closed) != segment:
            problems.append("segment")
        if beats != pack_beats(job, segment, pad):
            problems.append("beats")
        if problems:
            failures += 1
            print(f"MISMATCH line {number}: packed " + ", ".join(problems) + " differ")
    return failures, len(vectors), len(packs), kinds


def main():
    parser = argparse.ArgumentParser(
        description="Compares the reference model of the cull with a second implementation.")
    parser.add_argument("--sim", default=os.environ.get("CSC_SIM"),
                        help="simulator command that takes files, --top and plusargs (default: Verilator)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--flip", type=int, default=-1,
                        help="flip one bit of vector N's printed result, to see the check fail")
    parser.add_argument("--output", help="parse this file instead of running the simulator")
    args = parser.parse_args()

    # hand-computed cases against this script
    failures = 0
    directed = []
    for path in sorted((ROOT / "tests" / "cases").glob("model_*.txt")):
        job, segment, pad, expect = read_case(path)
        got = cull(job, segment, pad)
        if got != expect:
            failures += 1
            print(f"MISMATCH {path.name}: script {got}, hand {expect}")
        directed.append((path.stem, job, segment, pad, expect))
    if not directed:
        raise SystemExit("FAIL: no directed case found in tests/cases")

    build = ROOT / "build" / "model"
    build.mkdir(parents=True, exist_ok=True)
    memory = build / "directed.hex"
    with memory.open("w") as stream:
        for _, job, segment, pad, _ in directed:
            stream.write(f"{pad:03x}{segment:096x}{job:064x}\n")

    if args.output:
        lines = pathlib.Path(args.output).read_text().splitlines()
    else:
        plusargs = [f"+seed={args.seed}", f"+count={args.count}", f"+directed={len(directed)}",
                    f"+directed_file={memory}"]
        lines = run_simulator(args, plusargs)
    records = parse(lines)
    mismatches, vectors, packs, kinds = check(records, directed, args.flip)
    failures += mismatches
    summary = ", ".join(f"kind {kind}: {kinds[kind]}" for kind in sorted(kinds))
    print(f"vectors {vectors}, packs {packs}, directed {len(directed)} ({summary})")
    if failures:
        print(f"FAIL: {failures} mismatches")
        return 1
    print("PASS: the model and the script agree on every vector")
    return 0


if __name__ == "__main__":
    sys.exit(main())
