=====================================================
Run 20: the repaired capture and partition, new views
=====================================================

Run 20 builds both levels of the RTL with three repairs at the ports (review cases 37
to 39): the capture writes each ADC word into its FIFO at the adc_clk edge that takes
it, and the partition restarts a channel's best at the first pair of a -32 pass and
cancels a result whose first pair comes at edge 7 + LANES. The flow's partition views,
hand-off views and final reports now time the extracted wires, scaled for their corner
as sign-off does (case 40). Both levels were built from an empty build folder with the
flow of commit ``cdcabf3`` at 8 threads (placement at 6).

Faults and tests
================

Each new test was run on the RTL of ``675d0e5`` and on the repaired RTL.

================================= =============================== ==========================
Bench run                         675d0e5                         Repaired RTL
================================= =============================== ==========================
arx_chip adc_slow (adc_clk        BENCH FAIL, 32 of 36 host bytes BENCH PASS, record complete
stopped after the last word)      after 4,606 core cycles         262 core cycles after its
                                                                  last word
arx_xcorr fresh_start             BENCH FAIL, peak 16,384 where   BENCH PASS
                                  1 is due
arx_xcorr cancel_edges            BENCH FAIL, a result for a      BENCH PASS
                                  first pair at edge 13 (LANES 6)
arx_xcorr cancel                  passed, because it expected the BENCH PASS, now expecting
                                  result at edge 7 + LANES        the cancel there
================================= =============================== ==========================

All 12 runs of the top's bench and all 8 of the partition's pass on the repaired RTL,
the partition's at LANES 6 to 10 as well. sweep_cycles (46,366), the symbol rate (62.5
ksymbols/s) and bist_cycles (10,836) did not change. The RTL checks of CI
(``signoff --only lock,design,bench,coverage,mutants``) pass on both levels: arx_xcorr
28 of 30 and 20 of 20 mutants with lines and branches at 100%, arx_chip 30 of 30 and 19
of 20 (survivor 94 alone, as on run 19) with 99.9% of lines and 99.4% of branches. latency (18
cycles), reset-sim (800 checks) and board-sim (151 checks) pass on the RTL.

Views without wires
===================

flow/views.tcl and flow/handoff.tcl ran extract_parasitics and wrote the timing model
without reading the extraction back into the timer. OpenROAD keeps the extraction in
its own database, so the partition's final models, which the top's sign-off times the
partition with, and the hand-off Liberty of both levels had no wire parasitics at all.
The final stage's summary had the same fault. On partition run 20's final database at
the slow corner::

    after extract only: 2.213     (ns, worst setup slack)
    after read_spef:    1.091     (unscaled extraction read back)

Sign-off, which scales the capacitance by 1.12 at the slow corner, reads +0.816 ns.
flow/corner_rc.tcl now extracts, writes the SPEF with the corner's C_UNIT (1.12, 1 and
0.88 pF) and reads it back, for the views, the hand-off, the final reports and the flat
checks. A trial of ``make handoff-xcorr`` on run 20's partition wrote the three SPEF
files with C_UNIT 1.12, 1 and 0.88 pF. Earlier top sign-offs (runs 18 and 19) timed the
partition's boundary arcs from wireless models, and flat-timing, which reads both
levels' extracted netlists, is the check that covered those paths on those runs.

Partition
=========

The partition of run 20 is SIGNOFF FAIL with 27 checks passed and only record failed,
because its figures differ from release 1.1's recorded ones (setup 0.816 ns against
0.207 ns). Setup +0.816 ns at the slow corner, hold +0.095 ns at the fast one, 19.57 mW,
IR drop 0.088%, DRC clean, mutants 28 of 30 and 20 of 20, lines and branches 100%. The
wire capacitance that sign-off read is 124.4 pF slow, 111.1 pF typical and 97.7 pF
fast, in the ratio of the C_UNIT scale.

Top
===

The top's global route read -7.21 ns of setup before repair, against +0.279 ns after the
clock tree. The worst paths are detector logic cones split across the SNR macro: cells
in the 98 um band between buffer macro 7 and the SNR macro, with their neighbours north
of the macro. The macro blocks Metal2 and Metal4, and it ends at the east core edge, so
each vertical wire goes round its west end. One nand2b_1 there read 4.30 ns. 224 nets
of the placed top have pins both below and above the SNR macro inside its width. The
repair at global route took 80 minutes and left -1.91 ns, its final round -0.343 ns, and
antenna repair (319 nets) then ran for more than an hour.

A trial put a hard placement blockage on that band, and commit ``50792f8`` makes it
the flow's (review case 45). From placement on, at 6 threads, it read:

============================== ================ ===============
Global route                   Run 20           With blockage
============================== ================ ===============
setup before repair            -7.21 ns         -2.32 ns
setup after the repair round   -1.91 ns         -1.48 ns
congestion regions, overflow   91, 102          43, 54
============================== ================ ===============

The congestion of both sits where the buffer columns' pairs leave a 100 um gap (x 600
to 800 and 1,400 to 1,600 um, y 800 to 1,200 um). Each incremental global route of
the antenna repair runs its 30 extra maze iterations against that overflow, which is
why the repair took over an hour.

arx_chip_congestion.png is the congestion map of a global route of the blockage trial's
clock-tree database (flow/picture.tcl): the hottest regions are the spine between the
buffer columns and the gaps between their pairs. arx_xcorr_final.png is partition run
20's routed layout.

What was not run
================

The top of run 20 was not routed within the session, so it has no sign-off, ECO,
macro-slack or flat-timing figures, and the lockup placement of ``68cb390`` is still
unproved on a routed top. Neither make signoff from a clean clone, make handoff on both
levels, make bist-record nor the four-chip board bench on final netlists was run. The
blockage has not been taken past global route.
