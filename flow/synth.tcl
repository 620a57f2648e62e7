# Synthesis to IHP SG13G2 cells at the slow corner
yosys -import

set top      $::env(TOP)
set out      $::env(LEVEL_DIR)
set std_lib  $::env(STD_LIB_SLOW)

# Libraries as black boxes
read_liberty -lib $std_lib
foreach lib $::env(EXTRA_LIBS_SLOW) {
    read_liberty -lib $lib
}

# The partition stays a black box at the top, so its hardened netlist is the only copy.
set slang_args [list --top $top]
foreach module $::env(BLACKBOX_MODULES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$::env(VERILOG_FILES) {*}$slang_args
hierarchy -check -top $top

# Register arrays
# Arrays are mapped to flops word by word before synthesis can join their write ports
# into wide words, which would name each flop after a word that it does not hold.
yosys proc
memory_collect
memory_map
opt_clean

# Macro enable registers
# Every macro wrapper launches its enables from registers of its own beside the pin
# edge. Identical ones (the BIST enables of the eight buffer macros) would otherwise be
# merged into one register that drives every macro across the die. The wrappers' BIST
# address and data registers and the write data of the two-port wrappers are marked
# keep in the RTL for the same reason, as are replicas of one enable, each beside its
# own loads. These are split into bits here, because a keep on a wide register does not
# reach the bit cells that later passes merge.
select -set kept_wires w:*.u_ram.*men_q w:*.u_ram.*wen_q w:*.u_ram.*ren_q w:*.u_ram.bist_en_*_q %u %u %u w:* a:keep %i %u
select -set kept_flops @kept_wires {%ci1:+[Q]} {t:$aldff} {t:$adff} {t:$dff} %u %u %i
techmap @kept_flops
setattr -set keep 1 @kept_wires %ci1 {t:$_*DFF*} %i

# Generic synthesis
# No state machine is recoded, so that the netlist keeps the RTL's state encodings and
# register names for the rtl check (see the run 12 record).
synth -top $top -flatten -nofsm
opt_clean -purge

# Flops
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $std_lib {*}$dont_use_args
opt

# Map for delay at the core period. ABC sees only the standard cells, and the pad cells
# are barred as well because an input pad used as a buffer breaks placement.
set constraints $out/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell sg13g2_buf_4"
puts $fh "set_load 0.006"
close $fh
abc -D $::env(CLOCK_PERIOD_PS) -liberty $std_lib -constr $constraints {*}$dont_use_args
opt_clean -purge

# Register names
# Flops take the name of the signal that they drive, so that timing reports name them.
yosys rename -wire -suffix _reg t:sg13g2_dfrbp* t:sg13g2_dfrbpq* t:sg13g2_sdf* t:sg13g2_dl*

# Constants and clean-up
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
check -assert -noinit

# Netlist
# The black box keeps the parameters that the RTL elaborated it with, which OpenSTA
# cannot read on a hardened block. They are dropped from the netlist text.
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
if {[llength $::env(BLACKBOX_MODULES)]} {
    set fh [open $out/1_synth.v]
    set text [read $fh]
    close $fh
    foreach module $::env(BLACKBOX_MODULES) {
        regsub -all "$module #\\((\\s*\\.\\w+\\(\[^()\]*\\),?)*\\s*\\) " $text "$module " text
    }
    set fh [open $out/1_synth.v w]
    puts -nonewline $fh $text
    close $fh
}
tee -q -o $out/synth_area.txt stat -liberty $std_lib

# Cell count without buffers, ties and inverter pairs that only act as buffers
set fh [open $out/1_synth.v]
set text [read $fh]
close $fh
set cells {}
set driver_type {}
set loads {}
foreach {whole type name body} [regexp -all -inline {\n\s*(\S+)\s+(\S+)\s*\(((?:\s*\.\w+\([^)]*\),?)*)\s*\);} $text] {
    if {![string match sg13g2_* $type] || [string match sg13g2_IOPad* $type]} continue
    dict set cells $name $type
    foreach {pin_whole pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body] {
        set net [string trim $net]
        if {$pin in {X Y Q Q_N L_HI L_LO GCLK}} {
            dict set driver_type $net $type
            dict set cells $name,out $net
        } else {
            dict lappend loads $net $type
            if {$pin eq "A"} { dict set cells $name,in $net }
        }
    }
}
set total 0
set buffers 0
set ties 0
set inverter_buffers 0
dict for {name type} $cells {
    if {[string match *,* $name]} continue
    incr total
    if {[string match sg13g2_buf_* $type]} { incr buffers; continue }
    if {[string match sg13g2_tie* $type]} { incr ties; continue }
    if {![string match sg13g2_inv_* $type]} continue
    set in_net [dict get $cells $name,in]
    set out_net [dict get $cells $name,out]
    set fed_by_inverter [expr {[dict exists $driver_type $in_net] && [string match sg13g2_inv_* [dict get $driver_type $in_net]]}]
    set out_loads [expr {[dict exists $loads $out_net] ? [dict get $loads $out_net] : {}}]
    set feeds_only_inverters [expr {[llength $out_loads] > 0}]
    foreach load $out_loads {
        if {![string match sg13g2_inv_* $load]} { set feeds_only_inverters 0 }
    }
    if {$fed_by_inverter || $feeds_only_inverters} { incr inverter_buffers }
}
set logic [expr {$total - $buffers - $ties - $inverter_buffers}]
set flops 0
dict for {name type} $cells {
    if {[regexp {^sg13g2_(s?dfrbp|sdfbbp|dfrbpq|dllr|dlhr|dlhq)} $type]} { incr flops }
}
set fh [open $out/synth_stat.txt w]
puts $fh "design            $top"
puts $fh "std_cells         $total"
puts $fh "buffers           $buffers"
puts $fh "ties              $ties"
puts $fh "inverter_buffers  $inverter_buffers"
puts $fh "flops             $flops"
puts $fh "logic_cells       $logic"
close $fh
puts "logic_cells $logic (of $total standard cells)"
