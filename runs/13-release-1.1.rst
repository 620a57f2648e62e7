==========================================
Release 1.1: run 18 from a clean checkout
==========================================

Release 1.1 is run 18's layout, built again from the committed files and signed off by
``make signoff`` on a clean clone. Nothing in the RTL, constraints or flow commands
changed after run 18. The flow scripts' comments were rewritten (commit ``f3b0293``),
the pending rows were narrowed to the items that fail, the routing row became a tool
row, and the four surviving mutants were answered in the plan.

Release run
===========

``make signoff`` with no arguments (NUM_THREADS 6, the default) ran on a clean clone of
``e6af239`` with an empty build folder, from 09:08 to 13:13, 245 minutes of wall time.
A CI run and the end of a second rebuild of the top shared the machine in its first
hour. The partition took 20 minutes from synthesis to its verdict, the top's build about
125 minutes and its sign-off 86, and the own checks 12. The run exited 0, and its
``--record`` left runs/signoff.csv unchanged.

========= ============ ============================================================
Level     Verdict      Checks
========= ============ ============================================================
arx_xcorr SIGNOFF PASS 27 passed (lock included)
arx_chip  SIGNOFF OPEN 28 passed, none failed, electrical and routing open on their rows
========= ============ ============================================================

.. code-block:: text

   SIGNOFF PASS arx_xcorr: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   OPEN  electrical   19 of 28 items passed, 3483 s
   OPEN  routing      5 of 6 items passed, 4860 s
   SIGNOFF OPEN arx_chip (not signed off): 28 passed; open: routing, electrical; ...

The figures equal run 18's: functional setup +0.179 ns (slow), hold +0.063 ns (fast),
port skew 1.139 ns at its worst (capture), clock slew 119 ps, power 102.9 mW, IR drop
0.96% (11.5 mV), DRC 0, LVS 28 of 28, mutants 29 of 30 and 19 of 20, coverage 99.9% of
lines and 99.6% of branches; on the partition +0.207 ns setup and +0.099 ns hold. Every
own check passed: the floorplan check (53.5% placed), flat-timing (func +0.179 ns slow
and +0.076 ns fast, shift +0.708 ns and +0.076 ns), macro-slack (0 of 201 groups under
0.4 ns, worst +0.447 ns), pad-currents (10 pads, worst strap at 8.4%), check-routed
(55.9% routed, 0 signal shapes above Metal5), pad-list-check, scan-sim-xcorr and
scan-sim-chip (chains of 316 to 317 and 2,398 to 2,399 flops), latency (18 cycles),
board-sim on the RTL and reset-sim (800 checks, 0 unknown).

A first attempt from a clone outside the project's usual folder was stopped after the
partition's sign-off, because there the lock check had no lock to compare and read N/A.

Rebuild against run 18
======================

A clean clone of ``f3b0293`` (the rewritten comments) was built from an empty build
folder at run 18's thread counts (make -j2 final-xcorr place-chip with 8 threads, then
make final-chip with 7; 117 minutes beside the release run). Every database, netlist and
DEF of both levels equals run 18's byte for byte, from the synthesized netlists through
4_place.odb, 5_cts.odb, 6_groute.odb, 7_route.odb and 7_eco.odb to 8_final.odb,
8_final.v and 8_final.def. The GDS files have the same size and the same records apart
from the 479 (top) and 62 (partition) BGNLIB and BGNSTR records that carry the date of
writing.

========= =============== =================
Level     File            sha256 (first 16)
========= =============== =================
arx_chip  7_route.odb     9c039f4809820050
arx_chip  8_final.odb     4ea032b9e5be7d96
arx_chip  8_final.v       84656406ad8f9302
arx_chip  8_final.def     10d2ab42ac9104c7
arx_xcorr 8_final.odb     8b4a7b4478e713dc
arx_xcorr 8_final.v       167fc66c65d6379b
========= =============== =================

The release run, at 6 threads, rebuilt the same databases: its 6_groute.odb, 7_route.odb,
7_eco.odb, 8_final.odb, 8_final.v and 8_final.def equal run 18's, and its GDS of the top
equals run 18's apart from the same date records.

Pending rows
============

The electrical row names only the capacitance items. u_pad_tdo/pad reads 10.25 pF at
the slow corner and 10.24 pF at the typical and fast corners. That is the board's 10 pF
(set_load on every output) plus the pad pin of sg13g2_IOPadTriOut16mA, whose rise
capacitance in the kit's Liberty is 0.2505 pF slow, 0.2430 pF typical and 0.2369 pF fast
(its capacitance attribute is 0.249 pF slow). The bond pad (bondpad_70x70) has no timing
view and adds nothing. The timing tables of every tri-state and bidirectional pad of the
kit end at 10 pF, where the output-only pads go to 15 or 30 pF, and tdo must be high
impedance outside Shift-IR and Shift-DR (IEEE 1149.1), so no pad of the kit meets the
10 pF board load on tdo. The row stays a listed miss.

The routing row names only top_layer and starts with 'tool:'. The check counts ports
toward the top layer, and the 46 pad ports of this chip lie on their bond pads'
TopMetal2. The run's own routing figures give 0 um of signal wire on TopMetal1 and
TopMetal2. make check-routed stands in with its signal_layers item (every signal wire
and via above Metal5, and every pin not on a bond pad), which read 0 on run 18 and
catches a wire put on TopMetal1 in its -bad run. ``signoff run --only
electrical,routing`` on run 18 left both open on the narrowed rows before the release
run tried them again.

Mutants
=======

The four survivors of the mutants check are unchanged. Each was tried against the
mutated RTL with runs that log every output on every cycle: on the partition, a
random-stimulus bench of 200,000 cycles for each of 13 seeds, with stalls, stray pairs,
pairs during reset and reset pulses between clock edges; on the top, the bench's
workload, reset_soft, reset_bist and tag_error runs. With scan_en low none of the four
changed an output, where caught mutants changed thousands of lines. The plan's section
Test, Mutants without an observable effect, gives the reason for each. These
differential runs were scratch work and are not part of the project.

========= ===== ============ ============ ================================================
Level     Draw  Before       After        Survivors
========= ===== ============ ============ ================================================
arx_chip  all   29 of 30     29 of 30     24, lane clock gate's test-enable pin
arx_chip  ctrl  19 of 20     19 of 20     94, the capture unit's accept clear
arx_xcorr all   28 of 30     28 of 30     7, lane 4 test sample bit 15 held; 15, operand_valid reset
arx_xcorr ctrl  20 of 20     20 of 20     none
========= ===== ============ ============ ================================================

One case outside the mutants came up: after a reset pulse in the middle of the
partition's last pass, pairs that go on without a new first pair still give a result
(xc_delay_valid with the sums that the reset froze, xc_busy low). The interface
specification does not say what such pairs do, and the top cannot reach it because
arx_sweep is reset with the partition.

Hand-off and BIST
=================

make handoff wrote every view of both levels from run 18's final databases
(doc/handoff_views.rst gives their hashes). make bist-record and bist-record-bad ran on
run 18's final netlists: done after 10,793 core cycles, all 11 macros pass, the five
injected faults found at their addresses, and the three runs that must fail failed on
their own checks (runs/bist-record.rst).

Not run
=======

- The four-chip board bench on the final netlists was not run again. The netlists are
  run 18's byte for byte, on which it passed (runs/12-closure-run18.rst).
- The differential runs behind the mutant arguments are not part of the project.
- The hand-off views were written from run 18's databases in the working build, not from
  the release run's, which are the same files apart from the GDS date records.
