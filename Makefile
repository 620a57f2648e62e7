# Promontory-ARX implementation flow

NUM_THREADS ?= 6
RTL_DIR ?= rtl
BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The standard cells' Liberty is the OpenROAD platform's copy (release 0.1.3), the one that
# sign-off reads, because the kit's own (release 0.1.4) times late paths about 3% slower.
STD_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
STD_LIB_SLOW := $(STD_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_TYP := $(STD_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
STD_LIB_FAST := $(STD_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SC_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The kit ships no bond pad view, so the one of its OpenROAD platform is read in place.
BONDPAD_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
RC_TCL := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
SRAM_LIBS_SLOW := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LIBS_TYP := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
SRAM_LIBS_FAST := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
IO_LEF := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
IO_LIB_SLOW := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
IO_LIB_TYP := $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
IO_LIB_FAST := $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

include flow/arx_xcorr.mk
include flow/arx_chip.mk

XCORR_DIR := $(BUILD)/arx_xcorr
CHIP_DIR := $(BUILD)/arx_chip
# The partition's views: those of its placed database, which the top is floorplanned and
# placed with, and those of its final database, which sign-off and the hand-off read
XCORR_PLACE_VIEWS := $(XCORR_DIR)/arx_xcorr_place.lef $(XCORR_DIR)/arx_xcorr_place_slow.lib \
    $(XCORR_DIR)/arx_xcorr_place_typ.lib $(XCORR_DIR)/arx_xcorr_place_fast.lib
XCORR_VIEWS := $(XCORR_DIR)/arx_xcorr.lef $(XCORR_DIR)/arx_xcorr_slow.lib \
    $(XCORR_DIR)/arx_xcorr_typ.lib $(XCORR_DIR)/arx_xcorr_fast.lib

# Views per level
xcorr_LEFS :=
xcorr_LIBS_SLOW := $(STD_LIB_SLOW)
xcorr_LIBS_TYP := $(STD_LIB_TYP)
xcorr_LIBS_FAST := $(STD_LIB_FAST)
xcorr_EXTRA_SYNTH_LIBS :=
chip_LEFS := $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) $(XCORR_DIR)/arx_xcorr_place.lef
chip_LIBS_SLOW := $(STD_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW) $(XCORR_DIR)/arx_xcorr_place_slow.lib
chip_LIBS_TYP := $(STD_LIB_TYP) $(IO_LIB_TYP) $(SRAM_LIBS_TYP) $(XCORR_DIR)/arx_xcorr_place_typ.lib
chip_LIBS_FAST := $(STD_LIB_FAST) $(IO_LIB_FAST) $(SRAM_LIBS_FAST) $(XCORR_DIR)/arx_xcorr_place_fast.lib
chip_EXTRA_SYNTH_LIBS := $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW)
xcorr_DIR := $(XCORR_DIR)
chip_DIR := $(CHIP_DIR)
xcorr_FLOOR_INPUTS :=
chip_FLOOR_INPUTS := $(XCORR_PLACE_VIEWS)
xcorr_PLACE_INPUTS :=
chip_PLACE_INPUTS := $(XCORR_DIR)/scan_chains.txt
xcorr_CTS_INPUTS :=
chip_CTS_INPUTS := $(XCORR_DIR)/arx_xcorr_slow.lib $(XCORR_DIR)/arx_xcorr_fast.lib
xcorr_GROUTE_INPUTS :=
chip_GROUTE_INPUTS := flow/block_diodes.tcl

.PHONY: synth-xcorr floorplan-xcorr pdn-xcorr place-xcorr views-xcorr cts-xcorr groute-xcorr
.PHONY: synth-chip floorplan-chip pdn-chip place-chip place clean FORCE
.PHONY: check-floorplan check-floorplan-xcorr check-floorplan-chip pictures reset-sim reset-sim-bad ci

place: place-xcorr views-xcorr place-chip

# Every stage of level $(1)
define level_rules

$(1)_ENV = TOP=$$($(1)_TOP) LEVEL=$$($(1)_TOP) LEVEL_DIR=$$($(1)_DIR) NUM_THREADS=$(NUM_THREADS) \
    TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" EXTRA_LEFS="$$($(1)_LEFS)" \
    LIBS_SLOW="$$($(1)_LIBS_SLOW)" LIBS_TYP="$$($(1)_LIBS_TYP)" LIBS_FAST="$$($(1)_LIBS_FAST)" \
    SDC_FILE=$$($(1)_SDC) RC_TCL=$(RC_TCL) MIN_ROUTING_LAYER=$$($(1)_MIN_LAYER) MAX_ROUTING_LAYER=$$($(1)_MAX_LAYER)

$$($(1)_DIR)/1_synth.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_VERILOG) flow/synth.tcl -- \
	    $$($(1)_TOP) $$($(1)_BLACKBOX) $(STD_LIB_SLOW) $$($(1)_EXTRA_SYNTH_LIBS)

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.stamp
	mkdir -p $$($(1)_DIR)/logs
	$$($(1)_ENV) STD_LIB_SLOW=$(STD_LIB_SLOW) EXTRA_LIBS_SLOW="$$($(1)_EXTRA_SYNTH_LIBS)" \
	    VERILOG_FILES="$$($(1)_VERILOG)" BLACKBOX_MODULES="$$($(1)_BLACKBOX)" CLOCK_PERIOD_PS=8695 \
	    $(YOSYS) -q -l $$($(1)_DIR)/logs/1_synth.log -c flow/synth.tcl

