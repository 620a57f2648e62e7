==============================================================
Run 23: pad straps without TopVia2 on the VDD pads, block diodes
==============================================================

Run 23 built both levels of commit ``8066b49`` from an empty build folder on a new
machine (``make final-xcorr`` and ``make final-chip``, 8 threads; the top's repair
session ran from its make recipe by hand, with its stamp written first, while the
partition's global-route stages ran again to the same databases). It changes two things against run 22
(review cases 47 and 48):

- flow/pdn_chip.tcl: over the north and south VDD pads the top's VDD strap only overlaps
  the pad's TopMetal2 plate, which the pad's own field of TopVia2 cuts joins to its VDD
  rail; the strap's own rail cuts stay on the VSS pads. The grid of ``f397b7d`` laid
  its 5 um vias over that field, where the cuts merged with the pad's.
- flow/block_diodes.tcl, from the top's final global-route session: after the timing
  repairs and before antenna repair, an sg13g2_antennanp beside each input pin of the 11
  SRAMs and of the partition (3,413) and beside each gate that their outputs drive (720).

The partition's flow did not change, and its sign-off gave run 20's figures again. The
top's placement, clock tree and global-route summaries up to the diodes are run 21's to
the last digit.

Pad ring
========

make pad-ring-drc (scripts/pad_ring_cut.py and the kit's run_drc.py, main and extra
rules, density and recommended rules left out) on a GDS streamed from the top's power
grid stage (the floorplan of run 23, before placement; the partition a placeholder cell):

===================================== ===========================================
Grid                                  Items
===================================== ===========================================
``f397b7d`` (flow/pdn_chip.tcl then)  396: TV2.a 120 and TV2.b 276, all in the north
                                      VDD pads near x = 475 and 2,283 um and the
                                      south VDD pad near x = 1,855 um
run 23's                              0 of 844 rules
===================================== ===========================================

make pad-ring-drc-bad, on the same GDS with one TopVia2 cut laid 0.5 um beside a VDD
pad's own, failed on TV2.a as it must.

The cut takes every instance (cells and vias) and every shape of the top that reaches
into the bands whole. A first version clipped the layout at the band's edge instead;
on run 23's final GDS it read 7,685 items, 7,679 of them within 3 um of a cut line
(fill shapes and signal wires split there) and 6 in vias that the cut split, and none
elsewhere and none of TopVia2.

Stages
======

Setup at the slow corner and hold at the fast one, from each stage's own summary.

=============================================== ==========================
Stage                                           Run 23
=============================================== ==========================
place, WNS / utilization                        -0.222 ns / 53.4% (run 21's)
tree, setup after repair / hold after repair    +0.138 ns / -0.243 ns (run 21's)
global route, repair session (46 minutes)       -0.775 ns before, -1.959 ns after,
                                                hold +0.052 ns (run 21's)
global route, final session                     -0.542 ns after reroute, -0.824 ns
                                                at its end, hold +0.050 ns, 0 overflow;
                                                4,133 block diodes (legalization moved
                                                cells 1.8 um on average, 60.9 um at
                                                most), antenna nets 292 to 0
route (32 minutes, detailed 18.6)               0 markers, antennas 31 to 0 (57 diodes;
                                                4,566 diodes in all)
ECO (61 minutes, beside CI)                     67 chain buffers removed and every signal
                                                net routed again (72,697); 5 macro input
                                                registers to drive 2, 3 macro input
                                                registers clocked earlier, 29 clock pins
                                                and 2 test-output
                                                paths buffered; 0 markers, 1 antenna net
                                                left (clknet_leaf_2_clk at the ring clock
                                                mux's A1, Metal3 ratio 509, after three
                                                diode rounds); its own slow-corner
                                                summary -0.605 ns (host_clk's
                                                mixed-corner latency, as on runs 21 and
                                                22), hold +0.066 ns
test clock stage (20 minutes)                   the mux move (clknet_leaf_2_clk to
                                                clknet_0_clk, which removes that antenna
                                                net) and 215 hold cells, 34 delay cells
                                                (405 nets routed again), 0 markers, 0
                                                antenna nets; test-mode hold from
                                                -0.524 / -0.241 ns to +0.061 / +0.048 ns
                                                (slow / fast, the stage's own extraction)
final (31 minutes, GDS 24.5)                    setup +0.047 ns, hold at the slow corner
                                                +0.226 ns (the final stage's extraction)
=============================================== ==========================

Own checks
==========

On the final databases (``CHECK_STAGE=8_final``), side by side with sign-off:

- make flat-timing: failed, as it must on this layout: "no parasitics on the net driven
  by hold18150/X", 1 unannotated core driver. net18149, the output of the hold cell
  hold18150 (sg13g2_dlygate4sd3_1) that the ECO's hold repair put between
  u_ring.frame[40]_reg/Q and three loads (u_ring.shadow[40]_reg/SCD and two
  multiplexers), is routed in 7_eco.odb and has no wiring in 7_test.odb or 8_final.odb;
  it is the only signal net with a driver and a load and no wires. None of its four
  cells moved or changed in the test clock stage, and none of the stage's own counts
  (router markers, antenna nets) reads an unrouted net. The cause is in the run 24
  record (`21 <21-run24.rst>`_).
- make macro-slack: 0 of 201 pin groups under 0.4 ns, the worst +0.556 ns (A_WEN of
  buffer macro 6; run 22 +0.468 ns).
- make check-routed, pad-list-check, scan-sim-xcorr and scan-sim-chip: pass (chains of
  2,394, 2,393, 2,393 and 2,393 flops, 0 signal shapes above Metal5, the keep-out empty,
  56.0% routed). The scan flush simulates the netlist, in which net18149 is whole.
- make bist-record on the final netlists: six runs pass, done after 10,793 core cycles,
  the five injected faults found at their addresses (`bist-record <bist-record.rst>`_).
  make bist-record-bad failed its three bad runs on their own checks.
- make pad-ring-drc on the final GDS (4 threads, 23 minutes): 0 items in 845 rules; make
  pad-ring-drc-bad on the power grid stage's GDS with the whole-shape cut failed on TV2.a.
- make antenna-strict on the final GDS (3 threads, 48 minutes): 0 items in the deck's 31
  rules (Ant.a to Ant.i, each layer of Ant.b, Ant.d, Ant.e and Ant.f). make
  antenna-strict-bad failed on Ant.b_Metal1 (ratio 530), as it must.
- Four-chip board bench on the final netlists, both parts side by side: neither had
  ended when this record was written, 65 minutes after they started.

Sign-off
========

``signoff run signoff/arx_xcorr.toml --record`` on the partition's final databases (8
threads): SIGNOFF PASS, 27 checks passed, with run 20's figures (setup +0.816 ns, hold
+0.095 ns, 19.57 mW); runs/signoff.csv did not change.

``signoff run signoff/arx_chip.toml --record`` on the top's final databases (10 threads,
beside the own checks, the BIST runs, the board bench and the trial below). The checks
that had reported when this record was written:

- passed: lock, design, size, structure, equiv (6 of 6), crossings (22 of 22), bench
  (18 of 18), antenna, placement, grid (11 of 11), coverage, slack (60 of 60) and
  corners (15 of 15): func setup +0.047 ns at the slow corner
  (u_bufbank.g_macro[6].det_a_reg to g_macro[6].a_men_q_reg), hold +0.049 ns in shift
  and capture at the fast corner (u_ring.shadow[97] to config_bits[97]), +0.060 ns in
  func, from the check's reports;
- failed: parasitics (net18149 has no parasitics at any corner: "unrouted or open?"),
  routing (opens: net18149, "_79285_/A1 on Metal1 at 1473.960 2254.260 um does not
  reach _67222_/A1"; top_layer on its tool row, tried again, the same 46 pad ports)
  and electrical (16 of 28: the slew at u_bufbank.g_macro[5].u_ram.u_macro/B_BIST_WEN,
  0.674 ns against 0.5952 ns at the slow corner in func, shift and capture, and tdo's
  capacitance on its pending row);
- passed later: gatesim (24 of 24), macros (19 of 19), ir (2 of 2) and mutants; failed:
  lvs (27 of 28: "net18149 is in 4 pieces, the smallest with _67222_/A1 (1485.60,
  2254.77)");
- not reported when this record was written: drc, levels, goals and record (the run had
  taken 77 minutes by then).

Trial of the test clock stage's new guard
=========================================

flow/test_clock.tcl on main looks for signal nets with a driver and a load and no wires
after its routing, takes one pin of each off and on again inside an incremental global
route, routes them in a second detailed route, and stops if any is left. Run on a copy
of run 23's 7_eco.odb (8 threads, outside the build folder), it repeated run 23's stage
up to its routing (the same slacks before repair, 34 delay cells on 30 endpoints),
found net18149 alone, and stopped after the second round with "nets still without
wires: net18149". Taking a pin off and on again does not make the incremental global
router route a net whose pins stand where they stood, so the second round routed
nothing; the run 24 record gives the cause and the repair.

What was not run
================

The test clock and final stages were not run again with a working repair of the open
net, so no layout of main passes sign-off. The slew at B_BIST_WEN of buffer macro 5
was not traced. The sign-off run's remaining checks, the record check against the
written figures, make pad-currents (which reads that run's IR currents) and make
handoff were not run on run 23. make signoff from a clean clone (release 1.2's run)
was not run.
