# PICTURES
# The routed top for the README and the routed tile for runs/, drawn from each level's final GDS,
# the spare stage's, with the spare pool's groups marked.
# The memories are empty cells in the merged GDS, so their outlines come from the kit's LEF.
# Each picture names the run that built its GDS: give TOP_PICTURE_RUN and TILE_PICTURE_RUN
# when the build is older than the checkout.
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PICTURE_MEMORY_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

TOP_PICTURE_GDS ?= $(BUILD)/begonia_csc/spared/begonia_csc.gds
TILE_PICTURE_GDS ?= $(BUILD)/csc_tile/spared/csc_tile.gds
TOP_PICTURE ?= doc/layout.png
TILE_PICTURE ?= runs/layout-csc_tile.png
TOP_PICTURE_RUN ?= commit $(shell git rev-parse --short HEAD)
TILE_PICTURE_RUN ?= commit $(shell git rev-parse --short HEAD)

pictures: top-picture tile-picture

top-picture:
	@test -f $(TOP_PICTURE_GDS) || { echo "missing $(TOP_PICTURE_GDS): build the top's final layout first"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py top --gds $(TOP_PICTURE_GDS) \
		$(addprefix --lef ,$(PICTURE_MEMORY_LEFS)) --width 1000 \
		--note "final GDS" --note "$(TOP_PICTURE_RUN)" --out $(TOP_PICTURE)

tile-picture:
	@test -f $(TILE_PICTURE_GDS) || { echo "missing $(TILE_PICTURE_GDS): build the tile's final layout first"; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py tile --gds $(TILE_PICTURE_GDS) --width 800 \
		--note "final GDS" --note "$(TILE_PICTURE_RUN)" --out $(TILE_PICTURE)

.PHONY: pictures top-picture tile-picture
