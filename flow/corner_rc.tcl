# Sign-off's wire capacitance by corner
# Sign-off extracts with the kit's rules and states the capacitance of each corner in the
# SPEF's C_UNIT: 1.12 pF at the slow corner, 1 pF at typical and 0.88 pF at the fast
# corner. Every view and check that times an extracted level scales it the same way.
proc corner_cap_scale {corner} {
    switch -- $corner {
        slow {return 1.12}
        typ {return 1}
        fast {return 0.88}
        default {error "no capacitance scale for corner '$corner'"}
    }
}

# Copy a SPEF with its one C_UNIT line of 1 PF set to the scale
proc scale_spef_cap {spef_in spef_out scale} {
    set fh [open $spef_in]
    set text [read $fh]
    close $fh
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
        error "no C_UNIT line of 1 PF in $spef_in"
    }
    set fh [open $spef_out w]
    puts -nonewline $fh $text
    close $fh
}

# Extract the loaded design with the rules, write it to spef_out scaled for the corner,
# and annotate the timer with that file
proc extract_corner {rules corner spef_out} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    set unscaled $spef_out.unscaled
    write_spef $unscaled
    scale_spef_cap $unscaled $spef_out [corner_cap_scale $corner]
    file delete $unscaled
    read_spef $spef_out
}
