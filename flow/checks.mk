# Checks on the placed or routed databases beyond what signoff measures

# Stage under check
# Until the routed databases exist the checks read the placed ones, with estimated
# parasitics and ideal clocks. Set 8_final to check the routed design. Any stage after
# placement is timed with propagated clocks, and only 8_final is extracted.
CHECK_STAGE ?= 4_place
CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2
STA ?= sta

CHECK_ROUTED := $(if $(filter 8_final,$(CHECK_STAGE)),1,0)
CHECK_CLOCK_TREE := $(if $(filter 4_place,$(CHECK_STAGE)),0,1)
CHIP_CHECK_DB := $(CHIP_DIR)/$(CHECK_STAGE).odb
XCORR_CHECK_DB := $(XCORR_DIR)/$(CHECK_STAGE).odb

# A routed level brings its own netlist, a placed one has it written from the database.
ifeq ($(CHECK_ROUTED),1)
CHECK_PARASITICS := extract
CHIP_CHECK_NETLIST := $(CHIP_DIR)/$(CHECK_STAGE).v
XCORR_CHECK_NETLIST := $(XCORR_DIR)/$(CHECK_STAGE).v
CHIP_NETLIST_OUT :=
XCORR_NETLIST_OUT :=
else
CHECK_PARASITICS := estimate
CHIP_CHECK_NETLIST := $(CHECK_DIR)/arx_chip.v
XCORR_CHECK_NETLIST := $(CHECK_DIR)/arx_xcorr.v
CHIP_NETLIST_OUT := $(CHIP_CHECK_NETLIST)
XCORR_NETLIST_OUT := $(XCORR_CHECK_NETLIST)
endif

# The kit's extraction rules, the same file at both corners, with the capacitance
# scaled for the corner as sign-off's SPEF states it (C_UNIT 1.12 at the slow corner and
# 0.88 at the fast one). The maximum and minimum rules of the same folder gave three
# times the wire capacitance of sign-off's extraction on the routed top.
RCX_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
RCX_RULES_slow := $(RCX_DIR)/IHP_rcx_patterns.rules
RCX_RULES_fast := $(RCX_DIR)/IHP_rcx_patterns.rules
CAP_SCALE_slow := 1.12
CAP_SCALE_fast := 0.88

# Flat libraries: the partition is read as its netlist, so its own views stay out, and
# the standard cells are those that sign-off reads (see the Makefile).
FLAT_LIBS_slow := $(STD_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW)
FLAT_LIBS_fast := $(STD_LIB_FAST) $(IO_LIB_FAST) $(SRAM_LIBS_FAST)
chip_LIBS_slow = $(chip_LIBS_SLOW)
chip_LIBS_fast = $(chip_LIBS_FAST)
xcorr_LIBS_slow = $(xcorr_LIBS_SLOW)
xcorr_LIBS_fast = $(xcorr_LIBS_FAST)

CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA = $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: check-parasitics flat-timing flat-timing-bad macro-slack macro-slack-bad

# Parasitics of both levels at both corners
# $(1) level, $(2) corner, $(3) database, $(4) netlist written from it, if any
define level_parasitics
	@echo "parasitics of arx_$(1) at the $(2) corner ($(CHECK_PARASITICS))"
	@LIBS="$($(1)_LIBS_$(2))" ODB=$(3) NETLIST_OUT=$(4) CORNER=$(2) PARASITICS=$(CHECK_PARASITICS) \
	    RCX_RULES=$(RCX_RULES_$(2)) CAP_SCALE=$(CAP_SCALE_$(2)) RC_TCL=$(RC_TCL) SPEF_OUT=$(CHECK_DIR)/arx_$(1)_$(2).spef \
	    $(CHECK_OPENROAD) -log $(CHECK_DIR)/logs/parasitics_$(1)_$(2).log flow/parasitics.tcl
endef

check-parasitics:
	mkdir -p $(CHECK_DIR)/logs
	test -f $(CHIP_CHECK_DB) && test -f $(XCORR_CHECK_DB)
	$(call level_parasitics,xcorr,slow,$(XCORR_CHECK_DB),$(XCORR_NETLIST_OUT))
	$(call level_parasitics,xcorr,fast,$(XCORR_CHECK_DB),)
	$(call level_parasitics,chip,slow,$(CHIP_CHECK_DB),$(CHIP_NETLIST_OUT))
	$(call level_parasitics,chip,fast,$(CHIP_CHECK_DB),)
	test -f $(CHIP_CHECK_NETLIST) && test -f $(XCORR_CHECK_NETLIST)