$$($(1)_DIR)/2_floorplan.stamp: $$($(1)_DIR)/1_synth.v $$($(1)_FLOOR_INPUTS) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_DIR)/1_synth.v $$($(1)_FLOORPLAN_TCL) flow/setup.tcl \
	    $$($(1)_SDC) $$($(1)_FLOOR_INPUTS) -- $$($(1)_CORE_WIDTH) $$($(1)_UTILIZATION) \
	    $$($(1)_CORE_MARGIN) $$($(1)_CORE_SIDE) $$($(1)_PADS_WEST) $$($(1)_PADS_NORTH) \
	    $$($(1)_PADS_EAST) $$($(1)_PADS_SOUTH)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.stamp
	$$($(1)_ENV) CORE_WIDTH=$$($(1)_CORE_WIDTH) UTILIZATION=$$($(1)_UTILIZATION) \
	    CORE_MARGIN=$$($(1)_CORE_MARGIN) CORE_SIDE=$$($(1)_CORE_SIDE) \
	    PADS_WEST="$$($(1)_PADS_WEST)" PADS_NORTH="$$($(1)_PADS_NORTH)" \
	    PADS_EAST="$$($(1)_PADS_EAST)" PADS_SOUTH="$$($(1)_PADS_SOUTH)" \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $$($(1)_DIR)/logs/2_floorplan.log $$($(1)_FLOORPLAN_TCL)

$$($(1)_DIR)/3_pdn.stamp: $$($(1)_DIR)/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_DIR)/2_floorplan.odb $$($(1)_PDN_TCL) flow/setup.tcl --

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.stamp
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $$($(1)_DIR)/logs/3_pdn.log $$($(1)_PDN_TCL)

$$($(1)_DIR)/4_place.stamp: $$($(1)_DIR)/3_pdn.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_DIR)/3_pdn.odb flow/place.tcl flow/detector_region.tcl flow/scan_stitch.tcl flow/setup.tcl \
	    $$($(1)_SDC) $$($(1)_PLACE_INPUTS) -- $$($(1)_PLACE_DENSITY) $$($(1)_MIN_LAYER) $$($(1)_MAX_LAYER)

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/4_place.stamp
	$$($(1)_ENV) PLACE_DENSITY=$$($(1)_PLACE_DENSITY) PARTITION_CHAINS=$$($(1)_PLACE_INPUTS) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $$($(1)_DIR)/logs/4_place.log flow/place.tcl

$$($(1)_DIR)/5_cts.stamp: $$($(1)_DIR)/4_place.odb $$($(1)_CTS_INPUTS) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_DIR)/4_place.odb flow/cts.tcl flow/gate_tree.tcl flow/repair.tcl $$($(1)_SDC) \
	    $$($(1)_CTS_INPUTS) -- \
	    $$($(1)_CTS_CLUSTER_SIZE) $$($(1)_CTS_CLUSTER_DIAMETER) $$($(1)_CTS_BUF_DISTANCE) \
	    $$($(1)_CTS_BUF_LIST) $$($(1)_CTS_ROOT_BUF) $$($(1)_CTS_SETUP_MARGIN) $$($(1)_CTS_HOLD_MARGIN) \
	    $$($(1)_CTS_GATES_AT_ROOT)

$$($(1)_DIR)/5_cts.odb: $$($(1)_DIR)/5_cts.stamp
	$$($(1)_ENV) CTS_CLUSTER_SIZE=$$($(1)_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$$($(1)_CTS_CLUSTER_DIAMETER) \
	    CTS_BUF_DISTANCE=$$($(1)_CTS_BUF_DISTANCE) CTS_BUF_LIST="$$($(1)_CTS_BUF_LIST)" \
	    CTS_ROOT_BUF=$$($(1)_CTS_ROOT_BUF) CTS_SETUP_MARGIN=$$($(1)_CTS_SETUP_MARGIN) \
	    CTS_HOLD_MARGIN=$$($(1)_CTS_HOLD_MARGIN) CTS_GATES_AT_ROOT=$$($(1)_CTS_GATES_AT_ROOT) \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $$($(1)_DIR)/logs/5_cts.log flow/cts.tcl

$$($(1)_DIR)/6_1_repair.stamp: $$($(1)_DIR)/5_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_DIR)/5_cts.odb flow/groute.tcl $$($(1)_SDC) -- \
	    $$($(1)_MIN_LAYER) $$($(1)_MAX_LAYER) $$($(1)_GRT_ADJUSTMENTS) $$($(1)_GRT_SETUP_MARGIN) \
	    $$($(1)_GRT_SETUP_PASSES) $$($(1)_GRT_HOLD_MARGIN)

$$($(1)_DIR)/6_1_repair.odb: $$($(1)_DIR)/6_1_repair.stamp
	$$($(1)_ENV) GRT_ADJUSTMENTS="$$($(1)_GRT_ADJUSTMENTS)" GRT_SETUP_MARGIN=$$($(1)_GRT_SETUP_MARGIN) \
	    GRT_SETUP_PASSES=$$($(1)_GRT_SETUP_PASSES) GRT_HOLD_MARGIN=$$($(1)_GRT_HOLD_MARGIN) \
	    GROUTE_PHASE=repair $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $$($(1)_DIR)/logs/6_1_repair.log flow/groute.tcl

$$($(1)_DIR)/6_groute.stamp: $$($(1)_DIR)/6_1_repair.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_DIR)/6_1_repair.odb flow/groute.tcl flow/repair.tcl $$($(1)_SDC) $$($(1)_GROUTE_INPUTS) -- \
	    $$($(1)_MIN_LAYER) $$($(1)_MAX_LAYER) $$($(1)_GRT_ADJUSTMENTS) $$($(1)_GRT_SETUP_MARGIN) \
	    $$($(1)_GRT_SETUP_PASSES) $$($(1)_GRT_HOLD_MARGIN) $$($(1)_GRT_ANTENNA_ITERATIONS)

$$($(1)_DIR)/6_groute.odb: $$($(1)_DIR)/6_groute.stamp
	$$($(1)_ENV) GRT_ADJUSTMENTS="$$($(1)_GRT_ADJUSTMENTS)" GRT_SETUP_MARGIN=$$($(1)_GRT_SETUP_MARGIN) \
	    GRT_SETUP_PASSES=$$($(1)_GRT_SETUP_PASSES) GRT_HOLD_MARGIN=$$($(1)_GRT_HOLD_MARGIN) \
	    GRT_ANTENNA_ITERATIONS=$$($(1)_GRT_ANTENNA_ITERATIONS) \
	    GROUTE_PHASE=final $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $$($(1)_DIR)/logs/6_groute.log flow/groute.tcl

endef

$(eval $(call level_rules,xcorr))
$(eval $(call level_rules,chip))

synth-xcorr: $(XCORR_DIR)/1_synth.v
floorplan-xcorr: $(XCORR_DIR)/2_floorplan.odb
pdn-xcorr: $(XCORR_DIR)/3_pdn.odb
place-xcorr: $(XCORR_DIR)/4_place.odb
views-xcorr: $(XCORR_PLACE_VIEWS)
cts-xcorr: $(XCORR_DIR)/5_cts.odb
groute-xcorr: $(XCORR_DIR)/6_groute.odb
synth-chip: $(CHIP_DIR)/1_synth.v
floorplan-chip: $(CHIP_DIR)/2_floorplan.odb
pdn-chip: $(CHIP_DIR)/3_pdn.odb
place-chip: $(CHIP_DIR)/4_place.odb

# Partition views for the top: the abstract, then one Liberty per corner, each in an
# OpenROAD session of its own so that no corner's delays leak into another's view.
$(XCORR_DIR)/views.stamp: $(XCORR_DIR)/4_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(XCORR_DIR)/4_place.odb flow/views.tcl flow/setup.tcl $(xcorr_SDC) --

$(XCORR_DIR)/scan_chains.txt: $(XCORR_DIR)/4_place.odb

$(XCORR_PLACE_VIEWS) &: $(XCORR_DIR)/views.stamp
	for corner in slow typ fast; do \
	    $(xcorr_ENV) CORNER=$$corner VIEW_NAME=arx_xcorr_place $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	        -log $(XCORR_DIR)/logs/5_views_$$corner.log flow/views.tcl || exit 1; \
	done

# Floorplan targets held against the placed databases. Another database can be checked
# by naming it, as in make check-floorplan-chip CHIP_CHECK_ODB=other.odb.
XCORR_CHECK_ODB ?= $(XCORR_DIR)/4_place.odb
CHIP_CHECK_ODB ?= $(CHIP_DIR)/4_place.odb

check-floorplan: check-floorplan-xcorr check-floorplan-chip

check-floorplan-xcorr: $(XCORR_CHECK_ODB)
	$(xcorr_ENV) ODB=$(XCORR_CHECK_ODB) UTILIZATION_TARGET=$(xcorr_UTILIZATION_TARGET) \
	    UTILIZATION_TOLERANCE=$(xcorr_UTILIZATION_TOLERANCE) \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/check_floorplan.tcl

check-floorplan-chip: $(CHIP_CHECK_ODB)
	$(chip_ENV) ODB=$(CHIP_CHECK_ODB) UTILIZATION_TARGET=$(chip_UTILIZATION_TARGET) \
	    UTILIZATION_TOLERANCE=$(chip_UTILIZATION_TOLERANCE) CORE_SIDE=$(chip_CORE_SIDE) \
	    PADS_WEST="$(chip_PADS_WEST)" PADS_NORTH="$(chip_PADS_NORTH)" \
	    PADS_EAST="$(chip_PADS_EAST)" PADS_SOUTH="$(chip_PADS_SOUTH)" \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/check_floorplan.tcl

# The project's own checks: flat timing, macro paths, pad list and currents, the routed
# design against the floorplan, the scan flush, the board and latency simulations
include flow/route.mk
include flow/checks.mk
include tb/scan.mk
include tb/sims.mk
include tb/bist.mk

# Hand-off views of both levels
include flow/handoff.mk

