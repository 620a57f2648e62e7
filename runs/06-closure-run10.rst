=====================================================
Run 10: global-route parasitics, ECO stage and fill
=====================================================

Run 10 kept run 9's synthesis and placement of both levels and rebuilt them from the
clock tree. It changed the global-route stage, timed the top's tree and routes with the
partition's final views, added a scripted ECO stage after routing on the top, and
changed the fill. The RTL is that of run 9.

Causes found and fixes
======================

Global-route parasitics. Run 9's sign-off read -1.980 ns of setup and -0.256 ns of hold
where its own global-route stage had read -1.114 ns and +0.051 ns after repair. The
stage log showed why: after repair_design and detailed_placement, the second full
``global_route`` of the same session left routes that missed their pins::

    [WARNING EST-0026] Missing route to pin tdo_enable_reg/D in net _00000_.
    [WARNING EST-0026] message limit (1000) reached. This message will no longer print.

so setup and hold repair worked on broken parasitics. The worst setup path of run 9's
sign-off ran through a nor2_2 that drove 502 fF at 3.2 ns of slew, which the repair had
never seen. The stage now runs as two sessions (flow/groute.tcl). The first routes in
full, repairs slew and load, reroutes the moved nets incrementally, repairs setup and
hold and reroutes again. The second reads that database, routes it afresh, repairs what
the new route changed, and repairs antennas. A fresh session routing run 9's database
with the partition's final views read -0.202 ns of hold at the fast corner, where the
repair session had read +0.051 ns, and sign-off -0.256 ns.

Partition views at the top. The top's tree and routes timed the partition by the
views of its global route, and sign-off by those of its final database. They now use
the final views, and the partition is built to its end before the top's tree.

Corner RC. Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
0.88 at the fast one (the C_UNIT of its SPEF files). The ECO stage and the project's
flat-timing and macro-slack checks now do the same. At nominal capacitance the ECO read
the buffer bank's data inputs 0.3 ns better than sign-off.

ECO stage. flow/eco.tcl runs on the top's routed database (make eco-chip). It extracts,
buffers every register clock pin over 0.17 ns of slew at the slow corner and every macro
clock pin over 0.5 ns, repairs setup and hold (hold again with test_mode high), places
only the new and resized cells, and routes again from the guides. The partition meets
its margins at route and goes to its final stage from the routed database. Two faults
of the first ECO runs are handled in the script: the rebuffering needs the global-route
guides (RSZ-0074 without them), and the incremental route leaves non-orthogonal wires
that the detailed router refuses (DRT-1010), so every signal wire is drawn again.
repair_design is left out because its wire buffers on new nets are sized without
parasitics, and one buf_1 on the BIST address broadcast took 1.87 ns after routing
(-3.6 ns at the SNR macro). A first whole sign-off run of the ECO database found 17,175
Metal2 minimum-area markers (and 1,421 on Metal3, 357 on Metal4, 8 spacing markers):
the database had been written after the ECO's second extraction, which drops the
router's patches. It is now written ahead of it, and that run was stopped. On run 10's
route the ECO read hold -0.026 ns before and +0.010 ns after at the fast corner on its
own extraction, buffered 17 clock pin groups (u_ring.frame[253] at 0.302 ns, the B_CLK
of buffer macro 3 at 1.153 ns among them), rerouted 354 nets and left 0 router markers
and 0 antenna nets. Hold repair added 33 buffers. Setup repair only resized cells
(132), since the rebuffering found no tree on the routed nets.

Fill. Metal2 and Metal3 stayed under 25% in three 800 um windows round the partition
(run 9: 22.4% at the worst, M2Fil.h and M3Fil.h). Two causes were found in flow/gds.py.
KLayout's fill hands back the polygons that took no shape apart from the remaining
parts, and the script dropped them, so every gap too small for the large squares was
lost to the small ones as well. And between routed wires the grid of the small squares
seldom meets the gap. The script now keeps those polygons, tries the small squares again
on shifted grids, and fills what stays free with rectangles of at least 1 um and at most
4.5 um a side, 0.42 um apart and on the 5 nm grid, half the filler space inside each
tile's edge. A region check of one 200 um tile's fill found no width, space, spacing to
metal, size or off-grid fault on Metal1 to Metal5 before the run. The three windows
read 28.3%, 27.4% and 27.7% on run 10's GDS (scratch measurement of Metal2 and its fill,
against 23.8%, 22.4% and 22.9% in run 9).