# One flat session: $(1) mode, $(2) corner, $(3) summary, then extra settings
define flat_session
	CORNER=$(2) SIGNOFF_MODE=$(1) LIBS="$(FLAT_LIBS_$(2))" SDC_FILE=$(chip_SDC) \
	    CHIP_NETLIST=$(CHIP_CHECK_NETLIST) XCORR_NETLIST=$(XCORR_CHECK_NETLIST) \
	    CHIP_SPEF=$(CHECK_DIR)/arx_chip_$(2).spef XCORR_SPEF=$(CHECK_DIR)/arx_xcorr_$(2).spef \
	    CLOCK_TREE_BUILT=$(CHECK_CLOCK_TREE) SUMMARY=$(3)
endef

# Flat timing
# Every mode and corner runs, so that each leaves its summary, and the target fails
# after them if any failed.
flat-timing: check-parasitics
	@status=0; \
	for mode in func shift; do \
	    $(call flat_session,$$mode,slow,$(CHECK_DIR)/flat_$${mode}_slow.txt) \
	        $(CHECK_STA) flow/flat_timing.tcl > $(CHECK_DIR)/logs/flat_$${mode}_slow.log 2>&1 || status=1; \
	    $(call flat_session,$$mode,fast,$(CHECK_DIR)/flat_$${mode}_fast.txt) \
	        $(CHECK_STA) flow/flat_timing.tcl > $(CHECK_DIR)/logs/flat_$${mode}_fast.log 2>&1 || status=1; \
	done; \
	grep -h "^func\|^shift\|^Error" $(CHECK_DIR)/logs/flat_*_*.log; \
	exit $$status

# A partition netlist with ports alone, and an impossible setup uncertainty, must each fail.
FLAT_BAD := tests/cases/flat_timing_bad
flat-timing-bad: check-parasitics
	mkdir -p $(CHECK_DIR)/bad
	@! $(call flat_session,func,slow,$(CHECK_DIR)/bad/flat_stub.txt) XCORR_NETLIST=$(FLAT_BAD)/arx_xcorr_ports.v \
	    $(CHECK_STA) flow/flat_timing.tcl > $(CHECK_DIR)/bad/flat_stub.log 2>&1
	grep -q "the flat design is incomplete" $(CHECK_DIR)/bad/flat_stub.log
	@! $(call flat_session,func,slow,$(CHECK_DIR)/bad/flat_late.txt) EXTRA_SDC=$(FLAT_BAD)/setup_uncertainty.sdc \
	    $(CHECK_STA) flow/flat_timing.tcl > $(CHECK_DIR)/bad/flat_late.log 2>&1
	grep -q "^func slow setup: .*FAIL$$" $(CHECK_DIR)/bad/flat_late.log
	@echo "flat-timing-bad: both bad inputs failed as expected"

# Macro paths
# The specification's margin on every functional macro path, for the SRAM model update
MACRO_MARGIN_NS := 0.4
MACRO_COUNT := 11

macro-slack: check-parasitics
	@$(call flat_session,func,slow,$(CHECK_DIR)/macro_slack.txt) MACRO_MARGIN_NS=$(MACRO_MARGIN_NS) \
	    MACRO_COUNT=$(MACRO_COUNT) $(CHECK_STA) flow/macro_slack.tcl > $(CHECK_DIR)/logs/macro_slack.log 2>&1; \
	status=$$?; grep -h "macros, \|^Error" $(CHECK_DIR)/logs/macro_slack.log; exit $$status

# A setup uncertainty of 4 ns takes every macro read and input below the margin.
macro-slack-bad: check-parasitics
	mkdir -p $(CHECK_DIR)/bad
	@! $(call flat_session,func,slow,$(CHECK_DIR)/bad/macro_slack.txt) MACRO_MARGIN_NS=$(MACRO_MARGIN_NS) \
	    MACRO_COUNT=$(MACRO_COUNT) EXTRA_SDC=tests/cases/macro_slack_bad/setup_uncertainty.sdc \
	    $(CHECK_STA) flow/macro_slack.tcl > $(CHECK_DIR)/bad/macro_slack.log 2>&1
	grep -q "A_DOUT .*FAIL$$" $(CHECK_DIR)/bad/macro_slack.txt
	grep -q "A_ADDR .*FAIL$$" $(CHECK_DIR)/bad/macro_slack.txt
	@echo "macro-slack-bad: the late macro paths failed as expected"

