# The bump feed points come from flow/begonia_csc/bumps.tcl, which writes them at the floorplan.
include = ["signoff/begonia_csc.limits.toml", "signoff/begonia_csc.power.toml"]
design = "designs/begonia_csc.json"

# The top is release 1.2's ECO on release 1.1's routed layout (the new RTL's synthesis and the
# patched layout), with the spare pool added to it as release 1.4's ECO. The pool's frozen check
# compares with its start, release 1.3's patched top, whose checksums make top-spare-start compares
# with release 1.3's record; release 1.2's frozen check against release 1.1 stands in that record.
[files]
synth = "build/begonia_csc/patch/synth/begonia_csc.v"
def = "build/begonia_csc/spared/begonia_csc.def"
gds = "build/begonia_csc/spared/begonia_csc.gds"

[frozen]
start = "build/begonia_csc/patched/begonia_csc.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_g*_DFF*"]
reason = "The pool of spare cells is the only change from the start: the pool's 48 flip-flops are clock pins on no clock tree, each with its clock on its group's tie-low net, and are listed so that they are not taken for added clock tree sinks."

[[mode]]
name = "func"
sdc = ["constraints/begonia_csc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/begonia_csc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "csc_tile"
lef = "build/csc_tile/spare_views/csc_tile.lef"
gds = "build/csc_tile/spared/csc_tile.gds"
lib = { slow = "build/csc_tile/spare_views/csc_tile_SS.lib", typical = "build/csc_tile/spare_views/csc_tile_TT.lib", fast = "build/csc_tile/spare_views/csc_tile_FF.lib" }

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite fixes the data bus at 32 bits and the registers use bits 15 to 0; htrans[0] only separates SEQ from NONSEQ and BUSY from IDLE, which the slave serves alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains 16 and 17 are stitched by location after global placement, so the RTL has the scan ports but not the top's own chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous compute reset, asserted at once and released through csc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronized reset follows the pin through the bypass mux, which the tester holds steady while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_cdc.request", "u_control.u_counter_cdc.request"]
reason = "four-phase requests from the fabric side, each into a two-flop csc_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_config_cdc.acknowledge", "u_control.u_counter_cdc.acknowledge", "u_control.reset_last_n"]
reason = "four-phase acknowledges and the compute reset status, each into a two-flop csc_sync on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.idle"]
reason = "whether jobs are in flight, from a clk flip-flop into the two-flop csc_sync u_control.u_idle_sync on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_config_cdc.holding_job_enable", "u_control.u_config_cdc.holding_tile_enable", "u_control.u_config_cdc.holding_padding"]
reason = "configuration holding register, stable while the request is high; the shadows load only while the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_counter_cdc.holding"]
reason = "counter holding register, stable while the acknowledge is high; the fabric copy loads through its clock gate only on the synchronized acknowledge"

[[rebuilt]]
committed = "signoff/begonia_csc.power.toml"
built = "build/begonia_csc/power/begonia_csc.power_sources.toml"
