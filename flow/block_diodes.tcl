# Diodes at the hardened blocks
# Neither the SRAMs' views nor the partition's abstract carry antenna areas, so the top's
# wires into a block are never counted against the gates inside it, and the wires out of
# a block are counted against the gates that they drive without the block's driver. An
# SRAM's own wire behind a pin also takes part of the ratio. Each input pin of a block
# gets a diode beside it, and each gate that a block's output drives gets one beside its
# input pin, so that whatever the router draws later, every such gate has a diode joined
# on the lowest metal. The diodes go down at the pins, and the caller's legalization
# moves them onto the nearest free sites; each joins its net through a short wire.

proc add_block_diodes {block} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set core [$block getCoreArea]
    set input_diodes 0
    set load_diodes 0
    set index 0
    set done [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                set targets [list $iterm]
            } elseif {[$iterm isOutputSignal]} {
                set targets {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isPad]} {
                        lappend targets $load
                    }
                }
            } else {
                continue
            }
            foreach target $targets {
                set key "[[$target getInst] getName]/[[$target getMTerm] getName]"
                if {[dict exists $done $key]} continue
                dict set done $key 1
                set box [$target getBBox]
                set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
                set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
                set cell [odb::dbInst_create $block $diode block_diode_$index]
                incr index
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
                if {[[[$target getInst] getMaster] isBlock]} {
                    incr input_diodes
                } else {
                    incr load_diodes
                }
            }
        }
    }
    puts "block diodes: $input_diodes at block inputs, $load_diodes at gates that blocks drive"
    if {$input_diodes == 0 || $load_diodes == 0} {
        error "block diodes: no block input or no gate driven by a block found"
    }
    return [list $input_diodes $load_diodes]
}
