`verilator_config

// No register holds hwdata[31:16], and BUSY and SEQ act as IDLE and NONSEQ, so these pins are never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/csc_ahb_slave.sv" -match "*'htrans'[0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csc_ahb_slave.sv" -match "*'hwdata'[31:16]*"
