# Memory BIST through the TAP in Icarus, on the final netlists or the RTL
# make bist-record BIST_NETLIST=rtl runs the same cases on the RTL.

BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys

BIST_NETLIST ?= final
BIST_CHIP_NETLIST ?= $(BUILD)/arx_chip/8_final.v
BIST_XCORR_NETLIST ?= $(BUILD)/arx_xcorr/8_final.v
BIST_JOBS ?= 2
BIST_TIMEOUT ?= 1800
BIST_DIR := $(BUILD)/bist/$(BIST_NETLIST)

ifeq ($(BIST_NETLIST),final)
BIST_DESIGN = $(BIST_XCORR_NETLIST) $(BIST_CHIP_NETLIST)
else ifeq ($(BIST_NETLIST),rtl)
BIST_DESIGN = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
else
$(error BIST_NETLIST must be final or rtl, not '$(BIST_NETLIST)')
endif

BIST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BIST_CELL_LIB := $(BIST_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BIST_IO := $(BIST_KIT)/sg13g2_io/verilog/sg13g2_io.v
BIST_MODELS := $(wildcard tb/models/*.v)
BIST_TB := tb/scan/arx_scan_cells.v tb/bist/arx_bist_tb.sv

.PHONY: bist-record bist-record-bad bist-runs bist-runs-bad

# Cell models from the Liberty, as for the scan flush
# Icarus skips part of the kit's specify blocks, and the Liberty functions keep the
# flops free of zero-delay races along the clock tree. The clock gates and bond pads
# come from tb/scan/arx_scan_cells.v.
$(BUILD)/bist/cells.v: $(BIST_CELL_LIB)
	mkdir -p $(BUILD)/bist
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(BIST_CELL_LIB); write_verilog -noattr $@.tmp"
	grep -q "^module sg13g2_sdfrbpq_1" $@.tmp && grep -q "^module sg13g2_dllrq_1" $@.tmp
	mv $@.tmp $@

# Simulator
# The stamp follows the content of the netlists, so any build of them is simulated.
$(BIST_DIR)/sim.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BIST_DESIGN) $(BIST_TB) $(BIST_MODELS) tb/bist.mk -- $(BIST_NETLIST)

$(BIST_DIR)/sim: $(BIST_DIR)/sim.stamp $(BUILD)/bist/cells.v
	iverilog -g2012 -DARX_SRAM_FAULT_SELECT -o $@ -s arx_bist_tb $(BUILD)/bist/cells.v $(BIST_IO) \
	    $(BIST_TB) $(BIST_MODELS) $(BIST_DESIGN)

# Runs
# One clean run, then a stuck bit in one macro of each kind. Seen on both ports, a fault
# must be reported on port A, which is tested first; seen on port B reads alone, on
# port B. The expected figures are the bench's own plusargs, never read from the model.
BIST_RUNS := clean buffer_a buffer_b filter_a filter_b snr

BIST_ARGS_clean :=
BIST_ARGS_buffer_a := +sram_fault_tp512x32=421 '+sram_fault_instance=g_macro[5].' \
    +fault_macro=5 +fault_port=0 +fault_address=421
BIST_ARGS_buffer_b := +sram_fault_tp512x32=138 +sram_fault_port_tp512x32=b \
    '+sram_fault_instance=g_macro[5].' +fault_macro=5 +fault_port=1 +fault_address=138
BIST_ARGS_filter_a := +sram_fault_tp256x32=203 +sram_fault_instance=u_mfilter. \
    +fault_macro=8 +fault_port=0 +fault_address=203
BIST_ARGS_filter_b := +sram_fault_tp256x32=77 +sram_fault_port_tp256x32=b +sram_fault_instance=u_mfilter. \
    +fault_macro=8 +fault_port=1 +fault_address=77
BIST_ARGS_snr := +sram_fault_sp64x64=45 +sram_fault_instance=u_snr. \
    +fault_macro=10 +fault_port=0 +fault_address=45

# A fault at 421 expected at 420, the same fault expected in buffer macro 4, and a
# cycle limit of 10,000, below the 10,240 cycles of the March test alone
BIST_BAD_RUNS := bad_address bad_macro bad_limit

BIST_ARGS_bad_address := +sram_fault_tp512x32=421 '+sram_fault_instance=g_macro[5].' \
    +fault_macro=5 +fault_port=0 +fault_address=420
BIST_ARGS_bad_macro := +sram_fault_tp512x32=421 '+sram_fault_instance=g_macro[5].' \
    +fault_macro=4 +fault_port=0 +fault_address=421
BIST_ARGS_bad_limit := +cycle_limit=10000

BIST_ERROR_bad_address := ERROR macro 5 failed on port A at 421, expected port A at 420
BIST_ERROR_bad_macro := ERROR macro 4 passed, expected a failure
BIST_ERROR_bad_limit := ERROR not done 10[0-9]* core cycles after Update-IR

# One run: the log is kept as $@.tmp, and renamed only when the run passed.
$(BIST_DIR)/%.log: $(BIST_DIR)/sim
	@echo "bist: run $* on $(BIST_NETLIST)"
	@start=$$(date +%s); \
	timeout $(BIST_TIMEOUT) vvp -n $< +netlist=$(BIST_NETLIST) $(BIST_ARGS_$*) > $@.tmp 2>&1; \
	status=$$?; \
	echo "run $*: vvp exit $$status after $$(( $$(date +%s) - start )) s wall time" >> $@.tmp; \
	if test $$status -eq 0 && grep -q '^BIST PASS' $@.tmp && ! grep -q 'ERROR' $@.tmp; then \
	    mv $@.tmp $@; \
	else \
	    cat $@.tmp; echo "bist: run $* failed"; exit 1; \
	fi

# Each must fail on its own check, and a time-out does not count.
$(BIST_DIR)/%.bad: $(BIST_DIR)/sim
	@echo "bist: run $* on $(BIST_NETLIST), which must fail"
	@start=$$(date +%s); \
	timeout $(BIST_TIMEOUT) vvp -n $< +netlist=$(BIST_NETLIST) $(BIST_ARGS_$*) > $@.tmp 2>&1; \
	status=$$?; \
	echo "run $*: vvp exit $$status after $$(( $$(date +%s) - start )) s wall time" >> $@.tmp; \
	if test $$status -ne 0 || ! grep -q '^BIST FAIL' $@.tmp || grep -q 'time-out' $@.tmp \
	    || ! grep -q '$(BIST_ERROR_$*)' $@.tmp; then \
	    cat $@.tmp; echo "bist: run $* did not fail on its own check"; exit 1; \
	fi; \
	mv $@.tmp $@

bist-runs: $(foreach run,$(BIST_RUNS),$(BIST_DIR)/$(run).log)
bist-runs-bad: $(foreach run,$(BIST_BAD_RUNS),$(BIST_DIR)/$(run).bad)

# Record
# The runs go $(BIST_JOBS) at a time, each a single-threaded vvp.
bist-record: $(BIST_DIR)/sim
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j$(BIST_JOBS) bist-runs BIST_NETLIST=$(BIST_NETLIST)
	@{ \
	    echo "netlist: $(BIST_NETLIST)"; \
	    echo "commit: $$(git rev-parse --short HEAD)$$(git status --porcelain -- rtl tb | grep -q . && echo ', with local changes in rtl or tb')"; \
	    for file in $(filter %.v,$(BIST_DESIGN)); do \
	        test "$(BIST_NETLIST)" = rtl || echo "$$file: sha256 $$(sha256sum $$file | cut -c1-16), $$(date -r $$file '+%F %T')"; \
	    done; \
	    for run in $(BIST_RUNS); do \
	        echo; echo "run $$run"; \
	        grep -E '^(expecting|done read|not done|status|BIST|run )|^ +[0-9]+  .* fail ' $(BIST_DIR)/$$run.log; \
	    done; \
	} > $(BIST_DIR)/bist_record.txt
	cat $(BIST_DIR)/bist_record.txt

bist-record-bad: $(BIST_DIR)/sim
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j$(BIST_JOBS) bist-runs-bad BIST_NETLIST=$(BIST_NETLIST)
	@echo "bist-record-bad: $(words $(BIST_BAD_RUNS)) bad runs failed on their own checks"

FORCE:
