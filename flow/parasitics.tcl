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
        source flow/corner_rc.tcl
        if {[corner_cap_scale $::env(CORNER)] != $::env(CAP_SCALE)} {
            puts "Error: CAP_SCALE $::env(CAP_SCALE) is not sign-off's [corner_cap_scale $::env(CORNER)] for $::env(CORNER)"
            exit 1
        }
        extract_corner $::env(RCX_RULES) $::env(CORNER) $::env(SPEF_OUT)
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
