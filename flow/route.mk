# Detailed route, final database and GDS of both levels, and the partition's routed views

KLAYOUT ?= klayout
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
SEAL_SCRIPT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py

# Cell layouts
# The kit ships no bond pad layout, so the one of its OpenROAD platform is used, as
# for the bond pad's LEF.
STD_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
IO_GDS := $(KIT)/sg13g2_io/gds/sg13g2_io.gds
BONDPAD_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
SRAM_GDS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)

# GDS per level
# Only the top has a seal ring and fill. The partition's configuration asks for no
# density check, and the top's fill covers the partition where it stands.
xcorr_GDS := $(STD_GDS)
xcorr_BLOCK_GDS :=
xcorr_SEAL_RING := 0
xcorr_FILL := 0
chip_GDS := $(STD_GDS) $(IO_GDS) $(BONDPAD_GDS) $(SRAM_GDS)
chip_BLOCK_GDS := $(XCORR_DIR)/8_final.gds
chip_SEAL_RING := 1
chip_FILL := 1

# Timing ECO after routing
# The ECO extracts with the kit's rules, as the flat timing check does, and repairs to
# small margins over the routed slack.
ECO_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
xcorr_ECO_SETUP_MARGIN := 0.05
xcorr_ECO_HOLD_MARGIN := 0.03
# The top's setup margin covers the swing of the nets that the ECO routes again, which
# reached 0.11 ns on a new clock buffer's net. Untouched nets keep their wires.
chip_ECO_SETUP_MARGIN := 0.15
chip_ECO_HOLD_MARGIN := 0.05
# Drivers are upsized from 80% of their capacitance limit, because their nets are routed
# again after the upsizing. A port register more than 0.35 ns ahead of the clock's mean latency
# gets clock-pin buffers, inside the 0.5 ns that sign-off allows.
ECO_MACRO_MARGIN := 0.4
ECO_EARLY_PORT_NS := 0.35
ECO_CAP_FRACTION := 0.8
# A register that launches into an SRAM input under 0.7 ns takes its clock from further
# up its tree branch, within 150 um, keeping 0.6 ns on its other inputs. The reserve was
# set for the earlier full redraw of every net and is kept.
ECO_SKEW_TARGET := 0.7
ECO_SKEW_RESERVE := 0.6
ECO_SKEW_REACH_UM := 150

# The partition meets both margins at route, so its final database comes from the
# routed one and its ECO stage stays a target of its own.
xcorr_FINAL_SOURCE := 7_route
chip_FINAL_SOURCE := 7_test

.PHONY: route-xcorr eco-xcorr final-xcorr route-chip eco-chip test-clock-chip final-chip gds-bad

# Route and final stages of level $(1)
define route_rules

$$($(1)_DIR)/7_route.stamp: $$($(1)_DIR)/6_groute.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_DIR)/6_groute.odb $$($(1)_DIR)/6_groute.guide \
	    flow/route.tcl flow/setup.tcl $$($(1)_SDC) -- $$($(1)_MIN_LAYER) $$($(1)_MAX_LAYER)

$$($(1)_DIR)/7_route.odb: $$($(1)_DIR)/7_route.stamp
	$$($(1)_ENV) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $$($(1)_DIR)/logs/7_route.log flow/route.tcl

$$($(1)_DIR)/7_eco.stamp: $$($(1)_DIR)/7_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_DIR)/7_route.odb $$($(1)_DIR)/6_groute.guide flow/eco.tcl flow/guide_check.tcl flow/corner_rc.tcl flow/repair.tcl $$($(1)_SDC) -- \
	    $$($(1)_ECO_SETUP_MARGIN) $$($(1)_ECO_HOLD_MARGIN) $$($(1)_GRT_ADJUSTMENTS) $(ECO_RCX_RULES) \
	    $(ECO_MACRO_MARGIN) $(ECO_EARLY_PORT_NS) $(ECO_CAP_FRACTION) $(ECO_SKEW_TARGET) $(ECO_SKEW_RESERVE) \
	    $(ECO_SKEW_REACH_UM)

