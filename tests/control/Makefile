# Run from the repository root: make -f tests/control/Makefile
BUILD := build/control
VERILATOR := verilator
SEEDS := 1 2 3 4
HCLK_PS := 2500 2503 2497

# The cell model's latch makes a gate enable look like an asynchronous control to the linter
lint:
	$(VERILATOR) --lint-only -Wall --timescale 1ps/1ps --top-module csc_control tests/control/lint.vlt \
		$(filter-out tests/tile/%,$(shell cat tests/control/files.f)) tests/tile/icg_model.sv -Wno-DECLFILENAME \
		-Wno-SYNCASYNCNET

$(BUILD)/obj/Vcsc_control_tb: tests/control/files.f tests/control/csc_control_tb.sv $(shell cat tests/control/files.f)
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module csc_control_tb -Mdir $(BUILD)/obj tests/control/lint.vlt -f tests/control/files.f \
		tests/control/csc_control_tb.sv

$(BUILD)/counter/Vcsc_event_counter_tb: rtl/csc_event_counter.sv tests/control/csc_event_counter_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing --assert --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module csc_event_counter_tb -Mdir $(BUILD)/counter $^

# Every run must print BENCH PASS
bench: $(BUILD)/obj/Vcsc_control_tb $(BUILD)/counter/Vcsc_event_counter_tb
	$(BUILD)/counter/Vcsc_event_counter_tb | grep -qx "BENCH PASS"
	for seed in $(SEEDS); do \
		for period in $(HCLK_PS); do \
			$(BUILD)/obj/Vcsc_control_tb +seed=$$seed +hclk_ps=$$period | grep -qx "BENCH PASS" || \
				{ echo "seed $$seed hclk $$period failed"; exit 1; }; \
		done; \
	done

.PHONY: lint bench
