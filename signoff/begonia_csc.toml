include = "signoff/begonia_csc.limits.toml"
design = "designs/begonia_csc.json"

[files]
synth = "build/begonia_csc/synth/begonia_csc.v"
def = "build/begonia_csc/final/begonia_csc.def"
gds = "build/begonia_csc/final/begonia_csc.gds"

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
lef = "build/csc_tile/views/csc_tile.lef"
gds = "build/csc_tile/final/csc_tile.gds"
lib = { slow = "build/csc_tile/views/csc_tile_SS.lib", typical = "build/csc_tile/views/csc_tile_TT.lib", fast = "build/csc_tile/views/csc_tile_FF.lib" }

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite fixes the data bus at 32 bits and the registers use bits 15 to 0; htrans[0] only separates SEQ from NONSEQ and BUSY from IDLE, which the slave serves alike"