# Checks on every landing
# The early runs take the partition's abstract and Liberty from this build folder.
SIGNOFF ?= signoff
SIGNOFF_DIR := $(BUILD)/signoff

# Every step runs even when an earlier one failed. Each is counted in the status file,
# and the last line gives the counts. The target fails if any step failed or never
# reported. The simulations run four at a time, and a check and its run that must fail
# share one simulator build, so each such pair runs in turn within one job.
CI_STEPS := scripts/ci_steps.sh
CI_STATUS := $(BUILD)/ci/steps.txt
CI_STEP = $(CI_STEPS) run $(CI_STATUS)

.PHONY: ci-steps-bad

ci:
	@$(CI_STEPS) begin $(CI_STATUS)
	@$(CI_STEP) model $(PYTHON) model/check_model.py
	@$(CI_STEP) signoff-chip $(SIGNOFF) run signoff/arx_chip.toml -j $(NUM_THREADS) -D build=$(BUILD) \
	    --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci_chip
	@$(CI_STEP) signoff-xcorr $(SIGNOFF) run signoff/arx_xcorr.toml -j $(NUM_THREADS) -D build=$(BUILD) \
	    --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci_xcorr
	@$(CI_STEP) place $(MAKE) place
	@$(CI_STEP) check-floorplan $(MAKE) check-floorplan
	@$(CI_STEP) check-routed $(MAKE) check-routed CHECK_STAGE=4_place
	@$(CI_STEP) check-routed-bad $(MAKE) check-routed-bad CHECK_STAGE=4_place
	@$(CI_STEP) early-xcorr $(SIGNOFF) run signoff/arx_xcorr.toml -j $(NUM_THREADS) -D build=$(BUILD) \
	    --early $(XCORR_DIR)/4_place.odb --out $(SIGNOFF_DIR)/ci_xcorr_early
	@$(CI_STEP) early-chip $(SIGNOFF) run signoff/arx_chip.toml -j $(NUM_THREADS) -D build=$(BUILD) \
	    --early $(CHIP_DIR)/4_place.odb --out $(SIGNOFF_DIR)/ci_chip_early
	@$(CI_STEP) pad-list-check $(MAKE) pad-list-check CHECK_STAGE=4_place
	@$(CI_STEP) pad-list-check-bad $(MAKE) pad-list-check-bad CHECK_STAGE=4_place
	@$(CI_STEP) antenna-strict-bad $(MAKE) antenna-strict-bad
	@for pair in "reset-sim reset-sim-bad" "latency latency-bad" "board-sim board-sim-bad" \
	    "scan-sim-small scan-sim-bad"; do \
	    for target in $$pair; do $(CI_STEP) $$target $(MAKE) $$target; done & \
	done; wait
	@$(CI_STEPS) end $(CI_STATUS)

# A failing step and one killed before it reports must both count as failed.
CI_BAD_STATUS := $(BUILD)/ci/bad/steps.txt
ci-steps-bad:
	@$(CI_STEPS) begin $(CI_BAD_STATUS)
	@$(CI_STEPS) run $(CI_BAD_STATUS) passing true
	@$(CI_STEPS) run $(CI_BAD_STATUS) failing false
	@! $(CI_STEPS) run $(CI_BAD_STATUS) killed sh -c 'kill -9 $$PPID'
	! $(CI_STEPS) end $(CI_BAD_STATUS) > $(BUILD)/ci/bad/end.log
	cat $(BUILD)/ci/bad/end.log
	grep -q "^ci: 1 passed, 2 failed$$" $(BUILD)/ci/bad/end.log
	grep -q "killed(no result)" $(BUILD)/ci/bad/end.log
	@echo "ci-steps-bad: the failed and the killed step were both counted as failed"

# Sign-off of every level from a clean checkout
# Each level is built to its GDS and signed off, the partition first, then the project's
# own checks run on the final databases. Every step runs even when an earlier one
# failed, and the target fails if any did.
OWN_CHECKS := flat-timing macro-slack pad-currents check-routed pad-list-check \
    pad-ring-drc antenna-strict scan-sim-xcorr scan-sim-chip latency board-sim reset-sim

