=====================================================================
Run 14: output cones beside their pads, chain ends beside the pads
=====================================================================

Run 14 took the top from placement to its GDS twice, from run 13a's synthesis,
floorplan and partition, in folders of their own and side by side (7 threads each):
run 14 with the landed flow and two changes to placement, and variant d with the same
two changes on top of run 13's variant c and one change to the clock tree. Run 14
landed; variant d did not (see Variant d below).

Cause
=====

The test-mode outputs host_data[3:0] had missed setup in three runs (run 10 -0.321 ns,
run 11 -0.605 ns, runs 12 and 13a -0.203 ns at host_data[3]). Read on run 13a's placed
top, the gates ahead of each output pad sat at the core's centre: host_data[3]'s pad
driver (an a21oi_2) at (1454, 1654) um, next to its boundary cell's output stage
(u_boundary.g_output[6].u_drive.g_output.hold_reg) and the host data register
(host_data_core[3]_reg), 1,370 um from its pad at (2824, 1365) um; a buf_8 that
repair_design set at x = 2119 um carried the wire to the pad. The chain end was chosen
within its chain's band of core flops, so chain 3 ended on
u_bufbank.g_macro[0].det_a_reg at (1467, 1249) um, 440 um from its test multiplexer. The
ECO's own repair (17 test-path buffers in run 12) could not take back what placement
had laid out.

Changes
=======

- flow/place.tcl, after global placement: each output pad's fan-in cone (gates up to
  the first registers, and those registers, six levels deep, no cell whose output has
  more than four loads) goes to the core's edge beside its pad; loads outside the cone
  go behind a buf_2 beside their driver. The forwarded clock's pad keeps its cone. On
  run 14: 52 cells for 12 pads, 37 buffers. A first try without the buffers left the
  host data registers driving 240 fF back to their boundary cells' capture stages at the
  centre (placement read 1.75 ns of shift output slack on ideal clocks at host_data[0],
  against 2.54 ns in run 13a); a second, which kept only cells whose every load lay in
  the cone, kept almost none, since each pad driver's net also feeds its boundary
  cell's capture stage.
- flow/scan_stitch.tcl: each chain ends on the core flop nearest its test multiplexer,
  chosen from the whole core tree before the bands are drawn (no synchronizer's first
  stage), and the bands are one flop shorter. Run 14's chain ends: host_data_core[0]_reg,
  host_data_core[1]_reg, u_detector.product_store[125]_reg and
  u_detector.nibble_im_low[7][5]_reg, all within 20 um of the core's east edge.
- signoff/arx_chip.toml: the capture-mode [[crossing]] entry from the chain ends to the
  boundary cells names the new chain ends.
- Makefile and flow/checks.mk: the flat checks (flat-timing, macro-slack) read the
  standard-cell Liberty that sign-off reads, the copy in the kit's OpenROAD platform
  (release 0.1.3), in place of the kit's own (release 0.1.4). The two releases have the
  same delay tables, but 0.1.4 gives each input pin a capacitance range, whose upper end
  the timer takes for late paths: on run 13a's partition, from sign-off's SPEF, the worst
  path (test_i[4] to g_lane[0].u_lane.product_qi[14]) reads -0.050 ns with 0.1.4 and
  +0.207 ns with 0.1.3, which is sign-off's figure (sta, this run). This was the flat
  check's disagreement with sign-off left open in run 13. The flow keeps 0.1.4, the
  slower of the two.

Stage figures
=============

Flow figures are the flow's own views (slow corner setup, fast corner hold); the test
outputs are the ECO's round with test_mode held high.

================================== =============== =============== ===============
Figure                             run 13a         run 14          variant d
================================== =============== =============== ===============
Placement setup WNS                -0.173 ns       -0.173 ns       -0.173 ns
Shift outputs at placement, ideal  +2.54 ns        +3.62 ns        not read
CTS setup after repair             -1.141 ns       -0.853 ns       -0.853 ns
CTS hold after repair              -0.045 ns       -0.272 ns       +0.038 ns
Macro clock lead after the tree    0.999 ns        0.743 ns        -0.256 ns
Global route setup WNS, TNS        -1.185, -16.90  -0.333, -1.94   -0.457, -6.77
Global route hold                  -0.010 ns       +0.052 ns       -0.137 ns
Macro clock lead, global route     1.245 ns        1.089 ns        -0.872 ns
ECO test outputs before, after     -0.368, -0.252  +0.663, +0.627  +0.630, +0.616
ECO test-path buffers              17              0               0
ECO delay-chain buffers removed    316             289             276
================================== =============== =============== ===============

