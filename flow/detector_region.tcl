# Detector tail region, for global placement only
# The detector's pipeline runs from the spine to the north band, and the SNR macro with
# buffer macro 7 below it is a wall across its way (both block Metal2 and Metal4). Left to
# itself, global placement split the stages with the least margin, the two-level sums of
# the weighted parts (weighted_* to low_* and high_*, about 8 ns of logic), across that
# wall, and global routing then read -2.3 ns on them. The registers from weighted_* to
# the group accumulator and the soft symbol, with every gate between them, are held in one
# region above the SNR macro's west end, so that the stage from the nibble products to
# weighted_* (over 3 ns of margin at placement) is the one that crosses. place.tcl removes
# the region after global placement, so that legalization, the tree and every repair
# treat its cells as any other.
#
# Global placement counts the area of every placement blockage of the block as fixed
# area inside a region, wherever the blockage lies: with the keep-out and the SNR band
# (296,582 um2) the region's utilization read -48.9% and the placer diverged (GPL-0305).
# For global placement the blockages are therefore replaced by cutting the rows under
# them, which blocks the same sites, and restored after it.

proc detector_region_is_register {master} {
    set name [$master getName]
    expr {[string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]}
}

# The members: the registers, and the gates in the fan-in of each one's D pin back to
# the nearest registers, except for weighted_* whose fan-in is the crossing stage.
proc detector_region_members {block} {
    set members [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^u_detector\.((weighted|low|high|group|total)_|sym_[iq])} $name]} continue
        if {![detector_region_is_register [$inst getMaster]]} continue
        dict set members $name $inst
        if {[string match u_detector.weighted_* $name]} continue
        set d [$inst findITerm D]
        if {$d ne "NULL" && [$d getNet] ne "NULL"} {
            lappend frontier [$d getNet]
        }
    }
    set seen [dict create]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isPad] || [detector_region_is_register $master]
                    || [string match sg13g2_tie* [$master getName]]} continue
                if {[dict exists $members [$inst getName]]} continue
                dict set members [$inst getName] $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $members
}

# The region stands on the SNR macro's top halo, from the partition's east halo
# eastwards, 400 um high, and as wide as puts its members at the given density.
proc detector_region_create {block density} {
    set members [detector_region_members $block]
    if {[dict size $members] == 0} {
        error "detector region: no member found"
    }
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    dict for {name inst} $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set snr ""
    set partition ""
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match u_snr.* [$inst getName]] && [[$inst getMaster] isBlock]} {
            set snr $inst
        }
        if {$master_name eq "arx_xcorr"} {
            set partition $inst
        }
    }
    if {$snr eq "" || $partition eq ""} {
        error "detector region: SNR macro or partition not found"
    }
    set halo [expr {round(10.0 * $dbu)}]
    set height [expr {round(400.0 * $dbu)}]
    set x0 [expr {[[$partition getBBox] xMax] + $halo}]
    set y0 [expr {[[$snr getBBox] yMax] + $halo}]
    set width [expr {round($area / $density / 400.0 * $dbu)}]
    set region [odb::dbRegion_create $block detector_tail]
    odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
    set group [odb::dbGroup_create $region detector_tail]
    dict for {name inst} $members {
        $group addInst $inst
    }
    puts [format "detector region: %d members, %.0f um2, (%.2f %.2f) to (%.2f %.2f) um" \
        [dict size $members] $area [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x0 + $width) / $dbu}] [expr {double($y0 + $height) / $dbu}]]
    return $region
}

proc detector_region_remove {block} {
    foreach group [$block getGroups] {
        if {[$group getName] eq "detector_tail"} {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[$region getName] eq "detector_tail"} {
            odb::dbRegion_destroy $region
        }
    }
}

# Rows and blockages as they stand, to be restored after global placement
proc detector_region_save_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        lappend rows [list [$row getName] [[$row getSite] getName] $x $y [$row getOrient] \
            [$row getDirection] [$row getSiteCount] [$row getSpacing]]
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne "NULL"} continue
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$blockage isSoft] [$blockage getMaxDensity]]
    }
    return [list $rows $blockages]
}

proc detector_region_find_site {block name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "detector region: site $name not found"
}

# Each row loses the sites under any blockage, and the blockages go.
proc detector_region_blockages_to_rows {block saved} {
    lassign $saved rows blockages
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] eq "NULL"} {
            odb::dbBlockage_destroy $blockage
        }
    }
    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
    set cut 0
    foreach row $rows {
        lassign $row name site_name x y orient direction count spacing
        set site [detector_region_find_site $block $site_name]
        set height [$site getHeight]
        set start 0
        set pieces {}
        for {set i 0} {$i < $count} {incr i} {
            set sx [expr {$x + $i * $spacing}]
            set blocked 0
            foreach blockage $blockages {
                lassign $blockage bx0 by0 bx1 by1
                if {$sx + $spacing > $bx0 && $sx < $bx1 && $y + $height > $by0 && $y < $by1} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} {
                if {$i > $start} {
                    lappend pieces [list $start [expr {$i - $start}]]
                }
                set start [expr {$i + 1}]
                incr cut
            }
        }
        if {$count > $start} {
            lappend pieces [list $start [expr {$count - $start}]]
        }
        set k 0
        foreach piece $pieces {
            lassign $piece first n
            odb::dbRow_create $block ${name}_gpl$k $site [expr {$x + $first * $spacing}] $y \
                $orient $direction $n $spacing
            incr k
        }
    }
    puts "detector region: [llength $blockages] blockages taken as row cuts ($cut sites) for global placement"
}

# The database lists rows and blockages newest first, so they are made again in reverse
# to come back in their old order.
proc detector_region_restore_rows {block saved} {
    lassign $saved rows blockages
    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
    foreach row [lreverse $rows] {
        lassign $row name site_name x y orient direction count spacing
        odb::dbRow_create $block $name [detector_region_find_site $block $site_name] $x $y \
            $orient $direction $count $spacing
    }
    foreach blockage [lreverse $blockages] {
        lassign $blockage x0 y0 x1 y1 soft max_density
        set new [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        if {$soft} {
            $new setSoft
        }
        if {$max_density > 0} {
            $new setMaxDensity $max_density
        }
    }
}
