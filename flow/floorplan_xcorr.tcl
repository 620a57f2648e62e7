# Partition floorplan: core from the cell area, pins toward the top's sweep logic
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
source flow/setup.tcl
read_verilog $level_dir/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

# ABC buffers
# Synthesis buffered for its own load model. Strip them all before sizing the core,
# since there is no clock tree yet that this could damage.
remove_buffers

# Scan flops
# Swap in the scan flops now, because scan_replace crashes once the grid is built, and
# so that the core is sized for them.
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# Core size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($::env(CORE_MARGIN) / 0.48) * 0.48}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / 3.78) * 3.78}]
set core_width [expr {floor($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {ceil($cell_area / $::env(UTILIZATION) / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks
# The kit's cells sit on a 0.48 by 0.42 um grid, finer than the platform's stock tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pins
# The sweep control and the detector meet the partition at its south-east corner, so
# the pins take the east 300 um of the south edge and the south half of the east edge.
set south_free [expr {$die_width - 300.0}]
set east_free [expr {$die_height / 2.0}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 -min_distance 1.0 \
    -exclude top:* -exclude left:* \
    -exclude bottom:0-$south_free \
    -exclude right:$east_free-$die_height

write_db $level_dir/2_floorplan.odb
