# Scan shift simulation of the stitched netlists
# Any stage's netlist can be flushed by naming it, as in
# make scan-sim-xcorr XCORR_NETLIST=other.v XCORR_CHAINS=other_chains.txt.

BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB_TYP ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SCAN_DIR ?= $(BUILD)/scan
XCORR_NETLIST ?= $(BUILD)/arx_xcorr/8_final.v
XCORR_CHAINS ?= $(BUILD)/arx_xcorr/scan_chains.txt
CHIP_NETLIST ?= $(BUILD)/arx_chip/8_final.v
CHIP_CHAINS ?= $(BUILD)/arx_chip/scan_chains.txt

# Icarus keeps four states, so an unknown on a chain output is seen as such. Verilator
# (SCAN_SIM=verilator) is two-state and starts every flop from a random value instead.
SCAN_SIM ?= icarus
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 3600
SCAN_SEED ?= 1
SCAN_ARGS ?=

ifeq ($(filter icarus verilator,$(SCAN_SIM)),)
$(error SCAN_SIM must be icarus or verilator, not '$(SCAN_SIM)')
endif

SCAN_SMALL := tests/cases/scan_small
SCAN_BAD := tests/cases/scan_bad
SCAN_TB := tb/scan/arx_scan_cells.v tb/scan/arx_scan_tb.sv
SCAN_IO := $(KIT)/sg13g2_io/verilog/sg13g2_io.v
SCAN_SRAMS := $(wildcard tb/models/*.v)

.PHONY: scan-sim-xcorr scan-sim-chip scan-sim-small scan-sim-bad

# Cell models from the Liberty
# read_liberty cannot read the clock gates' state tables, so those two cells are written
# by hand in tb/scan/arx_scan_cells.v.
$(SCAN_DIR)/cells.v: $(STD_LIB_TYP)
	mkdir -p $(SCAN_DIR)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(STD_LIB_TYP); write_verilog -noattr $@.tmp"
	grep -q "^module sg13g2_sdfrbpq_1" $@.tmp && grep -q "^module sg13g2_dllrq_1" $@.tmp
	mv $@.tmp $@

# Simulator
SCAN_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top-module arx_scan_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ASSIGNIN -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique

ifeq ($(SCAN_SIM),verilator)
scan_compile = verilator $(SCAN_VERILATOR_FLAGS) -j $(SCAN_THREADS) --Mdir $(dir $(1))obj -o sim \
    $(2) $(SCAN_DIR)/cells.v $(SCAN_TB) $(SCAN_IO) $(SCAN_SRAMS) $(3) && cp $(dir $(1))obj/sim $(1)
scan_command = $(1) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED)
else
scan_compile = iverilog -g2012 -o $(1) -s arx_scan_tb $(2) $(SCAN_DIR)/cells.v $(SCAN_TB) \
    $(SCAN_IO) $(SCAN_SRAMS) $(3)
scan_command = vvp -n $(1)
endif

# One simulation build: $(1) name, $(2) defines, $(3) netlists, $(4) chain record and,
# at the top, the partition's record. Every flop in the record is probed by name, so
# the build fails on a name that the netlist does not have.
define scan_build

$(SCAN_DIR)/$(1)/sim.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(3) $(4) $(SCAN_TB) tb/scan/flop_probes.py $(SCAN_SRAMS) -- \
	    $(SCAN_SIM) $(2)

$(SCAN_DIR)/$(1)/sim: $(SCAN_DIR)/$(1)/sim.stamp $(SCAN_DIR)/cells.v
	rm -rf $(SCAN_DIR)/$(1)/obj
	$(PYTHON) tb/scan/flop_probes.py $(SCAN_DIR)/$(1)/scan_flops.vh $(4)
	$$(call scan_compile,$$@,$(2) -I$(SCAN_DIR)/$(1),$(3))

endef

$(eval $(call scan_build,xcorr,,$(XCORR_NETLIST),$(XCORR_CHAINS)))
$(eval $(call scan_build,chip,-DSCAN_CHIP,$(XCORR_NETLIST) $(CHIP_NETLIST),$(CHIP_CHAINS) $(XCORR_CHAINS)))
$(eval $(call scan_build,small_xcorr,,$(SCAN_SMALL)/arx_xcorr.v,$(SCAN_SMALL)/xcorr_scan_chains.txt))
$(eval $(call scan_build,small_chip,-DSCAN_CHIP,$(SCAN_SMALL)/arx_xcorr.v $(SCAN_SMALL)/arx_chip.v,\
    $(SCAN_SMALL)/chip_scan_chains.txt $(SCAN_SMALL)/xcorr_scan_chains.txt))
$(eval $(call scan_build,open_xcorr,,$(SCAN_BAD)/arx_xcorr.v,$(SCAN_SMALL)/xcorr_scan_chains.txt))
$(eval $(call scan_build,swapped_xcorr,,$(SCAN_SMALL)/arx_xcorr.v,$(SCAN_BAD)/xcorr_swapped_chains.txt))

# One flush: $(1) build, $(2) chain record, $(3) log name, $(4) plusargs. It leaves the
# simulator's exit status in $$status and its output in the log.
scan_flush = timeout $(SCAN_TIMEOUT) $(call scan_command,$(SCAN_DIR)/$(1)/sim) +chains=$(2) \
    +seed=$(SCAN_SEED) $(4) > $(SCAN_DIR)/$(1)/$(3).log 2>&1; status=$$?; cat $(SCAN_DIR)/$(1)/$(3).log
scan_passed = test $$status -eq 0 && grep -q "^scan flush PASS" $(SCAN_DIR)/$(1)/$(2).log

scan-sim-xcorr: $(SCAN_DIR)/xcorr/sim $(XCORR_CHAINS)
	$(call scan_flush,xcorr,$(XCORR_CHAINS),flush,$(SCAN_ARGS)); $(call scan_passed,xcorr,flush)

scan-sim-chip: $(SCAN_DIR)/chip/sim $(CHIP_CHAINS)
	$(call scan_flush,chip,$(CHIP_CHAINS),flush,$(SCAN_ARGS)); $(call scan_passed,chip,flush)

# Hand-stitched netlists of kit cells, which need no flow results
scan-sim-small: $(SCAN_DIR)/small_xcorr/sim $(SCAN_DIR)/small_chip/sim
	$(call scan_flush,small_xcorr,$(SCAN_SMALL)/xcorr_scan_chains.txt,flush,); \
	    $(call scan_passed,small_xcorr,flush)
	$(call scan_flush,small_chip,$(SCAN_SMALL)/chip_scan_chains.txt,flush,); \
	    $(call scan_passed,small_chip,flush)

# Each of these must fail, and for its own reason: a record that counts chain 2's end
# lockup as a flop, every expectation one cycle late, no record at all, a netlist whose
# chain 1 has an open scan input, and a record with two flops of chain 0 swapped.
SCAN_CLEAN = 'chain [013] length [0-9]+, [0-9]+ bits checked, 0 wrong, 0 unknown'

scan-sim-bad: $(SCAN_DIR)/small_xcorr/sim $(SCAN_DIR)/open_xcorr/sim $(SCAN_DIR)/swapped_xcorr/sim
	$(call scan_flush,small_xcorr,$(SCAN_BAD)/xcorr_scan_chains.txt,bad_length,); \
	    test $$status -ne 0 && grep -q "^scan flush FAIL" $(SCAN_DIR)/small_xcorr/bad_length.log \
	    && grep -Eq 'chain 2 length 4, [0-9]+ bits checked, [1-9][0-9]* wrong' $(SCAN_DIR)/small_xcorr/bad_length.log \
	    && test `grep -Ec $(SCAN_CLEAN) $(SCAN_DIR)/small_xcorr/bad_length.log` -eq 3
	$(call scan_flush,small_xcorr,$(SCAN_SMALL)/xcorr_scan_chains.txt,bad_offset,+wrong_length=1); \
	    test $$status -ne 0 && grep -q "^scan flush FAIL" $(SCAN_DIR)/small_xcorr/bad_offset.log \
	    && ! grep -q 'bits checked, 0 wrong' $(SCAN_DIR)/small_xcorr/bad_offset.log
	$(call scan_flush,small_xcorr,$(SCAN_BAD)/missing_scan_chains.txt,bad_missing,); \
	    test $$status -ne 0 && grep -q "cannot open chain record" $(SCAN_DIR)/small_xcorr/bad_missing.log
	$(call scan_flush,open_xcorr,$(SCAN_SMALL)/xcorr_scan_chains.txt,bad_open,); \
	    test $$status -ne 0 && grep -q "^scan flush FAIL" $(SCAN_DIR)/open_xcorr/bad_open.log \
	    && grep -Eq 'chain 1 length 3, [0-9]+ bits checked, ([1-9][0-9]* wrong|[0-9]+ wrong, [1-9])' \
	        $(SCAN_DIR)/open_xcorr/bad_open.log
	$(call scan_flush,swapped_xcorr,$(SCAN_BAD)/xcorr_swapped_chains.txt,bad_order,); \
	    test $$status -ne 0 && grep -q "^scan flush FAIL" $(SCAN_DIR)/swapped_xcorr/bad_order.log \
	    && grep -Eq 'chain 0 length 3, [0-9]+ bits checked, 0 wrong, 0 unknown, [0-9]+ flop values checked, [1-9]' \
	        $(SCAN_DIR)/swapped_xcorr/bad_order.log
	@echo "scan-sim-bad: 5 bad inputs failed as expected"

FORCE:
