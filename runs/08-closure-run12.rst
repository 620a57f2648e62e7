=====================================================================
Run 12: state encodings kept, delay chains removed, test-output paths
=====================================================================

Run 12 is a new synthesis of the top, taken through the whole flow to its GDS with the
partition of run 10. The RTL is that of run 11. Flow, constraints and sign-off
configuration are commit ``b7b2a1a``, on which the release run of ``make signoff`` was
made from a clean checkout with build/ linked to the machine's cache.

Causes and fixes
================

rtl check (review case 24). Run 11's check listed 296 RTL registers without a partner
in the netlist, led by u_mbist.mode[0], and 35 netlist registers without a partner, led
by u_mbist.mode[1], mode[2]_reg and mode[3]_reg, which the RTL does not have. The
synthesis log shows the cause::

    Recoding FSM `$fsm$\u_mbist.mode$11146' from module `\arx_chip' using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.

Yosys had recoded the BIST controller's 2-bit mode and the TAP's 4-bit state to one-hot
registers. The rtl check compares the next states from random register states, and the
one-hot registers then take codes that the RTL's encoding has no counterpart for. The
BIST datapath that the mode controls (the collars' address, expected data and check
registers, the buffer bank's BIST macro selects, the fail address) was most of the 822
registers. flow/synth.tcl now runs synthesis with -nofsm, so that the netlist keeps the
RTL's encodings and register names. The top went from 8,547 to 8,533 flops. The figure
of the check on run 12 is under Sign-off below.

Delay chains. Run 11's functional miss, -0.352 ns at the detector's error sum, had 45
single-load rebuffer cells in series on its path, 4.4 ns of delay. The tree stage
already removes such chains and repairs again (flow/repair.tcl), but that second repair
built the chain anew, and the global-route repairs added more: 97 chain buffers at the
tree, 258 in the routed top. The ECO stage now removes them before its repair rounds.
Removing a buffer on a routed net joins two nets, which the incremental global router
refuses::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

so the ECO routes the design again, globally and in detail, without them, and then
extracts and repairs as before. Run 12's ECO removed 316 chain buffers. The worst
functional path before its repair, on that new routing, was -1.10 ns (the buffer bank's
port_a_busy to a macro enable), and after it -0.04 ns in the ECO's own extraction.

Test-mode outputs. Run 11 left -0.605 ns at host_data[3]: the chain end drove three
functional loads and the test multiplexer (188 fF, 0.78 ns clock to output), and the
ring's boundary multiplexer drove 1,100 um of wire to ring_dout at 0.8 ns of slew. The
ECO's repair could not rebuffer these nets on the routed database (RSZ-0075,
makeBufferedNet failed) and only resized. The ECO now clears the worst path to each
failing test output itself: loads off the path move behind a buf_2 beside their driver,
and a load on the path more than 200 um from a driver that is not already a buf_8 or
buf_16 gets a buf_16 beside the driver. In run 12 it placed 17 such buffers; the test
outputs went from -0.368 ns before the ECO to -0.252 ns after it in the ECO's own
extraction.

Stage figures
=============

================================== ===================== ==========================
arx_chip, flow stages              run 11                run 12
================================== ===================== ==========================
Flops after synthesis              8,547                 8,533
Placed utilization                 53.5%                 53.5%
Setup WNS after placement          -0.146 ns             -0.173 ns
Setup WNS after tree, core_clk     -0.851 ns (all)       -0.43 ns
Setup WNS at global route, core    -1.245 ns (all)       -0.68 ns
Delay-chain buffers removed (ECO)  none                  316
Setup, core_clk, before ECO repair n/a                   -1.10 ns
Setup, core_clk, after ECO         n/a                   -0.04 ns
Test outputs before and after ECO  -0.649, -0.639 ns     -0.368, -0.252 ns
Hold after ECO, fast               +0.011 ns             +0.042 ns
================================== ===================== ==========================

Run 11's figures at the tree and global route are the worst of all groups, which the
forwarded host_clk's outputs lead there, since those stages mix the slow and fast
corners in that clock's latency (about 1 ns worse than at sign-off). Run 12's are the
core_clk group's worst from the stage reports.

Sign-off
========

