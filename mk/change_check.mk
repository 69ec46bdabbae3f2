# CHECKS OF THE CHANGE IN METAL ALONE
# The project's own checks of release 1.5's change of function in metal alone at the grade's top
# (run record Release 1.5: metal change of the TILE_EN guard), each on the changed top
# against its start, the grade's spared top:
#   change-spare-check   the spare check with the change's list of the spares that it uses
#   change-xor           the changed GDS against the start's: no base layer differs, nothing
#                        inside a tile instance differs, and the metal and via layers that differ
#                        are listed as the change's masks
#   change-hold          hold at FF and setup at SS through every net that the change routed
#                        again, beside the start's figures
# change-checks runs the three to their end and fails if one fails. change-checks-bad runs the
# bad inputs, each of which must fail for its own reason. The change stage's make include may set
# any variable below; where it names its stamp in CHANGE_STAMP, the checks make that first. The
# Makefile includes this file after mk/spare_check.mk, whose runs it shares.

# CHANGED TOP
# Its folder holds the DEF, GDS, netlist, constraints, chain report and change report, with the
# change's two lists: used_spares.txt (one spare a line) and rerouted_nets.txt (net, kind and
# reason a line; kinds new, branch, cut, moved and whole). '#' starts a comment in both. Its database is
# the flow variant changed.
CHANGE_DIR ?= $(TOP_BUILD)/changed
CHANGE_RESULTS ?= $(TOP_WORK)/results/asap7/$(TOP)/changed
CHANGE_ORFS ?= $(or $(TOP_CHANGE_ORFS),$(TOP_SPARE_ORFS) FLOW_VARIANT=changed)
CHANGE_USED ?= $(CHANGE_DIR)/used_spares.txt
CHANGE_REROUTED ?= $(CHANGE_DIR)/rerouted_nets.txt
CHANGE_STAMP ?=

# START
# The grade's spared top, in the flow variant spare
CHANGE_START_DIR ?= $(TOP_SPARED)
CHANGE_START_RESULTS ?= $(TOP_SPARE_RESULTS)
CHANGE_START_ORFS ?= $(TOP_SPARE_ORFS)

CHANGE_CHECK ?= $(BUILD)/change_check
CHANGE_CHECK_THREADS := 4

# The pool's flip-flops that the change leaves unused: the checks that count registers take these
# apart (SPARE_TOP_UNUSED_FLOPS), so a change that uses a spare flip-flop lowers their count.
CHANGE_UNUSED_FLOPS = $(shell echo $$(( $(SPARE_TOP_UNUSED_FLOPS) - $$(sed 's/\#.*//' $(CHANGE_USED) 2>/dev/null \
	| grep -c '^[[:space:]]*spare_g[0-9]*_DFF[0-9]*[[:space:]]*$$') )))

# The stage's stamp is made in a make of its own, so that a stage include read after this file can
# still name it.
change-stage:
	$(if $(strip $(CHANGE_STAMP)),$(MAKE) --no-print-directory $(CHANGE_STAMP) GRADE=$(GRADE),@true)

# Fails unless the run in folder $(1) ended with exit 0 and its log $(2) with no failed check
change_exit_ok = test "$$(cat $(1)/$(2).exit)" = 0 && grep -q '^[a-z ]*: [1-9][0-9]* passed, 0 failed' $(1)/$(2).log

# SPARE CHECK
# Both parts of the pool's check, the listed spares checked as used and the others as the pool.
CHANGE_SPARE_INPUTS = $(CHANGE_RESULTS)/6_final.odb $(CHANGE_RESULTS)/6_final.sdc $(CHANGE_DIR)/$(TOP).def \
	$(CHANGE_DIR)/$(TOP).v $(CHANGE_DIR)/scan_chains.rpt $(SPARE_TOP_GRID)

# $(1) the folder, $(2) the list of used spares
define change_spare_run
	$(call spare_check_run,$(1),$(CHANGE_ORFS),$(CHANGE_RESULTS)/6_final.odb,$(CHANGE_RESULTS)/6_final.sdc,\
		$(CHANGE_DIR)/$(TOP).def,$(CHANGE_DIR)/$(TOP).v,$(CHANGE_DIR)/scan_chains.rpt,$(SPARE_TOP_GRID),\
		$(SPARE_TOP_RADIUS_UM),$(SPARE_TOP_SHARE_MAX),$(2))
