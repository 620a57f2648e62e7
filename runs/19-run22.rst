==========================================================
Run 22: macro input registers at drive 2 in the ECO
==========================================================

Run 22 took run 21's routed top (7_route.odb: the placement, tree, global route and
routing of run 21) through the ECO, test clock and final stages with the ECO of commit
``029544a`` (``make final-chip``, 10 threads, as run 21's ECO). Nothing before the ECO
changed, and the partition is partition run 20.

Cause read on run 21
====================

make macro-slack on run 21's final databases failed one of 201 pin groups: A_MEN of
buffer macro 3 at +0.340 ns against the 0.4 ns macro margin (release 1.1, run 18:
none, the worst +0.447 ns; run 19: A_MEN of buffer macro 5 at +0.352 ns). The path, read
by sta on the check's own netlists and parasitics (func, slow corner):

- launch: u_bufbank.g_macro[3].u_ram.a_men_q_reg (sg13g2_sdfrbpq_1), on the falling
  edge of core_clk, its clock pin at 8.440 ns for the edge at 4.347 ns (4.092 ns of
  register-tree latency, through clkbuf_leaf_585_clk_regs and its own sg13g2_inv_4);
- data: 1.026 ns from clock to output into 0.163 pF at a 1.030 ns transition, then
  wire3802 (sg13g2_buf_4) 0.491 ns, arriving at 10.018 ns;
- capture: the macro's A_CLK on the macro tree at 2.119 ns of latency, 0.338 ns of
  setup time, 0.25 ns of uncertainty and 0.132 ns of reconvergence pessimism, required
  at 10.358 ns.

The register stands at (1,457.8, 899.6) um by the logic of its input, and the macro's
A_MEN pin at (1,104.8, 1,417.5) um on the macro's south edge, 871 um apart; wire3802
stands at (1,203.8, 1,289.0) um, so the register alone drives some 640 um of wire at
drive 1. Its own input (D) had 1.076 ns to spare. The ECO's clock move left it
("no tree buffer within reach"): the buffer above its leaf, clkbuf_7_79_0_clk_regs,
stands 157 um from the register's inverter, beyond ECO_SKEW_REACH_UM (150 um).

A probe on the same netlists and parasitics replaced the register by sg13g2_sdfrbpq_2
(replace_cell in sta, wires unchanged): 0.725 ns from clock to output at a 0.532 ns
transition, and the group at +0.782 ns. The same group's A_REN (+0.638 ns) and A_WEN
(+0.761 ns) and buffer macro 2's A_MEN (+0.741 ns, clocked 0.210 ns earlier by the ECO)
were the next ones under 0.8 ns.

Change
======

flow/eco.tcl (``029544a``): before the clock moves are chosen, every register that
launches the worst path into an SRAM input under ECO_SKEW_TARGET (0.7 ns, slow corner)
and is at drive 1 takes the drive-2 cell of its kind in place (sg13g2_sdfrbpq_1 to
sg13g2_sdfrbpq_2; a cell kind barred from use is left). The clock moves are then chosen
on the timing with the new cells, so that a register that no longer needs one keeps
its clock. The cells as routed are recorded before the change, so that a resized
register is legalized and its nets are routed again like any other changed cell. The
ECO's summary gives the count (macro_input_registers_upsized).

Stages
======

================================ ===================================================
Stage                            Run 22
================================ ===================================================
ECO (27 minutes)                 67 chain buffers removed and every signal net routed
                                 again (72,630); 3 macro input registers to drive 2
                                 (A_MEN and A_REN of buffer macro 3, A_MEN of buffer
                                 macro 2), 1 register clocked earlier (B_ADDR[3] of
                                 buffer macro 6, 0.167 ns, as on run 21), 27 clock pins
                                 and 3 paths buffered, 17 drivers upsized for slew and
                                 capacitance; 0 markers, 0 antenna nets; its own
                                 slow-corner summary -0.610 ns (host_clk's
                                 mixed-corner latency, as on run 21), hold +0.055 ns
test clock stage (8 minutes)     the mux move (2 nets) and 174 hold cells, 8 delay cells
                                 on 6 endpoints (346 nets routed again), 0 markers, 0
                                 antenna nets; test-mode hold from -0.427 / -0.167 ns
                                 to +0.051 / +0.054 ns (slow / fast)
final (16 minutes)               setup +0.086 ns, hold at the slow corner +0.233 ns
                                 (the final stage's extraction)
================================ ===================================================

Own checks
==========

On the final databases (``CHECK_STAGE=8_final``):

- make macro-slack: 0 of 201 pin groups under 0.4 ns, the worst +0.468 ns (A_WEN of
  buffer macro 6, whose register the ECO left at drive 2 with one side load split off);
  A_MEN of buffer macro 3 +0.796 ns (run 21: +0.340 ns), buffer macro 2's A_MEN
  +0.732 ns and buffer macro 3's A_WEN +0.756 ns. On run 21's databases the same check
  failed with one group (+0.340 ns).
- make flat-timing: met in func and shift, setup at the slow corner (func +0.086 ns,
  shift +0.451 ns) and hold at the fast one (+0.054 ns in both).
- make check-routed, pad-list-check, scan-sim-xcorr and scan-sim-chip: pass (chains of
  2,394, 2,393, 2,393 and 2,393 flops, partition 317, 316, 316 and 316; 0 signal shapes
  above Metal5, the keep-out empty, 55.5% routed).
- make pad-currents on the whole sign-off run's IR currents: 10 pads pass, the worst
  strap at 6.0% of its limit.
- make bist-record on the final netlists: six runs pass, done after 10,793 core cycles,
  the five injected faults found at their addresses; make bist-record-bad fails its
  three bad runs (`bist-record <bist-record.rst>`_).
- Four-chip board bench on the final netlists, both parts side by side: BOARD PASS, JTAG
  chain integrity 128 checks (47 minutes), ring signature 23 checks (58 minutes).
- make handoff wrote both levels' views from these databases (SPEF at C_UNIT 1.12, 1 and
  0.88 pF).

Sign-off
========

``signoff run signoff/arx_chip.toml --record`` on the final databases (10 threads, 99
minutes, beside CI, the own checks, the BIST runs and the board bench), with the
macro-slack row removed from the pending list before it began:

- passed (28): lock, design, size, structure, equiv (6 of 6), placement, antenna,
  bench (18 of 18), crossings (22 of 22), coverage, grid, power, parasitics, slack (60
  of 60), corners, ir, rtl, constrained, clocks (30 of 30), exceptions, sdc, macros,
  gatesim (24 of 24), mutants, lvs (28 of 28), drc (863 KLayout rules and density),
  levels and goals;
- open on their rows: electrical (u_pad_tdo/pad, 10.25 pF) and routing (top_layer, the
  46 pad ports on TopMetal2; the tool row, tried again, the same reading);
- record: 17 figures written to runs/signoff.csv, not compared;
- verdict: SIGNOFF OPEN, not signed off.

``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,record``
(10 threads, 17 minutes, alone) then passed record (18 of 18) against the figures the
whole run wrote, with bench, size, placement, power, slack, exceptions and constrained
passing again and routing open on its row (SIGNOFF PARTIAL, as for any --only run).

Figures of the whole run: setup +0.086 ns (func, slow corner,
u_bufbank.g_macro[0].det_a_reg to g_macro[6].a_men_q_reg; run 21 +0.067 ns on the same
path), hold +0.051 ns (capture, slow, u_ring.shadow[83] to config_bits[83]) and
+0.054 ns at the fast corner (u_ring.frame[181] to frame[180]), test-mode outputs
+0.451 ns (ring_dout, shift and capture, slow), clock slew 110.5 ps at the typical
corner, core_clk port skew 0.336 ns in func, 0.806 ns in shift and 0.883 ns in capture,
power 66.23 mW at the typical corner over the workload, IR drop 0.745% (VSS) and
0.699% (VDD). The worst path of every timing item is in
`19-arx_chip-worst-paths.txt <19-arx_chip-worst-paths.txt>`_.

What was not run
================

make signoff from a clean clone (release 1.2's run) was not run. The ECO's skew reach
was not changed. The partition was not built again.
