==========================================================
Run 18: macro input registers clocked earlier by the ECO
==========================================================

Run 18 took run 14's routed top (7_route.odb: the placement, tree and routing of runs
14 to 17) through the ECO and final stages with the ECO of commit ``47202a9`` (7
threads). Nothing before the ECO changed, and the partition is that of runs 10 and 13a.
The same commit was then built from an empty build folder on a clean clone (see
Rebuild below).

Cause read on run 17
====================

make macro-slack on run 17 failed one of 201 pin groups: A_WEN of buffer macro 0 at
+0.149 ns against the 0.4 ns macro margin. Sign-off's path (func, slow corner):

- launch: u_bufbank.g_macro[0].u_ram.a_wen_q_reg, a register on the falling edge of
  core_clk, on the register tree: its clock pin at 9.093 ns for the edge at 4.3475 ns
  (4.745 ns of latency, 0.996 ns of it in the core_clk pad's falling transition, which
  takes 0.258 ns rising), through 15 tree buffers and the register's own sg13g2_inv_8;
- data: 0.568 ns clock to output and two buf_16 along the wire, 1.016 ns in all;
- capture: the macro's A_CLK on the macro tree at 2.056 ns of latency, 0.382 ns of
  setup time and 0.25 ns of uncertainty.

The half cycle is spent in the 2.69 ns between the two trees, not in the wire. The
same register's own input (D, scan and reset pins) had 2.80 ns to spare. The tree
buffers above the register's leaf stand close to it: clkbuf_8_37__f (0.18 ns before
the leaf), clkbuf_7_18_0 (0.35 ns) and clkbuf_6_9_0 (0.49 ns), the last 61 um from the
register's inverter.

The three earlier attempts (the SRAM clock pins on the register tree, on shared leaves
in run 13's variant c and on leaves of their own in run 14's variant d; the ECO's
macro-path round of runs 15 to 17) moved the macros or cleared the wire. This one moves
the launching register's clock along its own branch.

Change
======

flow/eco.tcl and flow/route.mk: a register that launches the worst path into an SRAM
input under ECO_SKEW_TARGET (0.7 ns) takes its clock from a tree buffer further up its
branch, placed within ECO_SKEW_REACH_UM (150 um), early enough to bring that path to
the target and no earlier than leaves ECO_SKEW_RESERVE (0.6 ns) on every other input of
the register (data, scan and reset, in func mode at the slow corner). The pin moved is
the input of the inverter that clocks the register alone (or the register's clock pin
where no such cell stands). Both nets lose their wires and are routed again with the
rest of the ECO. Shift-mode hold to the next flop of the chain is left to the ECO's
hold rounds, which run with scan_en free.

In its own timing (the flow's Liberty, release 0.1.4, about 3% slower than sign-off's)
the round moved 14 registers and left 8:

================================== ====== ====== ============= ======== =======
Register (u_bufbank. unless named) Output Inputs Tree buffer   Distance Earlier
================================== ====== ====== ============= ======== =======
g_macro[0].u_ram.a_wen_q_reg       +0.034 +1.225 clkbuf_6_9_0  61 um    0.504
g_macro[0].u_ram.bist_a_data_q_reg +0.442 +2.296 clkbuf_7_4_0  148 um   0.347
g_macro[0].u_ram.bist_b_data_q_reg +0.511 +2.296 clkbuf_8_9    109 um   0.193
g_macro[1].u_ram.bist_b_data_q_reg +0.661 +2.304 clkbuf_8_9    59 um    0.198
g_macro[1].u_ram.a_wen_q_reg       +0.687 +1.234 clkbuf_8_37   22 um    0.190
g_macro[2].u_ram.bist_a_data_q_reg +0.229 +2.524 clkbuf_6_4_0  107 um   0.490
g_macro[2].u_ram.bist_b_data_q_reg +0.371 +2.524 clkbuf_7_8_0  61 um    0.336
g_macro[3].u_ram.bist_a_data_q_reg +0.350 +2.549 clkbuf_7_9_0  20 um    0.377
g_macro[3].u_ram.bist_b_data_q_reg +0.496 +2.548 clkbuf_8_19   12 um    0.217
g_macro[4].u_ram.a_wen_q_reg       +0.648 +1.327 clkbuf_8_134  144 um   0.140
g_macro[6].u_ram.bist_a_data_q_reg +0.681 +1.981 clkbuf_8_153  52 um    0.179
g_macro[7].u_ram.a_wen_q_reg       +0.579 +1.910 clkbuf_8_156  57 um    0.150
u_mfilter.u_ram.bist_b_data_q_reg  +0.430 +2.383 clkbuf_7_63_0 75 um    0.285
u_mfilter.u_ram.bist_a_data_q_reg  +0.530 +2.413 clkbuf_8_124  64 um    0.171
================================== ====== ====== ============= ======== =======

