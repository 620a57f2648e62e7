# Both levels as one flat design, at one corner and in one mode
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
puts "flat design at the $corner corner in $mode mode"

foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Netlists
# The partition's netlist defines the module that the top instantiates as u_xcorr.
read_verilog $::env(XCORR_NETLIST)
read_verilog $::env(CHIP_NETLIST)
link_design arx_chip

# Only physical cells may be left without a timing model: bond pads, pad corners and
# fillers, fill and decap cells.
set physical {bondpad_* sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*}
set unlinked 0
set partition_cells 0
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set name [get_full_name $inst]
    if {[string match u_xcorr/* $name]} {
        incr partition_cells
    }
    if {[get_property $inst liberty_cell] ne ""} continue
    set ref [get_property $inst ref_name]
    set allowed 0
    foreach pattern $physical {
        if {[string match $pattern $ref]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        incr unlinked
        puts "Error: $name ($ref) has no timing model"
    }
}
puts "$partition_cells leaf cells inside u_xcorr"
if {$unlinked || $partition_cells == 0} {
    puts "Error: the flat design is incomplete"
    exit 1
}

# Parasitics
# The partition's nets are read under its instance path.
read_spef $::env(CHIP_SPEF)
read_spef -path u_xcorr $::env(XCORR_SPEF)

# Constraints
# After the clock tree the SDC counts port budgets from the propagated clocks.
set clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
}