endef

change-spare-check: change-stage
	$(call check_inputs,$(CHANGE_SPARE_INPUTS) $(CHANGE_USED))
	$(call change_spare_run,$(CHANGE_CHECK)/spare,$(CHANGE_USED))
	$(call spare_check_verdict,$(CHANGE_CHECK)/spare,$(SPARE_TOP_NAME) changed)

# XOR
# GDS layers of ASAP7's metals and vias, M1 to M9 and V1 to V9, with their names; every other
# layer is a base layer. The eight tile instances are compared on every layer.
CHANGE_MASKS := 19:M1,21:V1,20:M2,25:V2,30:M3,35:V3,40:M4,45:V4,50:M5,55:V5,60:M6,65:V6,70:M7,75:V7,80:M8,85:V8,90:M9,95:V9
CHANGE_TILE_COUNT := 8

# $(1) the changed GDS, $(2) the folder
define change_xor_run
	python3 scripts/gds_xor.py --built $(1) --reference $(CHANGE_START_DIR)/$(TOP).gds --top $(TOP) \
		--metal $(CHANGE_MASKS) --tile-cell $(TILE) --tile-count $(CHANGE_TILE_COUNT) \
		--report $(2)/xor.rpt --added-out $(2)/added.gds > $(2)/xor.log 2>&1; echo $$? > $(2)/xor.exit
endef

change-xor: change-stage
	$(call check_inputs,$(CHANGE_DIR)/$(TOP).gds $(CHANGE_START_DIR)/$(TOP).gds)
	rm -rf $(CHANGE_CHECK)/xor
	mkdir -p $(CHANGE_CHECK)/xor
	$(call change_xor_run,$(CHANGE_DIR)/$(TOP).gds,$(CHANGE_CHECK)/xor)
	@grep -h '^XOR \|Error\|rror:' $(CHANGE_CHECK)/xor/xor.log || true
	@if test "$$(cat $(CHANGE_CHECK)/xor/xor.exit)" = 0 && grep -q '^XOR $(TOP) PASS$$' $(CHANGE_CHECK)/xor/xor.rpt; then \
		echo "CHANGE XOR $(SPARE_TOP_NAME) PASS: masks $$(sed -n 's/^XOR $(TOP) masks: //p' $(CHANGE_CHECK)/xor/xor.rpt)"; \
	else \
		echo "CHANGE XOR $(SPARE_TOP_NAME) FAIL (exit $$(cat $(CHANGE_CHECK)/xor/xor.exit))"; exit 1; \
	fi

# HOLD
# In each mode, the start's database gives its figures first, then the changed database's session
# prints both and judges. The DEF comparison gives the nets whose wiring differs, each of which the
# list must hold.
CHANGE_HOLD_MODES ?= func shift
CHANGE_HOLD_SDC_func = $(TOP_FUNC_SDC)
CHANGE_HOLD_SDC_shift = $(TOP_SHIFT_SDC)
CHANGE_HOLD_BAR_PS ?= 0
CHANGE_SETUP_BAR_PS ?= 0
CHANGE_HOLD_INPUTS = flow/common/change_hold.tcl scripts/route_diff.py \
	$(foreach results,$(CHANGE_RESULTS) $(CHANGE_START_RESULTS),$(addprefix $(results)/6_final.,odb sdc spef)) \
	$(CHANGE_DIR)/$(TOP).def $(CHANGE_START_DIR)/$(TOP).def $(foreach mode,$(CHANGE_HOLD_MODES),$(CHANGE_HOLD_SDC_$(mode)))

