# Four-chip board simulation and strobe-to-update latency, both in Icarus

BUILD ?= build
SIMS_PYTHON ?= python3
SIMS_TIMEOUT ?= 900
SIMS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIMS_KIT_VERILOG := $(SIMS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIMS_RTL = $(shell $(SIMS_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIMS_MODELS := $(wildcard tb/models/*.v)
SIMS_LIBRARY = $(SIMS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIMS_KIT)/sg13g2_io/verilog/sg13g2_io.v
BOARD_NETLIST ?= rtl
BOARD_DIR := $(BUILD)/board$(if $(filter final,$(BOARD_NETLIST)),_final)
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
# BOARD_NETLIST=final runs the bench on the routed netlists of both levels, with the cell
# models that the scan flush builds from the kit's Liberty (tb/scan.mk). A netlist chip
# is slow in Icarus, so that run can be cut to fewer chips (BOARD_CHIPS), or split into
# the JTAG part (BOARD_ARGS=+jtag_only) and the ring part (BOARD_ARGS=+ring_only), run
# side by side, each with a log of its own (BOARD_LOG).
BOARD_CHIPS ?= 4
BOARD_ARGS ?=
BOARD_LOG ?= $(BOARD_DIR)/board.log

ifeq ($(filter rtl final,$(BOARD_NETLIST)),)
$(error BOARD_NETLIST must be rtl or final, not '$(BOARD_NETLIST)')
endif

ifeq ($(BOARD_NETLIST),final)
BOARD_TIMEOUT ?= 14400
BOARD_SOURCES = $(SCAN_DIR)/cells.v tb/scan/arx_scan_cells.v $(SIMS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(SIMS_MODELS) $(BUILD)/arx_xcorr/8_final.v $(BUILD)/arx_chip/8_final.v
BOARD_FLAGS :=
else
BOARD_TIMEOUT ?= $(SIMS_TIMEOUT)
BOARD_SOURCES = $(BOARD_DIR)/kit_cells.v $(SIMS_LIBRARY) $(SIMS_MODELS) $(SIMS_RTL)
BOARD_FLAGS := -DFUNCTIONAL
endif

# The BSDL's pin map is held to the pad list here, before any simulation.
$(BOARD_DIR)/bsdl.vh $(BOARD_DIR)/bsdl_pins.vh &: doc/arx_chip.bsd doc/pad_list.csv tb/board/bsdl_defines.py
	mkdir -p $(BOARD_DIR)
	$(SIMS_PYTHON) tb/board/bsdl_defines.py doc/arx_chip.bsd doc/pad_list.csv $(BOARD_DIR)/bsdl.vh \
	    $(BOARD_DIR)/bsdl_pins.vh

$(BOARD_DIR)/chips.stamp: FORCE
	@$(SIMS_PYTHON) scripts/stamp.py $@ -- $(BOARD_CHIPS)

$(BOARD_DIR)/sim: $(BOARD_SOURCES) $(BOARD_DIR)/bsdl.vh $(BOARD_DIR)/bsdl_pins.vh $(BOARD_DIR)/chips.stamp \
    tb/board/arx_board_tb.sv $(wildcard rtl/*.v) design.json
	iverilog -g2012 $(BOARD_FLAGS) -DBOARD_CHIPS=$(BOARD_CHIPS) -I$(BOARD_DIR) -o $@ -s arx_board_tb \
	    $(BOARD_SOURCES) tb/board/arx_board_tb.sv

board-sim: $(BOARD_DIR)/sim
	timeout $(BOARD_TIMEOUT) vvp -n $(BOARD_DIR)/sim $(BOARD_ARGS) > $(BOARD_LOG) 2>&1; \
	    status=$$?; cat $(BOARD_LOG); \
	    test $$status -eq 0 && grep -q '^BOARD PASS' $(BOARD_LOG)

# An open TAP link, one IDCODE bit inverted in the expectation, two boundary cells of the
# BSDL exchanged, an open ring link and one ring bit inverted on its way between two
# chips. Every run must fail on a check of its own, and a time-out does not count. A pad
# list with two leads exchanged must stop the BSDL's pin map. The runs need the whole
# bench on four chips, so they are made without BOARD_CHIPS or +jtag_only.
BOARD_BAD_RUNS := open_jtag=1 flip_idcode=37 swap_cells=8 open_ring=2 flip_ring=300

board-sim-bad: $(BOARD_DIR)/sim
	! $(SIMS_PYTHON) tb/board/bsdl_defines.py doc/arx_chip.bsd tests/cases/pad_list_bad/pad_list.csv \
	    $(BOARD_DIR)/bad.vh $(BOARD_DIR)/bad_pins.vh 2> $(BOARD_DIR)/bad_pins.log
	cat $(BOARD_DIR)/bad_pins.log; grep -q "pin map puts adc_clk on lead 10" $(BOARD_DIR)/bad_pins.log
	for run in $(BOARD_BAD_RUNS); do \
	    log=$(BOARD_DIR)/bad_$$run.log; \
	    if timeout $(BOARD_TIMEOUT) vvp -n $(BOARD_DIR)/sim +$$run $(BOARD_ARGS) > $$log 2>&1; then \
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