# Pad list
# Generated from the top's database. The check fails when the committed list no longer
# matches it, and the bad case (leads 10 and 11 swapped) must fail.
PACKAGE_LEADS := 64
PAD_LIST := doc/pad_list.csv
PAD_LIST_RUN = $(OPENROAD) -python -no_splash scripts/pad_list.py $(CHIP_CHECK_DB) \
    --name arx_chip/$(CHECK_STAGE).odb --leads $(PACKAGE_LEADS)

.PHONY: pad-list pad-list-check pad-list-check-bad

pad-list:
	$(PAD_LIST_RUN) --out $(PAD_LIST)

pad-list-check:
	$(PAD_LIST_RUN) --check $(PAD_LIST)

pad-list-check-bad:
	! $(PAD_LIST_RUN) --check tests/cases/pad_list_bad/pad_list.csv
	@echo "pad-list-check-bad: the altered list failed as expected"

# Routed design against the floorplan and scan targets
# flow/check_floorplan.tcl runs on the final databases with the chains, the planned
# macro orientations and the chip's own utilization tolerance. The partition runs first,
# since the top adds its chain segments.
SCAN_CHAINS := 4
SCAN_BALANCE := 10
CHECK_SCAN_ENV = SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BALANCE=$(SCAN_BALANCE)
xcorr_PLAN_ENV = $(CHECK_SCAN_ENV) MACRO_ORIENTATIONS="" \
    SCAN_IN_PORTS="scan_in[0] scan_in[1] scan_in[2] scan_in[3]" \
    SCAN_OUT_PORTS="scan_out[0] scan_out[1] scan_out[2] scan_out[3]"
# Buffer pair g is macros 2g (lower, mirrored) and 2g + 1.
CHIP_MACRO_ORIENTATIONS := \
    u_bufbank.g_macro[0].u_ram.u_macro MX u_bufbank.g_macro[1].u_ram.u_macro R0 \
    u_bufbank.g_macro[2].u_ram.u_macro MX u_bufbank.g_macro[3].u_ram.u_macro R0 \
    u_bufbank.g_macro[4].u_ram.u_macro MX u_bufbank.g_macro[5].u_ram.u_macro R0 \
    u_bufbank.g_macro[6].u_ram.u_macro MX u_bufbank.g_macro[7].u_ram.u_macro R0 \
    u_decimator.u_ram.u_macro R0 u_mfilter.u_ram.u_macro R0 u_snr.u_ram.u_macro MX u_xcorr R0
chip_PLAN_ENV = $(CHECK_SCAN_ENV) MACRO_ORIENTATIONS="$(CHIP_MACRO_ORIENTATIONS)" \
    SCAN_IN_PORTS="adc_data[0] adc_data[1] adc_data[2] adc_data[3]" \
    SCAN_OUT_PORTS="host_data[0] host_data[1] host_data[2] host_data[3]" \
    PARTITION_CHAINS=$(CHECK_DIR)/arx_xcorr_chains.txt

# $(1) database, $(2) log
define check_routed_chip
	$(chip_ENV) $(chip_PLAN_ENV) ODB=$(1) UTILIZATION_TARGET=$(chip_UTILIZATION_TARGET) \
	    UTILIZATION_REPORT_ONLY=$(CHECK_ROUTED) \
	    UTILIZATION_TOLERANCE=$(chip_UTILIZATION_TOLERANCE) CORE_SIDE=$(chip_CORE_SIDE) \
	    PADS_WEST="$(chip_PADS_WEST)" PADS_NORTH="$(chip_PADS_NORTH)" \
	    PADS_EAST="$(chip_PADS_EAST)" PADS_SOUTH="$(chip_PADS_SOUTH)" \
	    $(CHECK_OPENROAD) flow/check_floorplan.tcl > $(2) 2>&1
endef

.PHONY: check-routed check-routed-xcorr check-routed-bad

check-routed-xcorr:
	mkdir -p $(CHECK_DIR)/logs
	rm -f $(CHECK_DIR)/arx_xcorr_chains.txt
	@$(xcorr_ENV) $(xcorr_PLAN_ENV) ODB=$(XCORR_CHECK_DB) UTILIZATION_TARGET=$(xcorr_UTILIZATION_TARGET) \
	    UTILIZATION_REPORT_ONLY=$(CHECK_ROUTED) \
	    UTILIZATION_TOLERANCE=$(xcorr_UTILIZATION_TOLERANCE) CHAINS_OUT=$(CHECK_DIR)/arx_xcorr_chains.txt \
	    $(CHECK_OPENROAD) flow/check_floorplan.tcl > $(CHECK_DIR)/logs/check_routed_xcorr.log 2>&1; \
	status=$$?; grep -v "^pass" $(CHECK_DIR)/logs/check_routed_xcorr.log | tail -20; exit $$status

