# Partition views for the top: abstract and one Liberty corner per session
source flow/setup.tcl
read_db $level_dir/4_place.odb
set ::writing_views 1
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
estimate_parasitics -placement

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/arx_xcorr.lef
}
write_timing_model -library_name arx_xcorr_$corner -cell_name arx_xcorr $level_dir/arx_xcorr_$corner.lib