# $(1) the folder, $(2) the mode, $(3) the list of nets, $(4) the hold bar, $(5) the logs' stem in the flow
define change_hold_mode
	CHANGE_HOLD_ODB=$(abspath $(CHANGE_START_RESULTS))/6_final.odb \
	CHANGE_HOLD_SPEF=$(abspath $(CHANGE_START_RESULTS))/6_final.spef \
	CHANGE_HOLD_MODE=$(2) CHANGE_HOLD_SDC=$(abspath $(CHANGE_HOLD_SDC_$(2))) CHANGE_HOLD_NETS=$(abspath $(3)) \
	CHANGE_HOLD_FIGURES=$(abspath $(1))/start_$(2).txt \
		$(CHANGE_START_ORFS) NUM_CORES=$(CHANGE_CHECK_THREADS) run RUN_SCRIPT=$(abspath flow/common/change_hold.tcl) \
		RUN_LOG_NAME_STEM=$(5)_start_$(2) > $(1)/start_$(2).log 2>&1; echo $$? > $(1)/start_$(2).exit
	CHANGE_HOLD_ODB=$(abspath $(CHANGE_RESULTS))/6_final.odb CHANGE_HOLD_SPEF=$(abspath $(CHANGE_RESULTS))/6_final.spef \
	CHANGE_HOLD_MODE=$(2) CHANGE_HOLD_SDC=$(abspath $(CHANGE_HOLD_SDC_$(2))) CHANGE_HOLD_NETS=$(abspath $(3)) \
	CHANGE_HOLD_FIGURES=$(abspath $(1))/changed_$(2).txt CHANGE_HOLD_START=$(abspath $(1))/start_$(2).txt \
	CHANGE_HOLD_ROUTES=$(abspath $(1))/route_diff.rpt \
	CHANGE_HOLD_BAR_PS=$(strip $(4)) CHANGE_SETUP_BAR_PS=$(strip $(CHANGE_SETUP_BAR_PS)) \
		$(CHANGE_ORFS) NUM_CORES=$(CHANGE_CHECK_THREADS) run RUN_SCRIPT=$(abspath flow/common/change_hold.tcl) \
		RUN_LOG_NAME_STEM=$(5)_$(2) > $(1)/changed_$(2).log 2>&1; echo $$? > $(1)/changed_$(2).exit
endef

# $(1) the folder, $(2) the list of nets, $(3) the hold bar, $(4) the modes, $(5) the logs' stem
define change_hold_run
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/route_diff.py --start $(CHANGE_START_DIR)/$(TOP).def --built $(CHANGE_DIR)/$(TOP).def \
		--report $(1)/route_diff.rpt > $(1)/route_diff.log 2>&1; echo $$? > $(1)/route_diff.exit
	$(foreach mode,$(4),$(call change_hold_mode,$(1),$(mode),$(2),$(3),$(5))
	)
endef

change-hold: change-stage
	$(call check_inputs,$(CHANGE_HOLD_INPUTS) $(CHANGE_REROUTED))
	$(call change_hold_run,$(CHANGE_CHECK)/hold,$(CHANGE_REROUTED),$(CHANGE_HOLD_BAR_PS),$(CHANGE_HOLD_MODES),change_hold)
	@grep -h '^ROUTE DIFF' $(CHANGE_CHECK)/hold/route_diff.log || true
	@grep -h '^CHANGE \|^FAIL \|^Error\|ERROR' $(foreach mode,$(CHANGE_HOLD_MODES),$(CHANGE_CHECK)/hold/start_$(mode).log \
		$(CHANGE_CHECK)/hold/changed_$(mode).log) || true
	@grep -h '^CHANGE \|^PASS \|^FAIL ' $(foreach mode,$(CHANGE_HOLD_MODES),$(CHANGE_CHECK)/hold/changed_$(mode).log) \
		> $(CHANGE_CHECK)/hold/hold.rpt || true
	@if test "$$(cat $(CHANGE_CHECK)/hold/route_diff.exit)" = 0 \
		$(foreach mode,$(CHANGE_HOLD_MODES),&& $(call change_exit_ok,$(CHANGE_CHECK)/hold,start_$(mode)) \
		&& $(call change_exit_ok,$(CHANGE_CHECK)/hold,changed_$(mode))); then \
		echo "CHANGE HOLD $(SPARE_TOP_NAME) PASS"; \
	else \
		echo "CHANGE HOLD $(SPARE_TOP_NAME) FAIL"; exit 1; \
	fi