check-routed: check-routed-xcorr
	@$(call check_routed_chip,$(CHIP_CHECK_DB),$(CHECK_DIR)/logs/check_routed_chip.log); \
	status=$$?; grep -v "^pass" $(CHECK_DIR)/logs/check_routed_chip.log | tail -20; exit $$status

# A copy of the top with a cell in the keep-out, a buffer macro turned, a signal wire on
# TopMetal1 and a broken chain must fail on each of them.
CHECK_ROUTED_BAD := $(CHECK_DIR)/bad/arx_chip_damaged.odb
check-routed-bad: check-routed-xcorr
	mkdir -p $(CHECK_DIR)/bad
	ODB=$(CHIP_CHECK_DB) OUT=$(CHECK_ROUTED_BAD) $(CHECK_OPENROAD) tests/cases/check_routed_bad/damage.tcl
	@! $(call check_routed_chip,$(CHECK_ROUTED_BAD),$(CHECK_DIR)/bad/check_routed.log)
	for item in keepout_cells macro_orientation signal_layers scan_chain; do \
	    grep -q "^FAIL  $$item " $(CHECK_DIR)/bad/check_routed.log || { echo "$$item was not caught"; exit 1; }; \
	done
	@echo "check-routed-bad: every damage was caught"

# Supply pad currents
# The static IR analysis of the sign-off run leaves one current file per supply net, in
# amperes. Each core supply pad's current is held to the DC limits of the straps that
# join it to the core ring.
PAD_CURRENT_DIR ?= $(SIGNOFF_DIR)/arx_chip/ir
PAD_CURRENTS_RUN = $(OPENROAD) -python -no_splash scripts/pad_currents.py $(CHIP_CHECK_DB) --tech-lef $(TECH_LEF)

.PHONY: pad-currents pad-currents-bad

pad-currents:
	mkdir -p $(CHECK_DIR)
	$(PAD_CURRENTS_RUN) --current VDD=$(PAD_CURRENT_DIR)/VDD.current.csv \
	    --current VSS=$(PAD_CURRENT_DIR)/VSS.current.csv --out $(CHECK_DIR)/pad_currents.txt

# A west vdd pad that draws 5 A, and a current file with an unreadable line, must fail.
PAD_CURRENTS_BAD := tests/cases/pad_currents_bad
pad-currents-bad:
	mkdir -p $(CHECK_DIR)/bad
	! $(PAD_CURRENTS_RUN) --current VDD=$(PAD_CURRENTS_BAD)/VDD.current.csv \
	    --current VSS=$(PAD_CURRENTS_BAD)/VSS.current.csv --out $(CHECK_DIR)/bad/pad_currents.txt
	grep -q "^u_pad_west_vdd_0 .* FAIL over the limit$$" $(CHECK_DIR)/bad/pad_currents.txt
	! $(PAD_CURRENTS_RUN) --current VDD=$(PAD_CURRENTS_BAD)/VDD.current.csv \
	    --current VSS=$(PAD_CURRENTS_BAD)/VSS_unreadable.current.csv --out $(CHECK_DIR)/bad/pad_currents_unreadable.txt \
	    2> $(CHECK_DIR)/bad/pad_currents_unreadable.log
	grep -q "unreadable line" $(CHECK_DIR)/bad/pad_currents_unreadable.log
	@echo "pad-currents-bad: both bad inputs failed as expected"

# The kit's decks on the routed top's GDS
# signoff's DRC reads no cut inside a pad cell and may leave the kit's second deck
# (sg13g2_maximal) out on a design of this size, and its antenna check reads neither the
# metal nor the gates inside the SRAMs and the partition. Two own checks read the GDS:
# - pad-ring-drc cuts the pad ring out of it (scripts/pad_ring_cut.py: every instance
#   and shape of the top that reaches into four bands from the die edge to 5 um inside
#   the pad cells' inner edge, each taken whole, unclipped) and runs the kit's run_drc.py
#   on the cut, which runs ihp-sg13g2.drc and sg13g2_maximal.drc. Density is left out,
#   since a cut has no fill to judge, and so are the kit's recommended rules (those whose
#   names end in R), which are advice and not rules; the kit's own pad cells and the
#   platform's bond pad break three of them (Pad.fR, Pad.kR and Pad.d1R). Any item of
#   any other rule fails, and so does a run in which either deck did not finish.
# - antenna-strict runs a copy of the kit's antenna deck, written at run time into the
#   check folder, that counts a driver or diode only on the layers from the metal that
#   joins it: a diode is protection only where it is joined, and no gate is judged by
#   the with-diode ratio. An item over a ratio of 220 fails; one from 200 to 220 is
#   listed as standing (scripts/lyrdb_items.py).
PYTHON_EXE ?= /opt/eda/bin/python3
KIT_DRC_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
LAYOUT_CHECK_GDS ?= $(CHIP_DIR)/8_final.gds
LAYOUT_CHECK_THREADS ?= 4
PAD_RING_DIR ?= $(CHECK_DIR)/pad_ring
PAD_RING_CUT_OPTIONS ?=
ANTENNA_DIR ?= $(CHECK_DIR)/antenna_strict
ANTENNA_TOP ?= arx_chip
ANTENNA_STAND := 220
STRICT_ANTENNA_SED := -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DIR)/rule_decks'|"

