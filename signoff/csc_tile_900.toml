include = "signoff/csc_tile_900.limits.toml"
design = "designs/csc_tile_900.json"

[files]
synth = "build/900/csc_tile/synth/csc_tile.v"
def = "build/900/csc_tile/spared/csc_tile.def"
gds = "build/900/csc_tile/spared/csc_tile.gds"

# The spare stage is an ECO on release 1.3's routed layout, its start: every start cell keeps
# its place, and the pool's cells are the only cells added.
[frozen]
start = "build/900/csc_tile/final/csc_tile.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_g*_DFF*"]
reason = "The pool of spare cells is the only change from the start: the pool's 24 flip-flops are clock pins on no clock tree, each with its clock on its group's tie-low net, and are listed so that they are not taken for added clock tree sinks."

[[mode]]
name = "func"
sdc = ["constraints/csc_tile_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_tile_900_shift.sdc"]

# Tile port budgets are the project's. At 900 MHz the tile keeps the share of
# the period that it needs inside at 800 MHz and the band takes the 139 ps that
# the period loses, until the 900 MHz top gives figures of its own. scan_en and
# test_mode are held steady in every mode and take a budget of their own.
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
input_ns = [0.0, 0.661]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.811]
output_ns = [-0.025, 0.661]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, so the synthesized netlist leaves scan_in unread and scan_out tied low"