# ALL CHECKS
# Each runs to its end even where another fails.
change-checks:
	$(MAKE) --no-print-directory --keep-going change-spare-check change-xor change-hold GRADE=$(GRADE)

# BAD INPUTS
# Each must fail, and for its own reason: the spare check with the first used spare left out of
# the list, and with an unused spare added to it; the XOR with a square added on a base layer
# outside the tiles, and on M2 inside a tile instance; the hold check with a net that the design
# does not hold, with a hold bar above every real slack, and with a line that names no kind.
CHANGE_BAD := $(CHANGE_CHECK)/bad
CHANGE_BAD_BASE_LAYER := 7/0
CHANGE_BAD_TILE_LAYER := 20/0
CHANGE_BAD_HOLD_BAR_PS := 1000

# Passes when the named runs in folder $(1) failed ($(2), part names) with each expected check
# failing in each ($(3), check names separated by '|'); $(4) names the case.
define change_bad_verdict
	@grep -h '^FAIL ' $(addprefix $(1)/,$(addsuffix .log,$(2))) | cut -c1-200 || true
	@missed=""; \
	for part in $(2); do \
		test "$$(cat $(1)/$$part.exit)" != 0 || missed="$$missed $$part:exit"; \
		for name in $$(echo "$(3)" | tr ' |' '~ '); do \
			grep -q "^FAIL  $$(echo $$name | tr '~' ' '):" $(1)/$$part.log || missed="$$missed $$part:$$name"; \
		done; \
	done; \
	if [ -z "$$missed" ]; then \
		echo "CHANGE CHECK BAD INPUT $(4) PASS: fails as it must"; \
	else \
		echo "CHANGE CHECK BAD INPUT $(4) FAIL: not caught$$missed"; exit 1; \
	fi
endef

# The list without its first spare: the spare is in use but unlisted.
change-spare-check-bad-unlisted: change-stage
	$(call check_inputs,$(CHANGE_SPARE_INPUTS) $(CHANGE_USED))
	rm -rf $(CHANGE_BAD)/spare_unlisted
	mkdir -p $(CHANGE_BAD)/spare_unlisted
	awk '!done && /^[[:space:]]*spare_/ { done = 1; next } 1' $(CHANGE_USED) > $(CHANGE_BAD)/spare_unlisted/used.txt
	@! cmp -s $(CHANGE_USED) $(CHANGE_BAD)/spare_unlisted/used.txt || { echo "the list names no spare to leave out"; exit 1; }
	$(call change_spare_run,$(CHANGE_BAD)/spare_unlisted/check,$(CHANGE_BAD)/spare_unlisted/used.txt)
	$(call change_bad_verdict,$(CHANGE_BAD)/spare_unlisted/check,database layout,unlisted used spares,spare unlisted)

# The list with the first inverter of the pool that the change leaves unused: a listed spare still
# on its tie net, with no load.
change-spare-check-bad-tie: change-stage
	$(call check_inputs,$(CHANGE_SPARE_INPUTS) $(CHANGE_USED))
	rm -rf $(CHANGE_BAD)/spare_tie
	mkdir -p $(CHANGE_BAD)/spare_tie
	sed -e 's/#.*//' -e 's/[[:space:]]//g' -e '/^$$/d' $(CHANGE_USED) > $(CHANGE_BAD)/spare_tie/listed.txt
	grep -o 'spare_g[0-9]*_INV[0-9]*' $(CHANGE_DIR)/$(TOP).v | sort -u | grep -vxF -f $(CHANGE_BAD)/spare_tie/listed.txt \
		| head -1 > $(CHANGE_BAD)/spare_tie/spare.txt
	@test -s $(CHANGE_BAD)/spare_tie/spare.txt || { echo "no unused inverter to list"; exit 1; }
	cat $(CHANGE_USED) $(CHANGE_BAD)/spare_tie/spare.txt > $(CHANGE_BAD)/spare_tie/used.txt
	$(call change_spare_run,$(CHANGE_BAD)/spare_tie/check,$(CHANGE_BAD)/spare_tie/used.txt)
	$(call change_bad_verdict,$(CHANGE_BAD)/spare_tie/check,database layout,used spares,spare on its tie)