Slacks and times in ns; "clkbuf_8_9" stands for clkbuf_8_9__f_clk_regs, and so on.
Left: the MEN and BIST WEN and MEN registers of buffer macro 0 and b_men_q_reg of
buffer macro 1, whose reset recovery or data input had under 0.6 ns (0.02 to 0.25 ns
over the reserve in the ECO's timing), and u_mfilter.u_ram.bist_a_wen_q_reg, with no tree
buffer within 150 um that its inputs allowed.

ECO figures against run 17 (same routed database):

=================================== ============ ============
Figure                              run 17       run 18
=================================== ============ ============
Delay-chain buffers removed         289          289
Clock pins buffered (slew)          6            6
Port registers buffered             2 (3 + 2)    2 (3 + 2)
Macro input registers moved         0            14
Macro-path buffers                  6            0
Setup endpoints under the margin    198          190
Cells resized by setup repair       129          124
Drivers upsized for limits          25           25
Hold buffers                        44           44
Router markers, antenna nets        0, 0         0, 0
=================================== ============ ============

Sign-off
========

``signoff run --only slack,clocks,electrical`` (6 threads, about 6 minutes) on the
final database, and make macro-slack (sign-off's standard-cell Liberty):

=================================== ============== ==============
Item                                run 17         run 18
=================================== ============== ==============
Setup, func, slow                   +0.149 ns      +0.179 ns
Hold, fast                          +0.028 ns      +0.063 ns
Test-mode outputs, slow             +0.706 ns      +0.708 ns
Port skew, func, slow, core_clk     0.335 ns       0.332 ns
Clock slew, typical                 119 ps         119 ps
tdo pad                             10.25 pF       10.25 pF
Macro groups under 0.4 ns           1 of 201       0 of 201
Worst macro group                   +0.149 ns      +0.447 ns
A_WEN of buffer macro 0             +0.149 ns      +0.559 ns
=================================== ============== ==============

The worst setup path is now u_host.byte_index[0]_reg to host_data[6]'s boundary
register (u_boundary.g_output[8].u_drive.data_in_reg/D), whose clock pin carries the
ECO's port-register buffers; hold is at u_xcorr/scan_out[1] to scan_lockup_5 (fast).
The worst macro group is B_MEN of buffer macro 1 (+0.447 ns), whose register was left
for its reset recovery. Worst paths of every item: 12-arx_chip-worst-paths.txt.

Whole sign-off (``signoff run --record``, 7 threads, 111 minutes, drc the last) in a
build folder that held the top's and the partition's databases but not the partition's
own sign-off run: **SIGNOFF FAIL**, 26 checks passed, routing and electrical open on
their pending rows, and lvs and levels failed with

    inside/arx_xcorr error nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    arx_xcorr fail no run of its own has judged this GDS; see 'signoff help levels'

and the power check counted the partition by its Liberty alone (83.1 mW, IR drop
0.62%, both without the partition's 19.8 mW), since it reads the partition's power from
that run. The partition's run of record (SIGNOFF PASS, version 1.6d, its inputs
8_final.gds fc47058b... and 8_final.odb 8b4a7b44..., the same files) was put back under
build/signoff/arx_xcorr, and ``signoff run --only lvs,levels`` (12 threads, 30 minutes)
and ``signoff run --only power,ir --record`` (4 threads, 18 minutes) were run again on
output folders of their own: lvs passes (28 of 28 items, the partition taken as passed by
that run), levels passes, power 102.9 mW and IR drop 0.96% (11.5 mV), as in run 17.
make signoff runs the partition's sign-off into that folder ahead of the top's, so a
build from it holds the run; the folder of run 18 had been filled by copying the
databases of run 17's. make pad-currents on the drop analysis of the power run passes
(10 pads, the worst strap at 8.4% of its limit; run 17: 8.3%). Every other check of the whole run passed: slack (60 of 60), clocks (30 of 30),
drc (3 of 3), rtl, equiv, crossings, antenna, grid, gatesim, mutants, coverage, bench,
structure, placement, macros, parasitics, corners, constrained, sdc, exceptions, goals.

A second whole run (``signoff run --record``, 10 threads, 96 minutes), with the
partition's run in place: **SIGNOFF OPEN**, 28 checks passed, none failed, routing and
electrical open on their pending rows.

Own checks on run 18's final databases: macro-slack passes (0 of 201 groups under
0.4 ns), flat-timing passes (func and shift, setup at the slow corner and hold at the
fast one), check-routed (55.9% routed, keep-out empty, chains), pad-list-check and
scan-sim-chip (chains of 2,398 to 2,399 flops flushed) pass. The four-chip board bench
passes on run 18's final netlists: the JTAG part (+jtag_only) 128 checks in 80 minutes
and the ring part (+ring_only) 23 checks in 100 minutes, side by side with other runs.

Rebuild
=======

A clean clone of ``47202a9`` built both levels from an empty build folder (make -j2
final-xcorr place-chip, then make final-chip; 8 threads to the route, 7 for the ECO and
final stages). Its synthesized netlist, 4_place.odb, 5_cts.odb, 6_groute.odb and
7_route.odb equal run 14's byte for byte (the partition's 7_route.odb, 8_final.odb,
netlist, abstract and Liberty equal runs 10 and 13a's), and its 7_eco.odb, 8_final.odb,
8_final.v and 8_final.def equal run 18's. The GDS files of both levels differ only in
their BGNLIB and BGNSTR records, which carry the date of writing. The chip's ECO of
``4eab628`` (run 17's) on that rebuild was stopped in its first detailed route, once the
routed database had been found equal.

What is next
============

The top's remaining items are the tdo pad's 10.25 pF (a limit of the kit's tri-state
pad tables) and the 46 pad ports on their bond pads' TopMetal2. The ECO's redraw of every
wire and its slower Liberty remain the reasons its own figures differ from sign-off's.

