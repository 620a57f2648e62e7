# Four-chip board simulation and strobe-to-update latency, both in Icarus

BUILD ?= build
SIMS_PYTHON ?= python3
SIMS_TIMEOUT ?= 900
SIMS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIMS_KIT_VERILOG := $(SIMS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIMS_RTL = $(shell $(SIMS_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIMS_MODELS := $(wildcard tb/models/*.v)
SIMS_LIBRARY = $(SIMS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIMS_KIT)/sg13g2_io/verilog/sg13g2_io.v
BOARD_DIR := $(BUILD)/board
LATENCY_DIR := $(BUILD)/latency

.PHONY: board-sim board-sim-bad latency latency-bad

# Icarus cannot read the kit's specify blocks, so the two kit cells that the RTL
# instantiates are copied without them.
$(BOARD_DIR)/kit_cells.v $(LATENCY_DIR)/kit_cells.v: %/kit_cells.v: $(SIMS_KIT_VERILOG)
	mkdir -p $*
	for cell in sg13g2_mux2_2 sg13g2_slgcp_1; do \
	    awk -v m="$$cell" '$$0 ~ "^module "m" " {p=1} p && /^[ \t]*specify/ {s=1} p && !s {print} p && /endspecify/ {s=0} p && /^endmodule/ {p=0}' $(SIMS_KIT_VERILOG); \
	done | sed 's/^\([ \t]*\)wire delayed_GATE, delayed_SCE, delayed_CLK;/\1wire delayed_GATE = GATE;\n\1wire delayed_SCE = SCE;\n\1wire delayed_CLK = CLK;/' > $@
	grep -q "module sg13g2_slgcp_1" $@ && grep -q "module sg13g2_mux2_2" $@ && ! grep -q specify $@

# board
$(BOARD_DIR)/bsdl.vh: doc/arx_chip.bsd tb/board/bsdl_defines.py
	mkdir -p $(BOARD_DIR)
	$(SIMS_PYTHON) tb/board/bsdl_defines.py doc/arx_chip.bsd $@

$(BOARD_DIR)/sim: $(BOARD_DIR)/kit_cells.v $(BOARD_DIR)/bsdl.vh tb/board/arx_board_tb.sv \
    $(wildcard rtl/*.v) $(SIMS_MODELS) design.json
	iverilog -g2012 -DFUNCTIONAL -I$(BOARD_DIR) -o $@ -s arx_board_tb $(BOARD_DIR)/kit_cells.v \
	    $(SIMS_LIBRARY) $(SIMS_MODELS) $(SIMS_RTL) tb/board/arx_board_tb.sv

board-sim: $(BOARD_DIR)/sim
	timeout $(SIMS_TIMEOUT) vvp -n $(BOARD_DIR)/sim > $(BOARD_DIR)/board.log 2>&1; \
	    status=$$?; cat $(BOARD_DIR)/board.log; \
	    test $$status -eq 0 && grep -q '^BOARD PASS' $(BOARD_DIR)/board.log

# An open TAP link, one IDCODE bit inverted in the expectation, an open ring link and
# one ring bit inverted on its way between two chips. Every run must fail on a check of
# its own, and a time-out does not count.
BOARD_BAD_RUNS := open_jtag=1 flip_idcode=37 open_ring=2 flip_ring=300

board-sim-bad: $(BOARD_DIR)/sim
	for run in $(BOARD_BAD_RUNS); do \
	    log=$(BOARD_DIR)/bad_$$run.log; \
	    if timeout $(SIMS_TIMEOUT) vvp -n $(BOARD_DIR)/sim +$$run > $$log 2>&1; then \
	        cat $$log; echo "board-sim-bad: +$$run passed"; exit 1; \
	    fi; \
	    echo "board-sim-bad: +$$run"; \
	    grep 'ERROR' $$log | grep -v 'time-out' && grep -q '^BOARD FAIL' $$log || { cat $$log; exit 1; }; \
	done

# latency
LATENCY_CASE ?= workload

$(LATENCY_DIR)/sim: $(LATENCY_DIR)/kit_cells.v tb/latency/arx_latency_tb.sv $(wildcard rtl/*.v) \
    $(SIMS_MODELS) design.json
	iverilog -g2012 -DFUNCTIONAL -o $@ -s arx_latency_tb $(LATENCY_DIR)/kit_cells.v \
	    $(SIMS_LIBRARY) $(SIMS_MODELS) $(SIMS_RTL) tb/latency/arx_latency_tb.sv

latency: $(LATENCY_DIR)/sim
	timeout $(SIMS_TIMEOUT) vvp -n $(LATENCY_DIR)/sim +case=tests/cases/$(LATENCY_CASE) \
	    > $(LATENCY_DIR)/latency.log 2>&1; \
	    status=$$?; cat $(LATENCY_DIR)/latency.log; \
	    test $$status -eq 0 && grep -q '^LATENCY PASS' $(LATENCY_DIR)/latency.log

# A limit below the measured 18 cycles, and a stream cut off after 2,000 words, well
# before the first processed strobe at sample 74. Neither may fail by a time-out.
LATENCY_BAD_RUNS := latency_limit=17 adc_words=2000

latency-bad: $(LATENCY_DIR)/sim
	for run in $(LATENCY_BAD_RUNS); do \
	    log=$(LATENCY_DIR)/bad_$$run.log; \
	    if timeout $(SIMS_TIMEOUT) vvp -n $(LATENCY_DIR)/sim +case=tests/cases/$(LATENCY_CASE) \
	        +$$run > $$log 2>&1; then \
	        cat $$log; echo "latency-bad: +$$run passed"; exit 1; \
	    fi; \
	    echo "latency-bad: +$$run"; \
	    grep 'ERROR' $$log | grep -v 'time-out' && grep -q '^LATENCY FAIL' $$log || { cat $$log; exit 1; }; \
	done