The release run, ``make signoff`` from a clean checkout of ``b7b2a1a`` with build/
linked to the machine's cache, found both levels built and ran sign-off on them with
--record, then the project's own checks: 108 minutes on 10 threads. The partition is
run 10's, and arx_xcorr passed its whole run again: SIGNOFF PASS, 27 checks.

================================== ===================== ==========================
arx_chip, sign-off                 run 11                run 12
================================== ===================== ==========================
Verdict                            FAIL, 25 pass, 1 fail FAIL, 26 pass, 1 fail
Setup WNS, func, slow              -0.352 ns (6 ep.)     +0.060 ns
Output setup, shift and capture    -0.605 ns (4 ep.)     -0.203 ns (1 endpoint)
Hold WNS, fast                     +0.064 ns             +0.069 ns
Electrical pins over limits        1 (tdo)               1 (tdo)
rtl                                822 of 9,025 apart    none apart (see below)
sdc                                fail (ring inputs)    pass
Crossings, clocks, LVS, DRC        pass                  pass
IR drop, top                       0.93%                 0.96% (11.5 mV)
Power (workload, typical)          95.3 mW               102.4 mW
================================== ===================== ==========================

The rtl check failed only on the project's own pending row, which no longer had a
failure under it::

    FAIL  rtl          7 of 8 items passed, 1812 s
            fail pending/*: nothing fails under the pending row arx_chip:rtl: remove the row
            note: not a full proof: 1 of 30119 compare points rest on 20000 random cycles (u_detector.low_re[16])

The row is removed after the run, and ``signoff run --only rtl`` on the same databases
then passed (7 of 7 items, 178 s). The whole run was not repeated without the row.

================================== ===================== ==========================
Own checks                         run 11                run 12
================================== ===================== ==========================
macro-slack, groups under 0.4 ns   2, worst +0.297 ns    34, worst +0.031 ns
flat-timing, setup func, slow      -0.501 ns (7 ep.)     -0.050 ns (9 endpoints)
flat-timing, setup shift, slow     -0.639 ns (5 ep.)     -0.252 ns (2 endpoints)
flat-timing, hold func and shift   pass                  pass
check-routed, pad-list-check       fail (tracer), pass   pass, pass
pad-currents                       pass                  pass, 10 pads
scan-sim-chip, scan-sim-xcorr      pass                  pass, 4 chains flushed
latency, board-sim, reset-sim      pass                  pass (RTL)
check-floorplan                    53.5% placed          53.5% placed, 56.0% routed
================================== ===================== ==========================

Beside the release run, on the same final databases: ``make handoff`` wrote every
view of both levels, ``make bist-record`` read done after 10,793 cycles with all 11
macros passing and the 5 injected faults found at their addresses
(`record <bist-record.rst>`_), and ``make bist-record-bad`` failed its three cases on
their own checks. ``make board-sim BOARD_NETLIST=final`` (four chips on the final
netlists) was started and had not finished after 100 minutes when the session ended.

What limits the top now
=======================

The last sign-off miss is host_data[3] in shift and capture, -0.203 ns. Its path
takes 3.9 ns of core_clk insertion to the chain end (u_bufbank.g_macro[0].det_a_reg),
1.5 ns from the chain end through the test and boundary multiplexers to the pad, and
4.5 ns in the pad into 10 pF, against the 10 ns that the 40 ns scan period leaves. It is
the third attempt at these outputs (run 10 -0.321 ns, run 11 -0.605 ns, run 12
-0.203 ns). What limits it is the distance of the chain end and the multiplexers, at the
core's centre among the boundary cells, from the east pads, and the tree's insertion,
which is balanced to the partition's.

The macro-path margin fell from 2 to 34 groups under 0.4 ns, all of them positive. The
ECO routed the whole design again after removing the delay chains, and its repair holds
0.1 ns, not the macro margin; the paths of these groups were not read in this run.
Flat timing reads -0.050 ns in func where sign-off, with the partition's views, reads
+0.060 ns.

The tree and global-route stages still build delay chains (316 removed in the ECO);
removing them where they are made, in the tree and global-route stages, would change the
partition's flow as well and was left for a later run. The routed top is drawn in
arx_chip_final.png (``make pictures``).
