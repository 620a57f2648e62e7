=====================================================================
Runs 15 to 17: the ECO takes the port register, the read register
=====================================================================

Runs 15, 16 and 17 took run 14's routed top (7_route.odb, the same placement, tree and
routing) through the ECO stage and the final stage again, each with a changed
flow/eco.tcl or its settings, in build folders of their own (8 threads). Nothing before
the ECO changed, and the partition is that of runs 10 and 13a.

Causes read on run 14
=====================

- Port skew (clocks, func, slow corner): u_boundary.g_output[9].u_drive.data_in_reg,
  host_data[6]'s boundary register, 0.5015 ns ahead of the mean. Sign-off measures each
  register's latency midway between its early and late arrival, against the mean of
  all the clock's registers (7,160 for core_clk), where the ECO's first attempt had
  taken the late arrival against the mean of the 10 port registers and read 0.43 ns.
  With the helper that the constraints source for their port budgets
  (/opt/signoff/sdc.tcl), the ECO reads sign-off's figures on run 14's final database:
  3.110 ns against a mean of 3.612 ns (sign-off: 3.111 and 3.613), and host_data[7]'s
  register 0.437 ns ahead.
- buf_a_dout[214]_reg/Q at 319.4 fF (electrical, slow corner): the ECO's limit round
  reads the wiring of its first redraw, and the ECO then draws every signal wire again.
  On the same final wiring the ECO's extraction and sign-off's agree (the sign-off
  SPEF is the final stage's with C_UNIT 1.12), so the margin has to cover the redraw.
- A_WEN of buffer macro 0 (+0.112 ns, macro-slack): a half-cycle path from a register
  on the falling edge. Its clock reaches the register at 4.74 ns after the edge, 0.74 ns
  of it in the core_clk pad's falling transition (0.996 ns against 0.258 ns rising, slow
  corner), while the macro's clock pin is at 2.04 ns on the macro tree. The register
  drove its wire buffer and, on the scan chain, the next macro's A_WEN register (104 fF,
  0.58 ns clock to output).

Changes
=======

flow/eco.tcl and flow/route.mk:

- Early port registers (run 15 on): a core_clk port register more than 0.35 ns ahead
  of the clock's mean latency, read by the helper above at the slow corner, gets one
  buf_4 on its clock pin per 0.1 ns beyond 0.25 ns, beside the register.
- Macro paths (run 15 on): each path into an SRAM input under 0.4 ns has the loads off
  the path whose own slack exceeds 1 ns moved behind a buf_2 beside their driver, as the
  test-output paths had. In run 15 such paths also got a buf_16 beside a driver whose
  next load lay more than 200 um away; from run 16 only the test-output paths get that.
- Capacitance margin: drivers are upsized from 90% (run 15) and then 80% (runs 16, 17)
  of their capacitance limit; the kit's cells allow 300 fF per unit of drive.
- The start of the incremental global route names its congestion report (run 15 on).
- host_clk out of the setup round (run 16 on): with both corners in one session the
  ECO took host_clk's latency from the fast corner at the slow one, read -0.84 ns at
  host_data[2] (sign-off passes every host output), and spent its repair on those
  paths; run 15's repair ended with 13 endpoints left, run 16's with 3.
- Setup margin of the top's ECO 0.1 ns to 0.3 ns (run 17): in run 16 the worst repaired
  path went from +0.062 ns at the end of repair to -0.19 ns on the extracted final
  wiring, in the ECO's own figures.

ECO figures
===========

The ECO's own figures use the flow's standard-cell Liberty (release 0.1.4), which reads
late paths about 3% slower than sign-off's. Setup before and after includes the host
outputs' mixed-corner figure (-0.82 ns) in every run.

=================================== ============ ============ ============ ============
Figure                              run 14       run 15       run 16       run 17
=================================== ============ ============ ============ ============
Delay-chain buffers removed         289          289          289          289
Clock pins buffered (slew)          6            6            6            6
Port registers buffered             0            2 (3 + 2)    2 (3 + 2)    2 (3 + 2)
Macro-path buffers                  0            14           6            6
Setup endpoints under the margin    109          109          99           198
Cells resized by setup repair       73           73           72           129
Drivers upsized for limits          8            16           25           25
Hold buffers                        44           44           44           44
Test outputs after                  +0.627 ns    +0.669 ns    +0.645 ns    +0.664 ns
Router markers, antenna nets        0, 0         0, 0         0, 0         0, 0
=================================== ============ ============ ============ ============

Sign-off
========

``signoff run --only slack,clocks,electrical`` on each final database (8 threads, about
5 minutes each):

