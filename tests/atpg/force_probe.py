#!/usr/bin/env python3
import argparse
import pathlib

NETLIST = """module probe (a, b, clk, scan_en, test_mode, scan_in, scan_out, first_y, second_y, third_y);
 input a;
 input b;
 input clk;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output first_y;
 output second_y;
 output third_y;

 wire shared;

 BUFx2_ASAP7_75t_R driver (.A(a),
    .Y(shared));
 AND2x2_ASAP7_75t_R first (.A(shared),
    .B(b),
    .Y(first_y));
 AND2x2_ASAP7_75t_R second (.A(shared),
    .B(b),
    .Y(second_y));
 INVx1_ASAP7_75t_R third (.A(shared),
    .Y(third_y));
 SDFHx1_ASAP7_75t_R flop (.CLK(clk),
    .D(shared),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(scan_out[0]));
endmodule
"""

STIL = """STIL 1.0;

Signals {
    "clk" In; "scan_en" In; "test_mode" In;
    "scan_in[0]" In { ScanIn; }
    "scan_out[0]" Out { ScanOut; }
}

ScanStructures {
    ScanChain "chain0" {
        ScanLength 1;
        ScanIn "scan_in[0]";
        ScanOut "scan_out[0]";
        ScanInversion 1;
        ScanMasterClock "clk";
        ScanCells ! "flop" ;
    }
}

Procedures {
}
"""

FAULTS = """first/A 0 1
driver/Y 0 1
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "probe.v").write_text(NETLIST)
    (out / "plain.v").write_text(NETLIST.replace("module probe (", "module probe_plain (", 1))
    (out / "probe.stil").write_text(STIL)
    (out / "inject.txt").write_text(FAULTS)
    print(f"force_probe.py: probe netlist, STIL file and injection list in {out}")


if __name__ == "__main__":
    main()
