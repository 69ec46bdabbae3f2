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