=================================== ============== ============== ============== ==============
Item                                run 14         run 15         run 16         run 17
=================================== ============== ============== ============== ==============
Setup, func, slow                   +0.112 ns      +0.024 ns      -0.047 ns      +0.149 ns
Hold, fast                          +0.052 ns      +0.031 ns      +0.046 ns      +0.028 ns
Port skew, func, slow, core_clk     0.5015 ns      0.340 ns       0.326 ns       0.335 ns
buf_a_dout[214]_reg/Q, slow         319.4 fF       321.3 fF       pass           pass
tdo pad                             10.25 pF       10.25 pF       10.25 pF       10.25 pF
=================================== ============== ============== ============== ==============

- Run 15: the port registers passed; setup fell to +0.024 ns at det_b_addr[17]
  (_88888_ to det_b_addr[17]_reg, an o21ai_1 driving 87 fF at 1.39 ns), which the ECO
  read at -0.15 ns and left, its repair spent on the host outputs; the read register
  read 321.3 fF, listed under 90% of its limit in the ECO before the final redraw. Its
  macro-slack: 3 groups under 0.4 ns, A_WEN of buffer macro 0 +0.101 ns, B_BIST_DIN of
  buffer macro 2 +0.201 ns (over 0.4 ns in run 14), A_BIST_DIN of buffer macro 2
  +0.373 ns; the buf_16 added beside the BIST data trees' buffers, which were already
  spaced along the wire, added a stage each (six on B_BIST_DIN[23] of macro 2's path).
  A_BIST_DIN of buffer macro 3 passed (+0.450 ns).
- Run 16: the read register and the port registers passed; setup missed at -0.047 ns,
  u_detector.sum_weights[1] to nibble_re_low[0][12], behind four buf_1 in series on the
  register's fan-out (0.36, 0.86, 0.93, 0.60 ns). The ECO's repair ended at +0.062 ns
  and its extraction after the redraw read -0.19 ns on this path.
- Run 17: every timing item passes, the worst setup +0.149 ns at A_WEN of buffer macro
  0 (the det_b_addr and nibble_re_low paths above it now), hold +0.028 ns at the fast
  corner (u_xcorr/scan_out[1] to scan_lockup_5), and electrical has only the tdo pad
  left. The repair to 0.3 ns took 198 endpoints and resized 129 cells.

Run 17, whole sign-off (``signoff run --record``, 12 threads, 98 minutes, drc the last): SIGNOFF OPEN, 28 checks passed, none failed, routing and electrical open on their pending rows (the tdo pad; the pad ports on TopMetal2). IR drop 0.96% (11.5 mV), power 102.9 mW at the typical corner over the workload.

Run 15, whole sign-off (``signoff run --record``, 7 threads, 112 minutes, drc the
last): SIGNOFF OPEN, 28 checks passed, routing and electrical open on their pending
rows (the tdo pad; buf_a_dout[214]_reg/Q at 321.3 fF). It was the first single run of
every check on the top with nothing failed outside the pending list. Its own checks:
flat-timing (func and shift, both corners), check-routed, pad-list-check and
scan-sim-chip pass; macro-slack fails with the 3 groups above.

Own checks on run 17's final databases: flat-timing passes in func and shift at both
corners; macro-slack fails with 1 of 201 groups under 0.4 ns (A_WEN of buffer macro 0,
+0.149 ns; every BIST data group now passes); check-floorplan (53.5% placed, keep-out
empty), check-routed (55.9% routed), pad-list-check and scan-sim-chip (chains of 2,399,
2,399, 2,399 and 2,398 flops flushed) pass.
pad-currents passes on run 17's drop analysis (10 pads, the worst strap at 8.3% of its
limit).

No file named by a control character appeared in the working folder in runs 15 to 17,
whose ECO names the congestion reports of both incremental global-route calls.

What is next
============

The top's remaining items: the tdo pad's 10.25 pF (a limit of the kit's tri-state pad
tables), the 46 pad ports on TopMetal2, and A_WEN of buffer macro 0 at +0.149 ns against
the 0.4 ns macro margin. For the last, moving each macro's input registers beside its
pins by placement, so that the half-cycle from the falling edge covers no wire, is an
attempt not yet made. The ECO's redraw of every wire and its slower Liberty are the
reasons its own figures differ from sign-off's.

Flow notes
==========

In run 15 the buf_16 placed beside the macro-path drivers added a stage to paths that
were already buffered along their wire. Six of them went on the BIST data trees, and
they took A_WEN of buffer macro 0 from +0.112 to +0.101 ns and B_BIST_DIN of buffer
macro 2 from over 0.4 ns to +0.201 ns. In the same run the ECO read -0.84 ns at
host_data[2] with its capture clock through the core_clk pad in 0.08 ns, and
buf_a_dout[214]_reg/Q read under 90% of 300 fF in the ECO and 321.3 fF on the final
wiring with the same rules. In run 16 the ECO's +0.062 ns at the end of repair was read
with the new nets estimated, ahead of the final redraw.