# $(1) the case, $(2) the layer, $(3) more words for the square's place, $(4) a line that the
# report must hold
define change_xor_bad
	$(call check_inputs,$(CHANGE_DIR)/$(TOP).gds $(CHANGE_START_DIR)/$(TOP).gds)
	rm -rf $(CHANGE_BAD)/xor_$(1)
	mkdir -p $(CHANGE_BAD)/xor_$(1)
	python3 tests/gds/add_polygon.py --in $(CHANGE_DIR)/$(TOP).gds --out $(CHANGE_BAD)/xor_$(1)/$(TOP).gds \
		--top $(TOP) --layer $(2) $(3)
	$(call change_xor_run,$(CHANGE_BAD)/xor_$(1)/$(TOP).gds,$(CHANGE_BAD)/xor_$(1))
	rm -f $(CHANGE_BAD)/xor_$(1)/$(TOP).gds
	@grep -h 'FAIL\|differ\|inside' $(CHANGE_BAD)/xor_$(1)/xor.log || true
	@if test "$$(cat $(CHANGE_BAD)/xor_$(1)/xor.exit)" = 1 && grep -q '^XOR $(TOP) FAIL$$' $(CHANGE_BAD)/xor_$(1)/xor.rpt \
		&& grep -q '$(4)' $(CHANGE_BAD)/xor_$(1)/xor.rpt; then \
		echo "CHANGE CHECK BAD INPUT xor $(1) PASS: fails as it must"; \
	else \
		echo "CHANGE CHECK BAD INPUT xor $(1) FAIL: not caught by its own test ($(4))"; exit 1; \
	fi
endef

change-xor-bad-base: change-stage
	$(call change_xor_bad,base,$(CHANGE_BAD_BASE_LAYER),,^XOR $(TOP) layer $(CHANGE_BAD_BASE_LAYER) (base): 1 differing)

# The square is on a metal layer, so only the tile instances' comparison may catch it.
change-xor-bad-tile: change-stage
	$(call change_xor_bad,tile,$(CHANGE_BAD_TILE_LAYER),--inside $(TILE),^XOR $(TOP) layer $(CHANGE_BAD_TILE_LAYER): 1 differing polygons inside)

# $(1) the case, $(2) a line added to the list, $(3) the hold bar, $(4) the check that must fail
define change_hold_bad
	$(call check_inputs,$(CHANGE_HOLD_INPUTS) $(CHANGE_REROUTED))
	rm -rf $(CHANGE_BAD)/hold_$(1)
	mkdir -p $(CHANGE_BAD)
	cp $(CHANGE_REROUTED) $(CHANGE_BAD)/hold_$(1).txt
	$(if $(2),echo '$(2)' >> $(CHANGE_BAD)/hold_$(1).txt)
	$(call change_hold_run,$(CHANGE_BAD)/hold_$(1),$(CHANGE_BAD)/hold_$(1).txt,$(3),func,change_hold_bad_$(1))
	$(call change_bad_verdict,$(CHANGE_BAD)/hold_$(1),changed_func,$(4),hold $(1))
endef

change-hold-bad-absent: change-stage
	$(call change_hold_bad,absent,change_check_absent_net branch a net that the design does not hold,$(CHANGE_HOLD_BAR_PS),nets)

change-hold-bad-bar: change-stage
	$(call change_hold_bad,bar,,$(CHANGE_BAD_HOLD_BAR_PS),hold)

change-hold-bad-line: change-stage
	$(call change_hold_bad,line,change_check_unread_line,$(CHANGE_HOLD_BAR_PS),list)

CHANGE_BAD_CASES := change-spare-check-bad-unlisted change-spare-check-bad-tie change-xor-bad-base \
	change-xor-bad-tile change-hold-bad-absent change-hold-bad-bar change-hold-bad-line

change-checks-bad:
	$(MAKE) --no-print-directory --keep-going $(CHANGE_BAD_CASES) GRADE=$(GRADE)

.PHONY: change-stage change-spare-check change-xor change-hold change-checks change-checks-bad $(CHANGE_BAD_CASES)
