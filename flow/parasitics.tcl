# Netlist and parasitics of one level at one corner, for the flat timing
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

if {[info exists ::env(NETLIST_OUT)] && $::env(NETLIST_OUT) ne ""} {
    write_verilog $::env(NETLIST_OUT)
}

# Routed wires
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "$routed signal nets carry routed wires"

# A routed database is extracted with the kit's rules for the corner. A placed one has
# no wires, so its nets are estimated from the placement with the platform's layer RC.
switch $::env(PARASITICS) {
    extract {
        if {$routed == 0} {
            puts "Error: extraction asked for, but [file tail $::env(ODB)] has no routed signal nets"
            exit 1
        }
        define_process_corner -ext_model_index 0 $::env(CORNER)
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(SPEF_OUT)

        # Capacitance of the corner, in the SPEF's unit
        set fh [open $::env(SPEF_OUT)]
        set text [read $fh]
        close $fh
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAP_SCALE) PF" text] != 1} {
            puts "Error: no C_UNIT line of 1 PF in $::env(SPEF_OUT)"
            exit 1
        }
        set fh [open $::env(SPEF_OUT) w]
        puts -nonewline $fh $text
        close $fh
    }
    estimate {
        source $::env(RC_TCL)
        estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
    }
    default {
        puts "Error: PARASITICS must be extract or estimate, not $::env(PARASITICS)"
        exit 1
    }
}

if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
    puts "Error: no parasitics written to $::env(SPEF_OUT)"
    exit 1
}
