# Top power grid: core ring to the supply pads, top-metal straps, macro and partition grids
source flow/setup.tcl
read_db $level_dir/2_floorplan.odb

# Supplies
# The SRAM array supply has no pad of its own and runs on vdd.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
    -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 only. Metal5 stripes across each
# macro pick them up and carry them to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partition grid
# The partition's supply pins are its TopMetal1 straps, joined from the top's TopMetal2.
define_pdn_grid -name partition -macro -instances u_xcorr
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# North and south supply straps
# The ring reaches the pad rails with horizontal TopMetal2 straps on the west and east
# sides only, because pdngen draws pad straps along the ring layer of each side. On the
# north and south sides every core supply pad gets a vertical pair here. VSS runs on
# TopMetal1 from the inner ring to the pads' VSS rail, which is the rail nearest the core.
# VDD runs on TopMetal2 from the outer ring over that rail to the VDD rail behind it.
# Over a VSS pad it drops to that rail through TopVia2 cuts of its own. A VDD pad already
# joins the rail to its TopMetal2 plate (5 to 75 um across, up to 156.5 um from its outer
# edge) through a field of TopVia2 cuts on a 2 um pitch, so there the strap only overlaps
# the plate: cuts of the grid's 5 um via laid on that field would merge with the pad's
# own into cuts of the wrong width and spacing (TopVia2 rules TV2.a and TV2.b).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set layer_tm1 [$tech findLayer TopMetal1]
set layer_tm2 [$tech findLayer TopMetal2]
set strap_width [expr {round(12.0 * $dbu)}]
set strap_clearance [expr {round(2.0 * $dbu)}]
set via_size [expr {round(5.0 * $dbu)}]
set cut_via [$block findVia via6_7_5000_5000_2_2_1960_1960]
if {$cut_via eq "NULL"} {
    error "no 5 um TopVia2 in the grid"
}

proc supply_shapes {block net_name layer} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
            lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getWireShapeType]]
        }
    }
    return $boxes
}

proc ring_segment {rings side} {
    # the horizontal ring segment of that side: lowest for south, highest for north
    set best {}
    foreach box $rings {
        lassign $box x0 y0 x1 y1 type
        if {$type ne "RING" || ($x1 - $x0) < ($y1 - $y0)} continue
        if {$best eq "" || ($side eq "north" && $y0 > [lindex $best 1]) || ($side eq "south" && $y0 < [lindex $best 1])} {
            set best $box
        }
    }
    return $best
}

proc overlaps_any {boxes x0 y0 x1 y1 clearance} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 + $clearance && $bx1 > $x0 - $clearance && $by0 < $y1 + $clearance && $by1 > $y0 - $clearance} {
            return 1
        }
    }
    return 0
}

set vdd_tm1 [supply_shapes $block VDD $layer_tm1]
set vdd_tm2 [supply_shapes $block VDD $layer_tm2]
set vss_tm2 [supply_shapes $block VSS $layer_tm2]
set vdd_swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set vss_swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set pad_straps 0
set rail_cut_pads 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set box [$inst getBBox]
    switch [$inst getOrient] {
        MX { set side north }
        R0 { set side south }
        default { continue }
    }

    # pad rails: VSS at 160 to 178 um and VDD at 140 to 158 um from the pad's outer edge
    if {$side eq "north"} {
        set vss_rail [list [expr {[$box yMax] - round(178.0 * $dbu)}] [expr {[$box yMax] - round(160.0 * $dbu)}]]
        set vdd_rail [list [expr {[$box yMax] - round(158.0 * $dbu)}] [expr {[$box yMax] - round(140.0 * $dbu)}]]
    } else {
        set vss_rail [list [expr {[$box yMin] + round(160.0 * $dbu)}] [expr {[$box yMin] + round(178.0 * $dbu)}]]
        set vdd_rail [list [expr {[$box yMin] + round(140.0 * $dbu)}] [expr {[$box yMin] + round(158.0 * $dbu)}]]
    }
    set vss_ring [ring_segment $vss_tm2 $side]
    set vdd_ring [ring_segment $vdd_tm2 $side]
    if {$vss_ring eq "" || $vdd_ring eq ""} {
        error "no $side ring segment"
    }
    lassign $vss_ring - vss_ring_y0 - vss_ring_y1
    lassign $vdd_ring - vdd_ring_y0 - vdd_ring_y1

    # strap spans in y
    if {$side eq "north"} {
        set vss_span [list $vss_ring_y0 [lindex $vss_rail 1]]
        set vdd_span [list $vdd_ring_y0 [lindex $vdd_rail 1]]
    } else {
        set vss_span [list [lindex $vss_rail 0] $vss_ring_y1]
        set vdd_span [list [lindex $vdd_rail 0] $vdd_ring_y1]
    }

    # first x inside the pad whose TopMetal1 strap clears the core's VDD stripes
    set strap_x ""
    for {set x [expr {[$box xMin] + round(8.0 * $dbu)}]} {$x + $strap_width <= [$box xMax] - round(8.0 * $dbu)} {incr x [expr {round(1.0 * $dbu)}]} {
        lassign $vss_span y0 y1
        if {![overlaps_any $vdd_tm1 $x $y0 [expr {$x + $strap_width}] $y1 $strap_clearance]} {
            set strap_x $x
            break
        }
    }
    if {$strap_x eq ""} {
        error "no room for a strap at [$inst getName]"
    }
    set x0 $strap_x
    set x1 [expr {$strap_x + $strap_width}]

    # VSS on TopMetal1, with cuts onto the inner ring
    odb::dbSBox_create $vss_swire $layer_tm1 $x0 [lindex $vss_span 0] $x1 [lindex $vss_span 1] STRIPE
    set ring_center [expr {($vss_ring_y0 + $vss_ring_y1) / 2}]
    for {set x [expr {$x0 + $via_size / 2}]} {$x + $via_size / 2 <= $x1} {incr x $via_size} {
        odb::dbSBox_create $vss_swire $cut_via $x $ring_center STRIPE
    }

    # VDD on TopMetal2, with cuts onto the VDD rail of a VSS pad only
    odb::dbSBox_create $vdd_swire $layer_tm2 $x0 [lindex $vdd_span 0] $x1 [lindex $vdd_span 1] STRIPE
    if {$master eq "sg13g2_IOPadVss"} {
        lassign $vdd_rail rail_y0 rail_y1
        for {set y [expr {$rail_y0 + $via_size / 2}]} {$y + $via_size / 2 <= $rail_y1} {incr y $via_size} {
            for {set x [expr {$x0 + $via_size / 2}]} {$x + $via_size / 2 <= $x1} {incr x $via_size} {
                odb::dbSBox_create $vdd_swire $cut_via $x $y STRIPE
            }
        }
        incr rail_cut_pads
    } elseif {$x0 < [$box xMin] + round(5.0 * $dbu) || $x1 > [$box xMin] + round(75.0 * $dbu)} {
        error "the VDD strap at [$inst getName] leaves the pad's TopMetal2 plate"
    }
    incr pad_straps
}
puts "supply straps on the north and south sides: $pad_straps pads, rail cuts on $rail_cut_pads VSS pads"
if {$pad_straps == 0} {
    error "no north or south core supply pad found"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $level_dir/reports/3_grid_$net.rpt
}

write_db $level_dir/3_pdn.odb
