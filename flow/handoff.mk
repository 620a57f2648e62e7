# Hand-off views of both levels from their final databases
# The views are written from the final databases as they stand, and this target never
# rebuilds those, because the hand-off goes on from the best routed database. Run make
# final-xcorr final-chip (or make signoff) first.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture

# The kit ships one OpenRCX model, which sign-off also reads. The SPEF of every corner
# carries the same resistance and capacitance values, and its C_UNIT scales the
# capacitance for the corner as sign-off does (flow/corner_rc.tcl).
HANDOFF_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Liberty by level and corner
# The top is timed with the partition's handed-off models.
xcorr_HANDOFF_LIBS_SLOW := $(STD_LIB_SLOW)
xcorr_HANDOFF_LIBS_TYP := $(STD_LIB_TYP)
xcorr_HANDOFF_LIBS_FAST := $(STD_LIB_FAST)
xcorr_HANDOFF_NEEDS :=
chip_HANDOFF_NEEDS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/arx_xcorr/arx_xcorr_$(corner).lib)
chip_HANDOFF_LIBS_SLOW := $(STD_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW) $(HANDOFF_DIR)/arx_xcorr/arx_xcorr_slow.lib
chip_HANDOFF_LIBS_TYP := $(STD_LIB_TYP) $(IO_LIB_TYP) $(SRAM_LIBS_TYP) $(HANDOFF_DIR)/arx_xcorr/arx_xcorr_typ.lib
chip_HANDOFF_LIBS_FAST := $(STD_LIB_FAST) $(IO_LIB_FAST) $(SRAM_LIBS_FAST) $(HANDOFF_DIR)/arx_xcorr/arx_xcorr_fast.lib

.PHONY: handoff handoff-xcorr handoff-chip

# Views of level $(1)
define handoff_rules

$(1)_HANDOFF_OUT := $(HANDOFF_DIR)/$$($(1)_TOP)
$(1)_HANDOFF_VIEWS := $$(addprefix $$($(1)_HANDOFF_OUT)/$$($(1)_TOP),.gds .lef .v _power.v \
    $$(foreach corner,$(HANDOFF_CORNERS),_$$(corner).lib _$$(corner).spef) \
    $$(foreach mode,$(HANDOFF_MODES),_$$(mode).sdc))
$(1)_HANDOFF_ENV = TOP=$$($(1)_TOP) OUT_DIR=$$($(1)_HANDOFF_OUT) ODB=$$($(1)_DIR)/8_final.odb \
    SDC_FILE=$$($(1)_SDC) RCX_RULES=$(HANDOFF_RCX_RULES) LIBS_SLOW="$$($(1)_HANDOFF_LIBS_SLOW)" \
    LIBS_TYP="$$($(1)_HANDOFF_LIBS_TYP)" LIBS_FAST="$$($(1)_HANDOFF_LIBS_FAST)"

$(HANDOFF_DIR)/$$($(1)_TOP).stamp: $$($(1)_HANDOFF_NEEDS) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $$($(1)_DIR)/8_final.odb $$($(1)_DIR)/8_final.gds flow/handoff.tcl flow/corner_rc.tcl \
	    $$($(1)_SDC) $(HANDOFF_RCX_RULES) $$($(1)_HANDOFF_LIBS_SLOW) $$($(1)_HANDOFF_LIBS_TYP) \
	    $$($(1)_HANDOFF_LIBS_FAST) -- $(HANDOFF_CORNERS) $(HANDOFF_MODES)

$$($(1)_HANDOFF_VIEWS) &: $(HANDOFF_DIR)/$$($(1)_TOP).stamp
	rm -rf $$($(1)_HANDOFF_OUT)
	mkdir -p $$($(1)_HANDOFF_OUT) $(HANDOFF_DIR)/logs
	cp $$($(1)_DIR)/8_final.gds $$($(1)_HANDOFF_OUT)/$$($(1)_TOP).gds
	for corner in $(HANDOFF_CORNERS); do \
	    $$($(1)_HANDOFF_ENV) CORNER=$$$$corner $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	        -log $(HANDOFF_DIR)/logs/$$($(1)_TOP)_$$$$corner.log flow/handoff.tcl || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	    $$($(1)_HANDOFF_ENV) CORNER=slow MODE=$$$$mode $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	        -log $(HANDOFF_DIR)/logs/$$($(1)_TOP)_$$$$mode.log flow/handoff.tcl || exit 1; \
	done
	for view in $$($(1)_HANDOFF_VIEWS); do \
	    test -s $$$$view || { echo "handoff: $$$$view was not written"; exit 1; }; \
	done

endef

$(eval $(call handoff_rules,xcorr))
$(eval $(call handoff_rules,chip))

handoff-xcorr: $(xcorr_HANDOFF_VIEWS)
handoff-chip: $(chip_HANDOFF_VIEWS)
handoff: handoff-xcorr handoff-chip
