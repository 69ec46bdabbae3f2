-y rtl
-y models
+libext+.sv+.v
tests/tile/icg_model.sv
rtl/csc_pkg.sv
tests/band/band_smoke_tb.sv