Sign-off
========

``signoff run signoff/arx_chip.toml --record`` on run 14 (7 threads, 103 minutes, drc
the last at 6,163 s): 25 checks passed, among them drc (3 of 3), lvs (28 of 28), rtl
(7 of 7), equiv, gatesim, mutants, ir (0.96%), power (102.9 mW) and levels; failed
crossings, slack and clocks; open routing and electrical.

- slack: every one of the 60 timing items passes; the check failed only because the
  pending row arx_chip:slack had nothing left under it, and the row is gone. Setup
  +0.112 ns at the slow corner in func (A_WEN of buffer macro 0), hold +0.052 ns at the
  fast corner; test-mode outputs +0.669 ns (host_data[1]) in shift and capture, where
  runs 12 and 13a read -0.203 ns.
- crossings: 4 capture-mode crossings from the new chain ends into the boundary cells
  had no entry, and the old entry matched nothing. The entry now names the new chain
  ends (see Changes); the result of ``signoff run --only crossings,slack,clocks,
  electrical`` with it is given in the README.
- clocks: port skew in func at the slow corner, 0.5015 ns against 0.5 ns, at one of 10
  port registers: u_boundary.g_output[9].u_drive.data_in_reg (host_data[6]'s boundary
  cell, now beside its pad), clocked at 3.111 ns against a mean of 3.613 ns. Its clock
  comes early; a clock-pin buffer in the ECO would take it inside the limit, and was not
  run in this session. Listed under pending.
- electrical: the tdo pad at 10.25 pF (as before), and at the slow corner
  buf_a_dout[214]_reg/Q at 319.4 fF against 300 fF. The ECO's limit round did not list
  that net; its cause was not read. Listed under pending.
- routing: the 46 pad ports on their bond pads' TopMetal2, as before.

Own checks on run 14's final databases: flat-timing passes in func and shift at both
corners (no negative slack, with sign-off's standard-cell Liberty); macro-slack fails
with 3 of 201 groups under 0.4 ns, all positive (A_WEN of buffer macro 0 at +0.112 ns,
A_BIST_DIN of buffer macros 2 and 3 at +0.390 and +0.395 ns; run 13a, read the same way:
33 groups, worst +0.060 ns). The other own checks are listed in the README with their
results.

The ECO's working folder again received a file named by one control character (the
landed ECO names only the -end_incremental report); variant d, whose ECO also names the
-start_incremental report, left none.

Variant d
=========

Variant d is run 13's variant c (runs/13c-flow.patch: the macro margin as flow-only
uncertainty, views from the SPEF read back, final views from routing on, SRAM clock
pins off the tree) with run 14's two placement changes, and with each SRAM clock pin on
a leaf buffer of its own, a copy of the nearest register leaf's buffer on that buffer's
input net, in place of sharing a register leaf (40 of 40 pins). The SRAMs stayed near
their read registers after the tree (-0.256 ns to +0.043 ns), but after global route
buffer macro 1's port A lagged by 0.872 ns. Its sign-off, stopped once run 14 was read
(22 checks reported, lvs among the passes), failed clocks on port skew in shift
(1.238 ns against 1.2 ns) and capture (1.587 ns, 27 of 2,560 port registers, the worst
u_bufbank.g_macro[0].u_ram.b_ren_q_reg at 5.072 ns against a mean of 3.485 ns), so own
leaf buffers did not cure the late registers of variant c; its func setup read -0.342 ns
(u_detector.sum_weights[17] to nibble_re_low[4][12], an xnor2_1 driving 108 fF), and
its macro-slack 1 group under the margin (+0.367 ns, A_DOUT of buffer macro 1). Its
flow differs from the landed one in flow/cts.tcl, and that part is kept as
`14d-cts.patch <14d-cts.patch>`_ (to apply after runs/13c-flow.patch).

What is next
============

The top's remaining items: the port skew register (a clock-pin buffer by ECO), the
read register's 319 fF output (a buffer or the next drive by ECO, with the ECO's limit
round read against sign-off's figure), the tdo pad's 10.25 pF and the pad ports on
TopMetal2 (both as before), and three macro pin groups under the 0.4 ns margin.

Flow notes
==========

Beside host_data[6]'s boundary register at 0.5015 ns, the register of host_data[7] was
0.438 ns ahead of the mean core_clk latency at the slow corner.
