# The bump feed points come from flow/begonia_csc/bumps.tcl, which writes them at the floorplan.
include = ["signoff/begonia_csc.limits.toml", "signoff/begonia_csc.power.toml"]
design = "designs/begonia_csc.json"

# The top is a full layout of rtl/ as it stands with the spare pool (make top-spare), and
# equivalence takes the synthesis of the same RTL.
[files]
synth = "build/begonia_csc/synth/begonia_csc.v"
def = "build/begonia_csc/spared/begonia_csc.def"
gds = "build/begonia_csc/spared/begonia_csc.gds"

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
