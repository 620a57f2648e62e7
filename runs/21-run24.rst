===========================================================
Run 24: the ECO's global routes for the test clock stage
===========================================================

Run 24 takes run 23's routed top (``7_route.odb``, commit ``8066b49``) through the ECO,
test clock and final stages of commit ``18f3416`` (``make final-chip``, 8 threads, beside
CI and a trial of the test clock stage). The partition is run 23's, unchanged, and
nothing before the ECO changed. It repairs the two faults of run 23's top (review cases
49 and 50):

- flow/eco.tcl writes its global routes (``7_eco.guide``) once its repairs are routed,
  and the test clock stage reads them in place of the guides of the ECO's chain-removal
  global route. Both stages stop if a signal net with two pins or more has no guides in
  the file (flow/guide_check.tcl). The test clock stage makes a net that is still
  without wires after its routing again as a new net of the same name with the same
  pins, and routes it in a second round.
- flow/eco.tcl: a driver over its slew limit that has no stronger cell keeps the pins
  over the limit and its antenna diodes, and its other loads move behind a buf_4 beside
  it.

Cause of run 23's open net
==========================

net18149 is the output of hold18150 (sg13g2_dlygate4sd3_1), which the ECO's hold repair
put between u_ring.frame[40]_reg/Q and u_ring.shadow[40]_reg/SCD and two multiplexers
(_79285_, _67222_). Read from the databases of run 23 and of a trial:

- In run 23's ``7_eco.odb`` the net is routed. Neither ``6_groute.guide`` nor
  ``7_eco_chains.guide``, the guides that the test clock stage read, has it: the ECO
  wrote the chain guides after its chain-removal global route and before its repairs,
  which made 67 nets.
- In the test clock stage the net is routed after the mux move (a copy of the trial's
  ``7_test_move.odb``) and has no wires after the hold session, though none of its four
  cells moved or changed size. With no guides for it, and its pins where they stood, the
  incremental global router gave it no route, and the detailed router drew none.
- The guard of ``cd86366`` took one pin off and on again. In a scratch session on run
  23's ``7_test.odb`` with the chain guides, that left the global router with "rerouting
  0 nets", for net18149 and for a net that the guides have (u_ring.frame[40]) alike;
  made again as a new net with the same pins, net18149 was routed ("rerouting 1 nets")
  and written to the guides.

Trials on run 23's ECO database
===============================

On a copy of run 23's ``7_eco.odb`` outside the build folder, with the chain guides
copied in as ``7_eco.guide`` (a file without the ECO's 67 new nets):

- flow/test_clock.tcl of ``18f3416`` stopped at once: "test clock: 67 signal nets have
  no guides in .../7_eco.guide: net18184 net18183 ...". The guide check fails on a bad
  input as it must.
- The same script with the guide check left out (4 threads, 31 minutes) repeated run
  23's stage (test-mode hold -0.524 and -0.241 ns before repair, 6 hold buffers from
  repair_timing, 34 delay cells on 30 endpoints), found net18149 without wires, made it
  again, routed it in the second round with 0 markers and ended with run 23's summary
  (test-mode hold +0.061 and +0.048 ns, 0 markers, 0 antenna nets) and
  unrouted_nets_routed_again 1.

Stages
======

Setup at the slow corner and hold at the fast one, from each stage's own summary.

=============================================== ==========================================
Stage                                           Run 24
=============================================== ==========================================
ECO (63 minutes, beside CI and the trial)       as run 23: 67 chain buffers removed and
                                                every signal net routed again, 5 macro
                                                input registers to drive 2, 3 clocked
                                                earlier, 29 clock pins and 2 test-output
                                                paths buffered, 26 drivers upsized; and
                                                1 driver split for slew (the scan flop of
                                                B_BIST_WEN of buffer macro 5, whose wire
                                                buffer 340 um away on its scan path moved
                                                behind eco_slew_split_0); 72,699 nets
                                                routed, 0 markers, 1 antenna net left
                                                (clknet_leaf_2_clk at the ring clock mux,
                                                as run 23); "every signal net has guides
                                                in build/arx_chip/7_eco.guide"; summary
                                                -0.605 ns (host_clk's mixed-corner
                                                latency), hold +0.066 ns
