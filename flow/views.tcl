# Partition views for the top: abstract and one Liberty corner per session
source flow/setup.tcl
set stage 4_place
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
set odb $level_dir/$stage.odb
if {[info exists ::env(ODB)]} {
    set odb $::env(ODB)
}
set view_name $::env(TOP)
if {[info exists ::env(VIEW_NAME)]} {
    set view_name $::env(VIEW_NAME)
}
read_db $odb
set block [ord::get_db_block]

# Clocks
# Once the partition has its own tree, the clock pin carries that tree's latency.
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set tree_built 1
        break
    }
}
set ::clock_tree_built $tree_built
set ::writing_views 1
read_sdc $::env(SDC_FILE)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(RC_TCL)

# Parasitics from the most advanced wiring in the database
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# A routed level is extracted and its capacitance scaled for the corner as sign-off does.
if {$routed} {
    source flow/corner_rc.tcl
    extract_corner $::env(RCX_RULES) $corner $level_dir/${view_name}_$corner.spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
puts "views of $odb: tree $tree_built, routed $routed, corner $corner"

# Abstract
# The obstruction on each layer is widened to the whole outline. Bloated from the
# occupied area alone it stops a few um short of the edge, where the top could route a
# wire beside one that the partition draws later.
if {$corner eq "slow"} {
    set lef_file $level_dir/$view_name.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set outline [format "RECT  0 0 %.3f %.3f ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    set fh [open $lef_file]
    set text [read $fh]
    close $fh
    set obs_start [string first "  OBS" $text]
    set obs_end [string first "  END\nEND $::env(TOP)" $text $obs_start]
    if {$obs_start < 0 || $obs_end < 0} {
        error "no obstruction section in $lef_file"
    }
    set obs [string range $text $obs_start $obs_end]
    regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $obs $outline obs
    set text [string replace $text $obs_start $obs_end $obs]
    set fh [open $lef_file w]
    puts -nonewline $fh $text
    close $fh
}
write_timing_model -library_name ${view_name}_$corner -cell_name $::env(TOP) \
    $level_dir/${view_name}_$corner.lib
