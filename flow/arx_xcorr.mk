# Correlator partition settings by stage

# Synthesis
xcorr_TOP := arx_xcorr
xcorr_VERILOG = $(wildcard $(RTL_DIR)/arx_xcorr*.v) $(RTL_DIR)/arx_clock_gate.v
xcorr_BLACKBOX :=
xcorr_SDC := flow/arx_xcorr.sdc

# Floorplan
# The partition stands in the top's upper middle from x 384 um, above the west buffer
# column, with its south-east corner over the spine. Its core width is kept at 858.24 um,
# which leaves about 290 um of detector logic between it and the SNR macro at x 1543 um,
# and the height follows from the cell area at 58% utilization. The clock tree, hold
# buffers and timing repair add about 10 points to that, for a final density near 70%.
xcorr_CORE_WIDTH := 858.24
xcorr_UTILIZATION := 0.58
xcorr_CORE_MARGIN := 3.78
xcorr_FLOORPLAN_TCL := flow/floorplan_xcorr.tcl

# Power grid
xcorr_PDN_TCL := flow/pdn_xcorr.tcl

# Placement
xcorr_PLACE_DENSITY := 0.62
xcorr_MIN_LAYER := Metal2
xcorr_MAX_LAYER := Metal5

# Floorplan check
# The partition is held to its own planned density, with room for the tree and repair.
xcorr_UTILIZATION_TARGET := 62
xcorr_UTILIZATION_TOLERANCE := 6
