# Global-route guides against the database
# Every signal net with two pins or more must have guides in the file that a stage
# reads or writes. The incremental global router reroutes only nets whose pins changed,
# so a net with no guides whose wires a stage destroys gets no route at all, and the
# detailed router then leaves it without wires.
proc nets_without_guides {block guide_file} {
    if {![file exists $guide_file]} {
        error "guides: no file $guide_file"
    }
    set guided [dict create]
    set fh [open $guide_file]
    while {[gets $fh line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || $line eq "(" || $line eq ")" || [string is digit [string index $line 0]]} continue
        dict set guided $line 1
    }
    close $fh
    if {[dict size $guided] == 0} {
        error "guides: no net in $guide_file"
    }
    set missing {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {![dict exists $guided [$net getName]]} {
            lappend missing [$net getName]
        }
    }
    return $missing
}

proc require_guides {block guide_file stage} {
    set missing [nets_without_guides $block $guide_file]
    if {[llength $missing] > 0} {
        error "$stage: [llength $missing] signal nets have no guides in $guide_file: [lrange $missing 0 19]"
    }
    puts "$stage: every signal net has guides in $guide_file"
}