$$($(1)_DIR)/7_eco.odb: $$($(1)_DIR)/7_eco.stamp
	$$($(1)_ENV) ECO_SETUP_MARGIN=$$($(1)_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$($(1)_ECO_HOLD_MARGIN) \
	    GRT_ADJUSTMENTS="$$($(1)_GRT_ADJUSTMENTS)" ECO_RCX_RULES=$(ECO_RCX_RULES) \
	    ECO_MACRO_MARGIN=$(ECO_MACRO_MARGIN) ECO_EARLY_PORT_NS=$(ECO_EARLY_PORT_NS) ECO_CAP_FRACTION=$(ECO_CAP_FRACTION) \
	    ECO_SKEW_TARGET=$(ECO_SKEW_TARGET) ECO_SKEW_RESERVE=$(ECO_SKEW_RESERVE) ECO_SKEW_REACH_UM=$(ECO_SKEW_REACH_UM) \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $$($(1)_DIR)/logs/7_eco.log flow/eco.tcl

$$($(1)_DIR)/8_final.stamp: $$($(1)_DIR)/$$($(1)_FINAL_SOURCE).odb $$($(1)_BLOCK_GDS) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_DIR)/$$($(1)_FINAL_SOURCE).odb flow/final.tcl flow/corner_rc.tcl flow/gds.py \
	    flow/setup.tcl $$($(1)_SDC) $$($(1)_BLOCK_GDS) -- $$($(1)_GDS) $$($(1)_SEAL_RING) $$($(1)_FILL)

$$($(1)_DIR)/8_final.odb $$($(1)_DIR)/8_final.gds &: $$($(1)_DIR)/8_final.stamp
	$$($(1)_ENV) FINAL_SOURCE=$$($(1)_FINAL_SOURCE) RCX_RULES=$(RCX_RULES) KLAYOUT=$(KLAYOUT) LAYER_MAP=$(LAYER_MAP) \
	    SEAL_SCRIPT=$(SEAL_SCRIPT) GDS_FILES="$$($(1)_GDS)" BLOCK_GDS_FILES="$$($(1)_BLOCK_GDS)" \
	    SEAL_RING=$$($(1)_SEAL_RING) FILL=$$($(1)_FILL) \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $$($(1)_DIR)/logs/8_final.log flow/final.tcl

endef

$(eval $(call route_rules,xcorr))
$(eval $(call route_rules,chip))

# Test-mode clock of the ring domain (flow/test_clock.tcl), after the top's ECO
$(CHIP_DIR)/7_test.stamp: $(CHIP_DIR)/7_eco.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(CHIP_DIR)/7_eco.odb $(CHIP_DIR)/7_eco.guide flow/test_clock.tcl flow/guide_check.tcl \
	    flow/corner_rc.tcl $(chip_SDC) -- \
	    $(chip_MIN_LAYER) $(chip_MAX_LAYER) $(chip_GRT_ADJUSTMENTS) $(chip_ECO_HOLD_MARGIN) $(ECO_RCX_RULES)

$(CHIP_DIR)/7_test.odb: $(CHIP_DIR)/7_test.stamp
	$(chip_ENV) GRT_ADJUSTMENTS="$(chip_GRT_ADJUSTMENTS)" ECO_HOLD_MARGIN=$(chip_ECO_HOLD_MARGIN) \
	    ECO_RCX_RULES=$(ECO_RCX_RULES) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $(CHIP_DIR)/logs/7_test.log flow/test_clock.tcl

route-xcorr: $(XCORR_DIR)/7_route.odb
eco-xcorr: $(XCORR_DIR)/7_eco.odb
final-xcorr: $(XCORR_DIR)/8_final.odb $(XCORR_VIEWS)
route-chip: $(CHIP_DIR)/7_route.odb
eco-chip: $(CHIP_DIR)/7_eco.odb
test-clock-chip: $(CHIP_DIR)/7_test.odb
final-chip: $(CHIP_DIR)/8_final.odb

# Final views of the partition
# Each corner is written in an OpenROAD session of its own, because with several
# corners loaded the fast view gets the slow corner's clock-to-output.
$(XCORR_DIR)/views_final.stamp: $(XCORR_DIR)/8_final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(XCORR_DIR)/8_final.odb flow/views.tcl flow/corner_rc.tcl flow/setup.tcl $(xcorr_SDC) --

$(XCORR_VIEWS) &: $(XCORR_DIR)/views_final.stamp
	for corner in slow typ fast; do \
	    $(xcorr_ENV) CORNER=$$corner STAGE=8_final RCX_RULES=$(RCX_RULES) \
	        $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	        -log $(XCORR_DIR)/logs/8_views_$$corner.log flow/views.tcl || exit 1; \
	done

# The GDS merge must stop on a cell that no library supplies.
gds-bad:
	mkdir -p $(BUILD)/tests
	! $(KLAYOUT) -zz -r flow/gds.py -rd def_file=tests/cases/gds_bad/missing_cell.def \
	    -rd lef_files="$(TECH_LEF) $(SC_LEF)" -rd gds_files=$(BONDPAD_GDS) \
	    -rd map_file=$(LAYER_MAP) -rd top=missing_cell \
	    -rd out_file=$(BUILD)/tests/missing_cell.gds > $(BUILD)/tests/gds_bad.log 2>&1
	grep -q "gds.py: no layout for 1 cells: sg13g2_inv_1" $(BUILD)/tests/gds_bad.log
