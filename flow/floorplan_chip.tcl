# Top floorplan: pad ring, macros at their planned places, north-east keep-out
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
source flow/setup.tcl
read_verilog $level_dir/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

# ABC buffers
remove_buffers

# Scan flops
# scan_replace crashes once the grid is built, so the flops are swapped here.
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# Die and core
# From the die edge: 70 um for the seal ring, the 70 um bond pads, the 180 um pad cells
# and the core margin. The core corner is put on a multiple of 30.24 um, which is both
# a whole number of sites (0.48 um) and of rows (3.78 um).
set core_side $::env(CORE_SIDE)
set io_offset 140.0
set pad_height 180.0
set grid 30.24
set core_x0 [expr {ceil(($io_offset + $pad_height + $::env(CORE_MARGIN)) / $grid) * $grid}]
set core_y0 $core_x0
set die_side [expr {2 * $core_x0 + $core_side}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_side}] [expr {$core_y0 + $core_side}]]
puts [format "die %.2f um square, core %.2f um square from (%.2f, %.2f)" $die_side $core_side $core_x0 $core_y0]

# Routing tracks
# The kit's cells sit on a 0.48 by 0.42 um grid, finer than the platform's stock tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $io_offset
place_pads -row IO_WEST {*}$::env(PADS_WEST)
place_pads -row IO_NORTH {*}$::env(PADS_NORTH)
place_pads -row IO_EAST {*}$::env(PADS_EAST)
place_pads -row IO_SOUTH {*}$::env(PADS_SOUTH)
place_corners sg13g2_Corner

# Fillers close every gap, which also keeps the supply pads from abutting each other.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
    sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pads [concat $::env(PADS_WEST) $::env(PADS_NORTH) $::env(PADS_EAST) $::env(PADS_SOUTH)]
place_bondpad -bond bondpad_70x70 $pads -offset {5.0 -70.0}
remove_io_rows
global_connect

# Macro placement
# Coordinates count from the core's south-west corner and are rounded down onto the
# site and row grid.
set block [ord::get_db_block]
proc place_at {inst x y orient} {
    set x [expr {$::core_x0 + floor($x / 0.48) * 0.48}]
    set y [expr {$::core_y0 + floor($y / 3.78) * 3.78}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    set insts {}
    foreach name [lsort -dictionary $found] {
        lappend insts [[ord::get_db_block] findInst $name]
    }
    return $insts
}

# Plan coordinates
# The plan draws the floorplan on a 2,000 um core. Its positions are scaled to the real
# core side, while the macros and the pin channels keep their own sizes.
set scale [expr {$core_side / 2000.0}]
proc plan {coordinate} {
    expr {$coordinate * $::scale}
}

# Buffer bank
# Buffer macro m holds channels 2m and 2m+1, and pair g (macros 2g and 2g+1) serves
# channel group g. Pairs 0 and 1 stand in the west column, 2 and 3 in the east one. In
# each pair the lower macro is mirrored, so both pin edges face the channel between them.
# The channel is 147 um high, inside the plan's 120 to 150 um.
set buffers [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set column_x [list [plan 330.0] [plan 330.0] [plan 1296.0] [plan 1296.0]]
set pair_y [list 0.0 [plan 593.46] 0.0 [plan 593.46]]
set channel 147.42
for {set g 0} {$g < 4} {incr g} {
    set lower [lindex $buffers [expr {2 * $g}]]
    set upper [lindex $buffers [expr {2 * $g + 1}]]
    set height [expr {[[$lower getMaster] getHeight] / 1000.0}]
    set lower_y [expr {floor([lindex $pair_y $g] / 3.78) * 3.78}]
    place_at $lower [lindex $column_x $g] $lower_y MX
    place_at $upper [lindex $column_x $g] [expr {$lower_y + $height + $channel}] R0
}

# North band
# The decimator state and the filter history sit against the north edge, pins south,
# with the front-end logic below them and clear of the keep-out. The rows stop just
# short of the nominal core edge, so the band hangs from the last row.
set keepout_edge [expr {$core_side / 5.0}]
set core_top [expr {[[$block getCoreArea] dy] / 1000.0}]
set core_right [expr {[[$block getCoreArea] dx] / 1000.0}]
foreach inst [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist] {
    if {[string match *u_decimator* [$inst getName]]} {
        set decimator $inst
    } else {
        set snr $inst
    }
}
set history [lindex [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set decimator_height [expr {[[$decimator getMaster] getHeight] / 1000.0}]
set history_height [expr {[[$history getMaster] getHeight] / 1000.0}]
place_at $decimator [plan 20.0] [expr {$core_top - $decimator_height}] R0
place_at $history [plan 864.48] [expr {$core_top - $history_height}] R0

# SNR state
# It stands against the east core edge, above the east buffer column, and is mirrored
# so that its pins face the detector above it. One site is left at the edge, because
# place_macro moves it onto the pin tracks.
set snr_width [expr {[[$snr getMaster] getWidth] / 1000.0}]
place_at $snr [expr {$core_right - $snr_width - 0.48}] [plan 1179.36] MX

# The band between the SNR macro and buffer macro 7 below it takes no cells. The macro
# blocks Metal2 and Metal4 up to the core edge, so a vertical wire from the band to the
# detector above would go round the macro's west end.
set dbu [$block getDbUnitsPerMicron]
set snr_box [$snr getBBox]
set below_box [[lindex $buffers 7] getBBox]
create_blockage -region [list [expr {[$snr_box xMin] / double($dbu) - 10.0}] \
    [expr {[$below_box yMax] / double($dbu)}] [expr {[$snr_box xMax] / double($dbu)}] \
    [expr {[$snr_box yMin] / double($dbu)}]]

# Gaps between the pairs
# Global placement filled the 100 um gap between the two pairs of each column with logic,
# and global routing then overflowed at the gap's mouths beside the macros' ends, where
# the wires between the west strip and the spine pass. A soft blockage keeps global
# placement out of each gap, while legalization may still put repair buffers there.
foreach lower_index {1 5} {
    set lower_box [[lindex $buffers $lower_index] getBBox]
    set upper_box [[lindex $buffers [expr {$lower_index + 1}]] getBBox]
    create_blockage -soft -region [list [expr {[$lower_box xMin] / double($dbu)}] \
        [expr {[$lower_box yMax] / double($dbu)}] [expr {[$lower_box xMax] / double($dbu)}] \
        [expr {[$upper_box yMin] / double($dbu)}]]
}

# Correlator partition
# It stands above the west column with its pins on its south-east edge, over the top
# end of the spine.
set partition [lindex [instances_of arx_xcorr] 0]
place_at $partition [plan 330.0] [plan 1187.28] R0

# Rows under and around the macros
cut_rows -halo_width_x 10 -halo_width_y 10

# North-east keep-out
# A fifth of the core edge on each side is held for the next revision's process monitor
# and supply clamp: no cells and no signal wires on Metal1 to Metal5.
set keepout_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set keepout_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
# A fifth of the side is off the 5 nm manufacturing grid, so the west and south edges
# are moved out to the next site and row boundaries. The rails that the power grid cuts
# there then end on the grid.
set site_width 0.48
set row_height 3.78
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set keepout_x0 [expr {$core_x0 + floor(($keepout_x1 - $keepout_edge - $core_x0) / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y0 + floor(($keepout_y1 - $keepout_edge - $core_y0) / $row_height) * $row_height}]
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
        [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

write_db $level_dir/2_floorplan.odb