test clock stage (16 minutes)                   guide check passed; the mux move, 215 hold
                                                cells, 34 delay cells (405 nets routed
                                                again), 0 nets without wires after its
                                                routing, 0 markers, 0 antenna nets;
                                                test-mode hold from -0.523 / -0.242 ns to
                                                +0.060 / +0.034 ns (slow / fast, the
                                                stage's own extraction)
final (21 minutes, GDS 20.1)                    setup +0.040 ns, hold at the slow corner
                                                +0.225 ns; no pin over its slew limit
                                                but the 13 board-facing pads
=============================================== ==========================================

Own checks
==========

On the final databases (``CHECK_STAGE=8_final``), side by side with sign-off:

- make flat-timing: fails on hold at the fast corner, in func and in shift alike: 6
  endpoints, worst -0.026 ns, TNS -0.093 ns (func) and -0.092 ns (shift). The report's
  five worst run from u_sweep's test and reference registers into the partition's input
  registers (u_sweep.xc_test[11] to u_xcorr/in_test[11]_reg -0.026 ns, xc_test[8]
  -0.022, xc_test[13] -0.016, xc_ref[13] -0.014, xc_ref[10] -0.011 ns); the sixth is not
  named in it. Setup at the slow corner
  passes in both modes. On the same path the top with the partition's fast view reads
  +0.064 ns at u_xcorr/xc_test[11], whose scalar hold constraint is 0.454 ns (fall);
  flat, the same constraint at the port comes to 0.545 ns. In the flat path the top's
  leaf buffer clkbuf_leaf_3_clk drives the partition's clock through about 930 um of
  wire (0.278 pF), and the partition's first clock buffer, delaybuf_0_clk, takes 0.218 ns
  with its input wire, against 0.046 ns for each of the seven delay buffers after it.
  The views are written with the clock port driven ideally (review case 51).
- make macro-slack: 0 of 201 pin groups under 0.4 ns, the worst +0.556 ns (A_WEN of
  buffer macro 6), as run 23.
- make check-routed, pad-list-check, scan-sim-xcorr and scan-sim-chip: pass (the top's
  chains 2,393 to 2,394 flops and the partition's 316 to 317 flushed, 56.0% routed).
- make pad-currents, on the sign-off run's IR currents: 10 pads pass, the worst strap at
  6.0% of its limit (u_pad_north_vss_0).
- make bist-record on the final netlists: six runs pass, done after 10,793 core cycles,
  the five injected faults found at their addresses (`bist-record <bist-record.rst>`_);
  make bist-record-bad failed its three bad runs on their own checks.
- make pad-ring-drc on the final GDS (2 threads, 24 minutes): 0 items in 845 rules.
- make antenna-strict on the final GDS (3 threads, 41 minutes): 0 items in its 31 rules.
- Four-chip board bench on the final netlists, both parts side by side: BOARD PASS,
  JTAG chain integrity 128 checks (59 minutes) and ring signature 23 checks (72
  minutes).

Sign-off
========

``signoff run signoff/arx_chip.toml --record`` on the top's final databases (10 threads,
141 minutes, 8,440 s of them in drc, beside the own checks, the BIST runs and the board
bench): SIGNOFF OPEN, 28 checks passed, electrical and routing open on their pending
rows, record not compared (its 17 figures written to runs/signoff.csv). The partition's
sign-off is run 23's (SIGNOFF PASS, 27 checks), which the levels check read.

- parasitics 3 of 3, routing 5 of 6 (opens passes; top_layer on its tool row, tried
  again: the same 46 pad ports), lvs 28 of 28, drc 3 of 3, antenna 1 of 1;
- electrical 19 of 28: the nine that fail are tdo's capacitance on its pending row
  (10.25 pF slow, 10.24 pF typical and fast); no slew item fails;
- slack 60 of 60 and corners 15 of 15: func setup +0.040 ns at the slow corner
  (u_bufbank.g_macro[2].det_a_reg to g_macro[6].a_men_q_reg), hold +0.059 ns in func
  (fast, u_ring.frame[181] to frame[180]) and +0.034 ns in shift and capture (fast,
  u_ring.shadow[97] to config_bits[97]), test-mode output setup +0.441 ns (ring_dout,
  slow), from the check's reports;
- power 66.35 mW at the typical corner over the workload, goals 4 of 4, IR drop 0.75% on
  VSS and 0.70% on VDD;
- lock, design, size, structure, equiv (6 of 6), crossings (22 of 22), bench (18 of 18),
  placement, coverage, grid (11 of 11), rtl (6 of 6), constrained (26 of 26), clocks (30
  of 30), exceptions, sdc (32 of 32), macros (19 of 19), gatesim (24 of 24), ir,
  mutants and levels pass.

Against run 22's recorded figures: setup 0.086 to 0.040 ns, hold 0.051 to 0.034 ns,
power 66.23 to 66.35 mW, cell area 1.228e6 to 1.252e6 um2, wire length 5.005e6 to
5.062e6 um.

``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,record``
(8 threads, 26 minutes, beside CI) then passed record, 18 of 18, against the written
figures, with the other seven checks passing again and routing open on its row.

Hand-off views (make handoff) were written from run 24's top and run 23's partition.

What was not run
================

The flat hold
misses of review case 51 were not repaired. make signoff from a clean clone (release
1.2's run) was not run.