.PHONY: signoff

signoff:
	status=0; \
	$(MAKE) final-xcorr || status=1; \
	$(SIGNOFF) run signoff/arx_xcorr.toml -j $(NUM_THREADS) -D build=$(BUILD) --record \
	    --out $(SIGNOFF_DIR)/arx_xcorr || status=1; \
	$(MAKE) final-chip || status=1; \
	$(SIGNOFF) run signoff/arx_chip.toml -j $(NUM_THREADS) -D build=$(BUILD) --record \
	    --out $(SIGNOFF_DIR)/arx_chip || status=1; \
	$(MAKE) check-floorplan || { echo "signoff: check-floorplan failed"; status=1; }; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check CHECK_STAGE=8_final || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(XCORR_DIR) $(CHIP_DIR)

FORCE:

# Layout pictures for the run records, from the routed databases, and the congestion
# map of the top's global route
pictures: $(XCORR_DIR)/8_final.odb $(CHIP_DIR)/8_final.odb
	ODB=$(CHIP_DIR)/8_final.odb PNG=runs/arx_chip_final.png RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
	ODB=$(XCORR_DIR)/8_final.odb PNG=runs/arx_xcorr_final.png RESOLUTION=1.5 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
	ODB=$(CHIP_DIR)/8_final.odb PNG=runs/arx_chip_small.png RESOLUTION=10.0 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl
	ODB=$(CHIP_DIR)/5_cts.odb PNG=runs/arx_chip_congestion.png RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen \
	    CONGESTION=1 MIN_ROUTING_LAYER=$(chip_MIN_LAYER) MAX_ROUTING_LAYER=$(chip_MAX_LAYER) \
	    GRT_ADJUSTMENTS="$(chip_GRT_ADJUSTMENTS)" $(OPENROAD) -no_init -no_splash -gui -threads 2 flow/picture.tcl

# Four-state reset simulation in Icarus: no control output may be unknown after reset.
# Icarus cannot read the kit's specify blocks, so the two kit cells that the RTL
# instantiates are copied without them into the build folder.
RESET_DIR := $(BUILD)/reset
KIT_VERILOG := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
RESET_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

$(RESET_DIR)/kit_cells.v: $(KIT_VERILOG)
	mkdir -p $(RESET_DIR)
	for cell in sg13g2_mux2_2 sg13g2_slgcp_1; do \
	    awk -v m="$$cell" '$$0 ~ "^module "m" " {p=1} p && /^[ \t]*specify/ {s=1} p && !s {print} p && /endspecify/ {s=0} p && /^endmodule/ {p=0}' $(KIT_VERILOG); \
	done | sed 's/^\([ \t]*\)wire delayed_GATE, delayed_SCE, delayed_CLK;/\1wire delayed_GATE = GATE;\n\1wire delayed_SCE = SCE;\n\1wire delayed_CLK = CLK;/' > $@
	grep -q "module sg13g2_slgcp_1" $@ && grep -q "module sg13g2_mux2_2" $@ && ! grep -q specify $@

$(RESET_DIR)/sim: $(RESET_DIR)/kit_cells.v tb/reset/arx_reset_tb.v $(wildcard rtl/*.v) $(wildcard tb/models/*.v) design.json
	iverilog -g2005 -DFUNCTIONAL -o $@ -s arx_reset_tb $(RESET_DIR)/kit_cells.v \
	    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
	    tb/models/*.v $(RESET_FILES) tb/reset/arx_reset_tb.v

reset-sim: $(RESET_DIR)/sim
	vvp -n $(RESET_DIR)/sim

# The same simulation without the resets must fail.
reset-sim-bad: $(RESET_DIR)/sim
	! vvp -n $(RESET_DIR)/sim +skip_reset
