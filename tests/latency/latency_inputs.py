#!/usr/bin/env python3
"""Writes the file list of the latency run, optionally on a changed copy of the RTL."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


class ChangeError(Exception):
    pass


def replace_exactly(text, old, new, count=1):
    found = text.count(old)
    if found != count:
        raise ChangeError(f"{old.strip()!r} found {found} times, {count} expected")
    return text.replace(old, new)


# CHANGES
# Each one keeps the function and moves one timing, so only the latency figures tell them apart.

def crossbar_stage(rtl):
    """A register on the outputs of every tile port select (delivery one edge later)."""
    path = rtl / "csc_port_select.sv"
    text = path.read_text()
    head, separator, body = text.partition("\n);\n")
    if not separator:
        raise ChangeError("port list of csc_port_select not found")
    renamed = body
    for port, internal in (("beat_valid", "select_valid"), ("beat_index", "select_index"),
                           ("beat_data", "select_data")):
        renamed, count = re.subn(rf"\b{port}\b", internal, renamed)
        if count == 0:
            raise ChangeError(f"{port} not used in csc_port_select")
    declarations = ("\n  logic select_valid;\n  logic [1:0] select_index;\n  logic [BEAT_W-1:0] select_data;\n")
    stage = ("  // EXTRA PORT STAGE\n"
             "  always_ff @(posedge clk) begin\n"
             "    if (!reset_n) begin\n"
             "      beat_valid <= 1'b0;\n"
             "      beat_index <= 2'd0;\n"
             "    end else begin\n"
             "      beat_valid <= select_valid;\n"
             "      beat_index <= select_index;\n"
             "    end\n"
             "    beat_data <= select_data;\n"
             "  end\n\n"
             "endmodule")
    renamed = replace_exactly(renamed, "endmodule", stage)
    path.write_text(head + separator + declarations + renamed)


def loop_stage(rtl):
    """A second test register in the subdivision loop (children one cycle later)."""
    path = rtl / "csc_subdivide.sv"
    text = path.read_text()
    names = re.findall(r"^  logic (?:\[[^\]]*\] )?test_(\w+)_q;$", text, flags=re.M)
    if len(names) != 9:
        raise ChangeError(f"{len(names)} test register declarations found, 9 expected")
    text = re.sub(r"^(  logic (?:\[[^\]]*\] )?)test_(\w+)_q;$", r"\g<0>\n\1early_\2_q;", text, flags=re.M)
    text, count = re.subn(r"^(\s+)test_(\w+)_q <= ", r"\1early_\2_q <= ", text, flags=re.M)
    if count != 10:
        raise ChangeError(f"{count} test register loads found, 10 expected")
    loads = "".join(f"    test_{name}_q <= early_{name}_q;\n" for name in names if name != "valid")
    stage = ("  // EXTRA LOOP STAGE\n"
             "  always_ff @(posedge clk) begin\n"
             "    if (!reset_n) begin\n"
             "      test_valid_q <= 1'b0;\n"
             "    end else begin\n"
             "      test_valid_q <= early_valid_q;\n"
             "    end\n"
             f"{loads}"
             "  end\n\n"
             "  // STACK WRITE\n")
    text = replace_exactly(text, "  // STACK WRITE\n", stage)
    path.write_text(text)


def lost_slot(rtl):
    """The queue head is not read at a grant, so every dispatch loses the next slot."""
    path = rtl / "csc_job_queue.sv"
    text = path.read_text()
    text = replace_exactly(text, "assign read_enable = job_grant ? stored >= 7'd2 : stored >= 7'd1;",
                           "assign read_enable = job_grant ? 1'b0 : stored >= 7'd1;")
    path.write_text(text)


CHANGES = {"crossbar_stage": crossbar_stage, "loop_stage": loop_stage, "lost_slot": lost_slot}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description (JSON)")
    parser.add_argument("--extra", nargs="*", default=[], help="files after the bench's, in order")
    parser.add_argument("--out", required=True, help="folder for files.f and the changed copy")
    parser.add_argument("--change", choices=sorted(CHANGES), help="change to make in a copy of the RTL")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    files = design["files"] + design["bench"]["files"] + arguments.extra
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    if arguments.change:
        rtl = out / "rtl"
        if rtl.exists():
            shutil.rmtree(rtl)
        shutil.copytree("rtl", rtl)
        try:
            CHANGES[arguments.change](rtl)
        except ChangeError as error:
            print(f"change {arguments.change} not made: {error}")
            return 1
        files = [str(rtl / Path(name).name) if name.startswith("rtl/") else name for name in files]

    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        print(f"missing inputs: {' '.join(missing)}")
        return 1
    (out / "files.f").write_text("".join(f"{name}\n" for name in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
