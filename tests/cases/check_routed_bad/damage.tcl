# Bad case for make check-routed-bad: four faults in a copy of the top's database
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set edge [expr {[$core dx] / 5}]

# A cell in the north-east keep-out
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
        $inst setLocation [expr {[$core xMax] - $edge / 2}] [expr {[$core yMax] - $edge / 2}]
        puts "moved [$inst getName] into the keep-out"
        break
    }
}

# A buffer macro turned from its planned orientation
foreach inst [$block getInsts] {
    if {[string match {u_bufbank.g_macro?0?.u_ram.u_macro} [string map {\\ {}} [$inst getName]]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
        puts "turned [$inst getName] to [$inst getOrient]"
    }
}

# A signal wire on TopMetal1
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer TopMetal1] ROUTED
    $encoder addPoint [expr {[$core xMin] + 100000}] [expr {[$core yMin] + 100000}]
    $encoder addPoint [expr {[$core xMin] + 120000}] [expr {[$core yMin] + 100000}]
    $encoder end
    puts "wired [$net getName] on TopMetal1"
    break
}

# A chain broken at a flop's scan input
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set scan_data [[$inst findITerm SCD] getNet]
    if {$scan_data eq "NULL"} continue
    set from_flop 0
    foreach iterm [$scan_data getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            set from_flop 1
        }
    }
    if {$from_flop} {
        [$inst findITerm SCD] disconnect
        puts "cut the scan input of [$inst getName]"
        break
    }
}

write_db $::env(OUT)
