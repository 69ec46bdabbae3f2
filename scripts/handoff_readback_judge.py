import argparse
import pathlib
import re
import sys

WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\]|^Warning( \d+)?:|: warning:", re.I)
ERROR = re.compile(r"^\[ERROR [A-Z]+-\d+\]|^Error( \d+)?:|: error:|^ERROR\b", re.I)
ROW = re.compile(r"\[row (\d+)\]")
MORE = re.compile(r"more like \[row (\d+)\]")

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="the load, as the record names it")
parser.add_argument("--log", required=True)
parser.add_argument("--status", required=True, help="a file that holds the tool's exit code")
parser.add_argument("--expect", required=True, help="a line that only a good load prints, as a regular expression")
parser.add_argument("--detail", default=r"^READBACK (?!problem)",
                    help="lines that the record keeps, as a regular expression")
parser.add_argument("--kit", action="append", default=[],
                    help="a path of the kit's own files: a warning that names it is the kit's")
parser.add_argument("--out", required=True)
args = parser.parse_args()

reasons = []
details = []
kit_warnings = 0

# LOG
log = pathlib.Path(args.log)
lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
if not lines:
    reasons.append(f"no log {args.log}")
status_file = pathlib.Path(args.status)
status = status_file.read_text().strip() if status_file.is_file() else ""
if status != "0":
    reasons.append(f"exit {status or 'unknown'}")

# A warning that names the kit is the kit's, and so is a count of more warnings of a kit warning's
# kind. Every other warning and every error fails the load.
kit_rows = set()
for line in lines:
    if line.startswith("READBACK problem: "):
        reasons.append(line[len("READBACK problem: "):].strip()[:300])
        continue
    if ERROR.search(line):
        reasons.append(line.strip()[:300])
        continue
    if not WARNING.search(line) and not MORE.search(line):
        if re.search(args.detail, line):
            details.append(line.strip()[:300])
        continue
    more = MORE.search(line)
    row = ROW.search(line)
    if more and more.group(1) in kit_rows:
        kit_warnings += 1
    elif not more and any(path in line for path in args.kit):
        kit_warnings += 1
        if row:
            kit_rows.add(row.group(1))
    else:
        reasons.append(line.strip()[:300])

if not any(re.search(args.expect, line) for line in lines):
    reasons.append(f"no line like '{args.expect}'")

# RESULT
verdict = "FAIL" if reasons else "PASS"
text = [f"{verdict} {args.name} (kit warnings {kit_warnings})"]
text += [f"    {line}" for line in details]
text += [f"    failed: {reason}" for reason in reasons[:12]]
if len(reasons) > 12:
    text.append(f"    failed: {len(reasons) - 12} more")
pathlib.Path(args.out).write_text("\n".join(text) + "\n")
print("\n".join(text))
