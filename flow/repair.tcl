# Delay chains left by repair_timing
# Every rebuffer cell that drives one load within 20 um of another such cell is removed,
# because setup repair can leave dozens in series on a path and then fail on it.
# Repeaters on a long wire stand further apart and stay.
proc single_load_rebuffer {inst} {
    if {![string match rebuffer* [$inst getName]]} {
        return 0
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads == 1}]
}

proc delay_chain_buffers {} {
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![single_load_rebuffer $inst]} continue
        set neighbours {}
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend neighbours [$iterm getInst]
                }
            }
        }
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend neighbours [$iterm getInst]
            }
        }
        set here [$inst getLocation]
        foreach neighbour $neighbours {
            set there [$neighbour getLocation]
            set distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
            if {$distance <= 20 * [[ord::get_db_block] getDbUnitsPerMicron] && [single_load_rebuffer $neighbour]} {
                lappend chain [$inst getName]
                break
            }
        }
    }
    return $chain
}

proc remove_delay_chains {} {
    set chain [delay_chain_buffers]
    puts "delay chain buffers removed: [llength $chain]"
    # remove_buffers with no argument would strip every buffer, the clock tree too
    if {[llength $chain]} {
        remove_buffers {*}$chain
    }
    return [llength $chain]
}
