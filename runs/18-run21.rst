==============================================================
Run 21: the detector's tail held together, the gaps kept free
==============================================================

Run 21 lays out the top of run 20's RTL again with the placement of commit ``f0a25ac``
and the global route of commit ``693fc7d`` (review case 46). Its partition is partition
run 20, whose flow files are those of these commits. The top was built from run 20's
synthesis and floorplan inputs at 7 threads up to the repair session of global
route, and from there on by ``make final-chip`` at 10 threads.

Cause
=====

With the SNR band blocked (run 20's trial, ``50792f8``), global route still read
-2.05 ns before repair (-2.32 ns in its report) and overflowed in 54 places. Two causes
were read from the paths, the cell positions and the congestion report of that trial:

- The detector's pipeline runs from the spine to the north band, and the SNR macro with
  buffer macro 7 below it is a wall across its way: both block Metal2 and Metal4, and
  the SNR macro reaches the east core edge. The placer put weighted_im_low (136 flops) in
  the channel of pair 3 and low_im above the SNR macro, 550 um apart in y and x, so the
  two-level sum between them (about 8 ns of logic) took a wire round the macro's west
  end. A slack survey per register group on the clock-tree database (placement
  parasitics) read low_im at -1.218 ns, while the stages on either side of it kept
  0.3 to 4.4 ns; the stage from the nibble products to weighted_* kept 3.2 ns and more.
- Every overflowed GCell lay at the two mouths of the west column's gap between its
  pairs (x 741 to 792 and 1,404 to 1,440 um, y 928 to 1,058 um), where the placer had
  filled the gap with logic and the wires between the west strip and the spine pass.
  With overflow left, every incremental global route of the repairs runs its 30 extra
  iterations: the repair session took 75 minutes and antenna repair did not finish.

Mends and trials
================

Timing-driven global placement (``-timing_driven``, with and without
``-routability_driven``) stopped with an assertion inside the resizer's rebuffering
(``Rebuffer::fullyRebuffer``, ``Search::findRequireds``) at 7 threads and at 1, after
repairing about 21,000 of 52,000 pins. It is not used.

A region for the detector's tail (the registers from weighted_* to the group
accumulator and the soft symbol, and the gates in their D pins' fan-in, 2,707 cells and
63,143 um2), above the SNR macro's west end at 45% density, was refused by the placer
(GPL-0305, divergence): it counts the area of every placement blockage of the block as
fixed area inside a region (296,582 um2 from the keep-out and the SNR band, a
utilization of -48.9%). flow/detector_region.tcl therefore takes the blockages as row
cuts during global placement, which block the same sites (the top-level region's fixed
area stayed 2,423,098.541 um2), and restores rows and blockages in their old order
after it; the region itself is removed after global placement, so legalization, the
tree and every repair treat its cells as any other.

Trials from run 20's floorplan inputs (placement at 7 threads, the band-only trial at 6):

========================================== ============= ============= ==============
Global route of the repair session         Run 20 trial  Region        Region and gap
                                           (band only)                 blockages
========================================== ============= ============= ==============
placement WNS                              -0.416 ns     -0.348 ns     -0.222 ns
worst path before repair (report)          -2.32 ns      -2.31 ns      -0.78 ns
overflow (total)                           54            0             0
global route runtime                       5 min 34 s                  2 min 14 s
========================================== ============= ============= ==============

The region alone split another stage across the wall (u_detector.sum_weights[18] to
nibble_err_high[4][11], -2.31 ns); with the gaps kept free as well, the worst path before
repair was the same stage at -0.78 ns. The last column is the one flow/place.tcl and
flow/floorplan_chip.tcl now give.

Delay chains
============

The repair session's setup repair ended at -0.267 ns, but its database read -1.959 ns:
one path, u_mfilter.q_low[1] to sum_q[4], ran through about 60 single-load buffers in
series (rebuffer cells, 0.11 to 0.16 ns each). The final session now removes such chains
before its fresh global route (``693fc7d``); it removed 148 buffers, and its own setup
repair then grew a chain on the same path again (-0.824 ns at the end of global route,
u_mfilter.q_low[1] to sum_q[4]). The ECO's chain removal, which routes the design again
afterwards, removed 67.

