# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version)
SYNTH_THREADS := $(THREADS)
SYNTH_EFFORT := high
SYNTH_TCL := tools/synth.tcl
SYNTH_SDC_DIR := /opt/signoff

# The run record turns a constraint that fails to apply, or a missing input, into a failed run.
SYNTH_RUN = $(SYNTH_TOOL) --run-record $(1) $(SYNTH_TCL)

# PLACE AND ROUTE
# The flow's OpenROAD steps run on the router, which takes OpenROAD's commands.
PNR_EXE := $(shell command -v laypnr)
PNR_VERSION := $(shell $(PNR_EXE) -version)
PNR_THREADS := $(THREADS)

# SIMULATION AND EQUIVALENCE
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_EXE) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions
