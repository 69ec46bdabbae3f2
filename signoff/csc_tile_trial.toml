include = "signoff/csc_tile.limits.toml"
design = "designs/csc_tile.json"

[files]
synth = "build/csc_tile/synth/csc_tile.v"
def = "build/csc_tile/trial/csc_tile.def"
gds = "build/csc_tile/trial/csc_tile.gds"

# Release 1.4's metal-only trial, which does not ship: a change on the spared tile (make trial-tile)
# that must leave its base layers, ports, pins and outline as they are.
[frozen]
start = "build/csc_tile/spared/csc_tile.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "Metal-only trial on the spared tile: the loads of the NOR2 _24795_ move onto the spare spare_g12_NOR1, the same master (NOR2x1, RVT) 2.6 um away in group 12, so the change needs no new cell and holds its timing on wire alone; _24795_ feeds one input of an OA331 gate, with 716 ps of setup slack at the spared layout's final timing. The spare's inputs leave its group's tie net for the gate's input nets, the gate stays in place unloaded, and only wires and vias change."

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
