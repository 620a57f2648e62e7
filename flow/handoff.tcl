# Hand-off views of one level at one corner, or its constraints in one mode
set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1

if {[info exists ::env(MODE)]} {
    # Constraints of one mode
    # The SDC takes its mode from SIGNOFF_MODE, and read_sdc adds to whatever is already
    # loaded, so each mode is written in a session of its own. write_sdc resolves the
    # sign-off helpers that the partition's SDC sources, so the files stand alone.
    set ::env(SIGNOFF_MODE) $::env(MODE)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out_dir/${top}_$::env(MODE).sdc
} else {
    set ::env(SIGNOFF_MODE) func
    set ::writing_views 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # Abstract and netlists
    # They are written ahead of extraction, which changes the database's wires.
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
        set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
        write_verilog -remove_cells $fill_cells $out_dir/$top.v
        write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/${top}_power.v
    }

    # Parasitics and timing model
    # The capacitance is scaled for the corner as sign-off does, and the timing model is
    # written from the scaled file.
    source flow/corner_rc.tcl
    extract_corner $::env(RCX_RULES) $corner $out_dir/${top}_$corner.spef
    write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib
}
