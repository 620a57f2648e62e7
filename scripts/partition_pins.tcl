# Setup slack and reach of every net between the partition and the top, at the slow
# corner in func mode, from the top's final database and a SPEF of it (review case 14:
# the band between the buffer columns and the partition).
#   XLIB=build/arx_xcorr/arx_xcorr_slow.lib ODB=build/arx_chip/8_final.odb \
#   SPEF=build/signoff/arx_chip/parasitics/slow_1p08V_125C.spef \
#   openroad -no_init -no_splash -exit scripts/partition_pins.tcl
# It prints the partition's outline, the buffer macros' outlines and the 15 partition
# pins of least setup slack, each with the farthest other pin on its net.
set K $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lib [list $K/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $K/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $K/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
        $K/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
        $K/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib $::env(XLIB)] {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc flow/arx_chip.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc outline {inst} {
    set box [$inst getBBox]
    format "x %.1f..%.1f y %.1f..%.1f um" [expr {[$box xMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] \
        [expr {[$box yMin] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}
set partition [$block findInst u_xcorr]
if {$partition eq "NULL"} {
    puts "Error: no instance u_xcorr in $::env(ODB)"
    exit 1
}
puts "partition u_xcorr: [outline $partition]"
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_512* [[$inst getMaster] getName]]} {
        puts "buffer macro [$inst getName]: [outline $inst]"
    }
}
set rows {}
foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set slack [get_property [get_pins u_xcorr/[[$iterm getMTerm] getName]] slack_max]
    if {![string is double -strict $slack]} {
        set slack 1e9
    }
    lassign [$iterm getAvgXY] found px py
    set farthest 0.0
    foreach other [$net getITerms] {
        if {[$other getInst] eq $partition} continue
        lassign [$other getAvgXY] found ox oy
        set farthest [expr {max($farthest, (abs($ox - $px) + abs($oy - $py)) / $dbu)}]
    }
    lappend rows [list [[$iterm getMTerm] getName] $slack $farthest [expr {$py / $dbu}]]
}
if {[llength $rows] == 0} {
    puts "Error: no signal pins on u_xcorr"
    exit 1
}
puts [format "%-24s %12s %12s %10s" pin setup_ns farthest_um pin_y_um]
foreach row [lrange [lsort -real -index 1 $rows] 0 14] {
    puts [format "%-24s %12.3f %12.1f %10.1f" {*}$row]
}
puts "signal pins: [llength $rows]"
