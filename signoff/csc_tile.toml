include = "signoff/csc_tile.limits.toml"
design = "designs/csc_tile.json"

[files]
synth = "build/csc_tile/synth/csc_tile.v"
def = "build/csc_tile/spared/csc_tile.def"
gds = "build/csc_tile/spared/csc_tile.gds"

# The spare stage is an ECO on release 1.3's routed layout, its start: every start cell keeps
# its place, and the pool's cells are the only cells added.
[frozen]
start = "build/csc_tile/final/csc_tile.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_g*_DFF*"]
reason = "The pool of spare cells is the only change from the start: the pool's 24 flip-flops are clock pins on no clock tree, each with its clock on its group's tie-low net, and are listed so that they are not taken for added clock tree sinks."

[[mode]]
name = "func"
sdc = ["constraints/csc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csc_tile_shift.sdc"]

# Tile port budgets are the project's, derived from the routed top: the band's
# beats reach the tile pins at most 890 ps after the tile's mean clock arrival
# and it needs the tile's outputs at most 687 ps before the next edge. scan_en
# and test_mode are held steady in every mode and take a budget of their own.
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
input_ns = [0.0, 0.800]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.950]
output_ns = [-0.025, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, so the synthesized netlist leaves scan_in unread and scan_out tied low"