Crossings. The ring's acknowledge (review case 26) got its synchronizer and qualified
entries, the EXTEST entry names the unnamed ir[1] flop of this synthesis, and the
capture-mode chain ends are those of this placement.

Figures
=======

Both levels were taken through the whole sign-off command with --record (the partition
on 2 threads in 15 minutes, the top on 12), then make pad-currents, flat-timing,
macro-slack, check-routed and check-floorplan on the final databases.

================================== ===================== ==========================
arx_chip, sign-off                 run 9                 run 10
================================== ===================== ==========================
Verdict                            FAIL                  OPEN (26 pass, 4 open)
Setup WNS, func, slow              -1.980 ns (270 ep.)   -0.454 ns (11 endpoints)
Setup TNS, func, slow              -94.62 ns             -2.25 ns
Hold WNS, fast                     -0.256 ns (65 ep.)    +0.032 ns
Output setup, shift and capture    -0.521 ns             -0.321 ns
Clock slew at typical              235 ps (4 pins)       within 150 ps
Port skew, capture                 1.214 ns (6 regs)     within its limit
Crossings without an entry         44 func, 17 capture   0
Router checker markers             0                     0
DRC (kit deck)                     5                     0
LVS                                not clean             clean
IR drop                            0.53%                 0.91%
Power (workload, typical)          70.1 mW               89.9 mW
================================== ===================== ==========================

The project's own checks on run 10's final databases:

================================== ==========================================
Check                              Run 10
================================== ==========================================
pad-currents                       10 pads pass, worst strap 7.5% of its limit
flat-timing                        hold passes in func and shift (fast corner);
                                   setup func -0.492 ns (19), shift -0.360 ns (3)
macro-slack                        39 of 201 pin groups under 0.4 ns, worst
                                   -0.492 ns at B_BIST_ADDR[6] of buffer macro 0
check-routed, check-floorplan      pass; placed utilization 53.0%
================================== ==========================================

arx_xcorr passed its whole run again on the GDS that the top reads: SIGNOFF PASS, 27
checks, setup +0.207 ns, hold +0.099 ns, IR drop 0.090%, 19.8 mW.

What limits the top now
=======================

The setup misses and the macro margin sit on the buffer macros' BIST address inputs,
and behind them on the port A write data. Synthesis merges the eight wrappers' equal
registers into one that drives all eight macros across the die, and the ECO can only
resize along those nets (its rebuffering finds no tree on the routed nets). The cure is
in synthesis: one kept set per macro beside its pins, as the enables already are, at
about 1% of placed utilization. The shift and capture output misses are the boundary
and chain-end registers driving their pads from far away within the 10 ns that the
40 ns scan period leaves. Neither was changed in this run, since both need a new
synthesis or placement.

make bist-record ran on run 10's final netlists with the same figures as on run 8's
(`bist-record <bist-record.rst>`_). Not run on run 10's databases: the board bench on
the final netlist (started, not finished when this record was written) and make
handoff.

Flow notes
==========

The shift and capture output miss of -0.321 ns was at ring_dout, on a path that the
functional constraints never time. The clock pins of buffer macro 1 reached 0.672 ns of
slew against the macro's own limit of 0.595 ns at the slow corner. The warning behind
repair_design's wire buffers is EST-0027, since it sizes them on new nets without
parasitics. The nets over their slew or capacitance limits were single long nets across
the die, such as buf_a_dout[216]_reg/Q at 400 fF against 300 fF, with 2.62 ns of slew at
its loads against 2.507 ns.