Stages
======

Setup at the slow corner and hold at the fast one, from each stage's own summary.

=============================================== ==========================
Stage                                           Run 21
=============================================== ==========================
place, WNS / utilization                        -0.222 ns / 53.4%
tree, setup after repair / hold after repair    +0.138 ns / -0.243 ns
global route, repair session (40 minutes)       -0.775 ns before, -1.959 ns after
                                                (the chain), hold +0.052 ns
global route, final session (5 minutes)         -0.542 ns after reroute, -0.824 ns
                                                at its end, hold +0.050 ns, 0 overflow,
                                                antenna nets 320 to 0
route (16 minutes, detailed 9.3)                0 markers, antennas 26 to 0 (43 diodes)
ECO (25 minutes)                                67 chain buffers removed and every signal
                                                net routed again (72,617), 27 clock pins
                                                and 3 paths buffered, 0 markers, 0
                                                antenna nets; its own slow-corner summary
                                                -0.598 ns on host_data[0] (host_clk's
                                                mixed-corner latency, see the README),
                                                hold +0.055 ns
final, before the test clock stage              setup +0.114 ns, hold at the slow corner
                                                +0.221 ns (the final stage's extraction)
test clock stage (8 minutes)                    the mux move (2 nets) and 179 hold cells
                                                (355 nets routed again), 0 markers, 0
                                                antenna nets; test-mode hold from
                                                -0.451 / -0.182 ns to +0.056 / +0.054 ns
                                                (slow / fast)
=============================================== ==========================

Test-mode clock of the ring domain
==================================

On the first final database, make flat-timing failed in shift at the slow corner on one
endpoint, ring_dout, at -1.245 ns (func setup and hold and shift hold passed), and the
ECO's own test-output round read the same path at -1.245 ns after buffering it
(-1.960 ns before). The path::

    clock network delay (propagated)         5.396
    u_boundary.g_output[11].u_drive.data_in_reg/Q   0.445
    eco_test_drive_118147/X (sg13g2_buf_16)  0.176
    _68832_/X (sg13g2_mux2_2)                0.374
    u_pad_ring_dout/pad (sg13g2_IOPadOut16mA, 10 pF)  4.603
    data arrival 10.995 against 9.750 (40 ns less the 30 ns test budget and 0.25 ns)

Run 19 met it by 0.574 ns. Of the 5.4 ns of clock, 2.6 ns came before the ring clock
mux: the tree builder had hung the mux's test input (A1) on clknet_leaf_2_clk, whose
buffer stood at (972, 2192) um, 1.1 mm from the mux at (1312, 1383) um, so the leaf
buffer alone took 0.87 ns. flow/test_clock.tcl (commit ``596bdf4``), a scripted ECO on
the ECO's routed database, moves the test input three buffers up to clknet_0_clk, whose
buffer stands about 200 um from the mux, and routes the two nets again. The functional
clock of the ring (ring_clk through A0) is not touched. The first whole sign-off run on
the first database was stopped after lock, design, size, structure and equiv had passed,
since the layout was to change.

The mux move alone (``596bdf4``, final database at +0.067 ns setup by the final stage's
extraction) gave ring_dout +0.429 ns in shift, but ``signoff run --only slack,clocks``
then failed hold in shift and capture at every corner: 150 to 165 endpoints, the worst
-0.451 ns at the slow corner and -0.182 ns at the fast one, each a shadow register of
the ring (u_ring.shadow[*], now clocked earlier) straight into its config register
(config_bits[*], behind the core copy's clock gate, 1.3 ns later). The ring_dout budget
needs at least 1.245 ns of the 1.67 ns that the move gained, and the hold misses need
0.451 ns of it back, so no partial move could serve both. The stage (``e585e79``) now
repairs hold in capture mode (scan_en free) on the extracted wiring at both corners
after the move. repair_timing stopped with 9 buffers inserted and reported -0.479 ns
(RSZ-0064) on its first version, run in functional constraints with test_mode set by
case analysis, and the same in capture mode; the stage then puts delay cells
(sg13g2_dlygate4sd3_1) on each endpoint still short at either corner. On run 21 that
left 6 endpoints and 9 delay cells, and the test-mode hold read +0.056 ns at the slow
corner and +0.054 ns at the fast one after routing and extraction.

A whole sign-off run on that database, stopped when its DRC had begun since the layout
was to change again, passed lock, design, size, structure, equiv and placement and
failed crossings (19 of 22), which found ir[1] under another name:
it resets to one, so synthesis leaves it unnamed, and the number follows the netlist
(``_88364_`` in this one, ``_88618_`` on run 19). The crossing entry names it again.

Sign-off and own checks
=======================

``signoff run signoff/arx_chip.toml --record`` on the final databases (10 threads, 90
minutes, beside CI, the board bench and the BIST runs), with the pending list as it
stood when the run began:

- passed (26): lock, design, size, structure, equiv, crossings (22 of 22), lvs (28 of
  28), bench (18 of 18), antenna, parasitics, slack (60 of 60), corners, power,
  placement, coverage, constrained, exceptions, sdc, grid, ir, rtl, macros, gatesim (24
  of 24), mutants, drc (863 KLayout rules and density) and goals;
- open on their rows: electrical (u_pad_tdo/pad, 10.25 pF) and routing (top_layer, the
  46 pad ports on TopMetal2; the tool row, tried again);
- failed: clocks (30 of 31), levels (1 of 2) and record, each only on its pending row of
  run 19 under which nothing failed any more. The rows were removed while the run went,
  and ``signoff run --only clocks,levels,record`` then passed clocks (30 of 30) and
  levels (1 of 1); its record could not compare, since the checks that give the figures
  were left out. The whole run's record wrote its 17 figures to runs/signoff.csv, and
  ``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,record``
  (14 threads, 18 minutes) then passed record (18 of 18) against them, with bench,
  size, placement, power, slack, exceptions and constrained passing again and routing
  open on its row.

Figures of the whole run: setup +0.067 ns (func, slow corner,
u_bufbank.g_macro[0].det_a_reg to g_macro[6].a_men_q_reg), hold +0.054 ns (fast, u_ring.frame[181]
to frame[180]), test-mode outputs +0.440 ns (ring_dout, shift and capture, slow), clock
slew 110.6 ps at the typical corner, core_clk port skew 0.345 ns in func, 0.799 ns in
shift and 0.874 ns in capture, power 66.23 mW at the typical corner over the workload,
IR drop 0.745% (VSS) and 0.699% (VDD). The worst path of every timing item is in
`18-arx_chip-worst-paths.txt <18-arx_chip-worst-paths.txt>`_.

Own checks on the final databases (``CHECK_STAGE=8_final``): make flat-timing met in
func and shift, setup at the slow corner and hold at the fast one; make macro-slack
found 1 of 201 pin groups under 0.4 ns, A_MEN of buffer macro 3 at 0.340 ns (its
launching register u_bufbank.g_macro[3].u_ram.a_men_q_reg was left by the ECO: no tree
buffer within its 150 um reach); make pad-currents passed on the sign-off run's IR
currents (10 pads, worst strap 6.0% of its limit); make check-routed, pad-list-check,
scan-sim-xcorr and scan-sim-chip passed (chains of 2,394, 2,393, 2,393 and 2,393 flops,
0 signal shapes above Metal5, the keep-out empty, 55.5% routed). make bist-record on the
final netlists passed its six runs (10,793 core cycles), and the four-chip board bench on
the final netlists passed both parts (JTAG 128 checks in 47 minutes, ring 23 checks in
58 minutes, side by side). make handoff wrote both levels' views from these databases
(SPEF at C_UNIT 1.12, 1 and 0.88 pF).

What was not run
================

make signoff from a clean clone (release 1.2's run) was not run, and neither was
make bist-record-bad on these netlists. The ECO's skew reach for the A_MEN group was not
changed. Timing-driven placement was not retried at another setting once it had
stopped at 7 threads and at 1.