.PHONY: pad-ring-drc pad-ring-drc-bad antenna-strict antenna-strict-bad

# $(1) GDS, $(2) folder, $(3) cut options
define pad_ring_drc
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON_EXE) scripts/pad_ring_cut.py $(1) arx_chip $(2)/pad_ring.gds $(3)
	-$(PYTHON_EXE) $(KIT_DRC_DIR)/run_drc.py --path=$(2)/pad_ring.gds --topcell=pad_ring \
	    --run_dir=$(2)/drc --mp=$(LAYOUT_CHECK_THREADS) --density_thr=$(LAYOUT_CHECK_THREADS) \
	    --no_density --no_recommended > $(2)/run_drc.log 2>&1
	test $$(grep -c "KLayout DRC run for tables .* completed" $(2)/run_drc.log) -ge 30
	grep -q "KLayout DRC run for maximum ruleSet completed" $(2)/run_drc.log
	$(PYTHON) scripts/lyrdb_items.py $(2)/drc/pad_ring_pad_ring_full.lyrdb > $(2)/items.txt; \
	    status=$$?; cat $(2)/items.txt; exit $$status
endef

pad-ring-drc:
	$(call pad_ring_drc,$(LAYOUT_CHECK_GDS),$(PAD_RING_DIR),$(PAD_RING_CUT_OPTIONS))

# The same cut with one TopVia2 cut laid beside a VDD pad's own must fail on TV2.a.
pad-ring-drc-bad:
	! $(MAKE) --no-print-directory pad-ring-drc PAD_RING_DIR=$(CHECK_DIR)/bad/pad_ring PAD_RING_CUT_OPTIONS=--damage
	grep -q "^FAIL  TV2.a: " $(CHECK_DIR)/bad/pad_ring/items.txt
	@echo "pad-ring-drc-bad: the damaged cut failed on TV2.a"

# $(1) GDS, $(2) top cell, $(3) folder
define antenna_strict
	rm -rf $(3) && mkdir -p $(3)
	sed $(STRICT_ANTENNA_SED) $(KIT_DRC_DIR)/rule_decks/antenna.drc > $(3)/strict_antenna.drc
	test $$(diff $(KIT_DRC_DIR)/rule_decks/antenna.drc $(3)/strict_antenna.drc | grep -c '^>') -eq 4
	$(KLAYOUT) -b -r $(3)/strict_antenna.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	    -rd report=$(abspath $(3))/antenna.lyrdb -rd threads=$(LAYOUT_CHECK_THREADS) > $(3)/antenna.log 2>&1
	$(PYTHON) scripts/lyrdb_items.py --ratio-stand $(ANTENNA_STAND) --show 20 $(3)/antenna.lyrdb > $(3)/items.txt; \
	    status=$$?; cat $(3)/items.txt; exit $$status
endef

antenna-strict:
	$(call antenna_strict,$(LAYOUT_CHECK_GDS),$(ANTENNA_TOP),$(ANTENNA_DIR))

# One inverter whose input carries 800 um of Metal1 and no diode must fail on Ant.b_Metal1.
antenna-strict-bad:
	rm -rf $(CHECK_DIR)/bad/antenna && mkdir -p $(CHECK_DIR)/bad/antenna
	$(PYTHON_EXE) tests/cases/antenna_bad/make_gds.py $(STD_GDS) $(CHECK_DIR)/bad/antenna/antenna_bad.gds
	! $(MAKE) --no-print-directory antenna-strict LAYOUT_CHECK_GDS=$(CHECK_DIR)/bad/antenna/antenna_bad.gds \
	    ANTENNA_TOP=antenna_bad ANTENNA_DIR=$(CHECK_DIR)/bad/antenna/run
	grep -q "^FAIL  Ant.b_Metal1: " $(CHECK_DIR)/bad/antenna/run/items.txt
	@echo "antenna-strict-bad: the bad case failed on Ant.b_Metal1"
