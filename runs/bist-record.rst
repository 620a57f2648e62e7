======================================
Memory BIST run on the final netlists
======================================

The memory BIST is started from the TAP. An Update-IR of MBIST_RUN starts March C- on
port A of all 11 macros at once, then on port B of the nine two-port macros, and each
macro's collar keeps its first failure. MBIST_STATUS reads the done bit, the fail bit
and, for every macro, its fail bit, failing port and first failing address.

``make bist-record`` runs tb/bist/arx_bist_tb.sv in Icarus on the final netlists of
arx_chip and its partition arx_xcorr (``BIST_NETLIST=final``, the default), or on the
RTL (``BIST_NETLIST=rtl``). core_clk runs at 115 MHz (8.695 ns), adc_clk at 40 ns,
ring_clk and tck at 100 ns, with test_mode and scan_en held low. After reset the bench
reads IDCODE, loads MBIST_RUN, then MBIST_STATUS, and polls the done bit. Each poll goes
round Capture-DR, Shift-DR, Exit1-DR, Update-DR and Select-DR-Scan, so polls are five
tck periods (57.5 core cycles) apart. It then reads the 123-bit status with a marker
behind it, which checks the register's length. The cycle figure counts core_clk edges
from the falling tck edge of Update-IR to the capture that first reads done.

The standard cells are simulated from their Liberty functions (yosys read_liberty), as
in the scan flush, with the clock gates and bond pads of tb/scan/arx_scan_cells.v and
the kit's pad models. The SRAMs are the behavioural models of tb/models.

Netlists
========

The runs below were made on run 18's final netlists, from the tree at commit
``9776702`` (the RTL of run 11, the flow of run 18 with its comments rewritten). Run 18
is run 14's routed top taken through the ECO and final stages of commit ``47202a9``, on
run 13a's synthesis, in which no state machine is recoded. The partition is that of
run 10. The bench and the models are those of the run 12 record. The stamp of the run
(``build/bist/final/bist_record.txt``) gives the hashes below.

========= ================================ ================= ===================
Level     Netlist                          sha256 (first 16) Written
========= ================================ ================= ===================
arx_chip  run 18, arx_chip/8_final.v       84656406ad8f9302  2026-12-24 23:06
arx_xcorr run 10, arx_xcorr/8_final.v      167fc66c65d6379b  2026-12-23 23:24
========= ================================ ================= ===================

The earlier record on run 12's netlists (arx_chip ``fc5fee8c090da6c6``, from commit
``b7b2a1a``) read the same cycle counts and the same fields in every run.

On run 21's final netlists (commit ``e585e79``; arx_chip ``fa264891b29d2cfa`` written
2026-12-26 10:01, arx_xcorr ``b92189dbc31d5a58``, partition run 20, written 2026-12-26
03:39) the six runs below each printed BIST PASS, read done 10,793 core cycles after the
Update-IR of MBIST_RUN and not done at 10,735, and reported the same macros, ports and
addresses as on run 18; a run took 250 to 327 s, two at a time beside sign-off and CI.
The runs that must fail were not repeated on them.

On run 22's final netlists (commit ``029544a``; arx_chip ``5b43c76041aac66e`` written
2026-12-26 13:43, arx_xcorr ``b92189dbc31d5a58``, partition run 20) the six runs each
printed BIST PASS, read done 10,793 core cycles after the Update-IR of MBIST_RUN and not
done at 10,735, and reported the same macros, ports and addresses as on run 18; a run
took 319 to 338 s, two at a time beside sign-off and the board bench. make
bist-record-bad then failed its three bad runs on their own checks with the lines given
under Runs that must fail below.

On run 23's final netlists (commit ``8066b49``; arx_chip ``d05c98525e4d5a80`` written
2026-12-28 00:06, with the block diodes, arx_xcorr ``b92189dbc31d5a58``, the same file
as run 20's) the six runs each printed BIST PASS, read done 10,793 core cycles after the
Update-IR of MBIST_RUN and not done at 10,735, and reported the same macros, ports and
addresses as on run 18; a run took 413 to 680 s, two at a time beside sign-off, the
board bench and the layout checks. make bist-record-bad then failed its three bad runs
on their own checks.

On run 24's final netlists (commit ``18f3416``; arx_chip ``e102dc2bf2450a88`` written
2026-12-28 04:34, arx_xcorr ``b92189dbc31d5a58``, run 23's file) the six runs each
printed BIST PASS, read done 10,793 core cycles after the Update-IR of MBIST_RUN and not
done at 10,735, and reported the same macros, ports and addresses as on run 18; a run
took 411 to 439 s, two at a time beside sign-off, the board bench and the layout checks.
make bist-record-bad then failed its three bad runs on their own checks.

Clean run
=========

=========================================================== ===========
Measure                                                     Core cycles
=========================================================== ===========
Update-IR of MBIST_RUN to the first capture that reads done 10,793
Update-IR to the last capture that read not done            10,735
Done at the latest, by the interface specification          10,900
Limit                                                       12,000
=========================================================== ===========

The 10,793 cycles include the two-flop synchronizer that brings done to tck and up to
one poll interval. Every macro passed, with port and address fields at zero, and the
fail bit low:

===== ================ ====================== ======
Macro Function         Kind                   Result
===== ================ ====================== ======
0-7   buffer           RM_IHPSG13_2P_512x32   pass
8     matched filter   RM_IHPSG13_2P_256x32   pass
9     decimator        RM_IHPSG13_1P_64x64    pass
10    SNR              RM_IHPSG13_1P_64x64    pass
===== ================ ====================== ======

Injected faults
===============

The models stick bit 5 of one word at 1, set by plusargs per macro kind. A plusarg of
that kind reaches every macro of it (all eight buffers, or both single-port macros), so
tb/models/arx_sram_model_core.v has a hook for this bench. With ARX_SRAM_FAULT_SELECT defined,
``+sram_fault_instance=TEXT`` keeps the fault only in the macros whose instance path
contains TEXT. Only tb/bist.mk sets the define. Without it the models compile exactly
as before. A fault seen on both ports is found on port A, which is tested first, and the
port B pass, which fails at the same word, must not overwrite it. A fault seen on port B
reads alone must be reported on port B.

======== ===== ====================== ========= ======= =============== =================
Run      Macro Kind                   Address   Seen on Reported        Other macros
======== ===== ====================== ========= ======= =============== =================
buffer_a 5     RM_IHPSG13_2P_512x32   421       A and B fail, A, 421    pass
buffer_b 5     RM_IHPSG13_2P_512x32   138       B       fail, B, 138    pass
filter_a 8     RM_IHPSG13_2P_256x32   203       A and B fail, A, 203    pass
filter_b 8     RM_IHPSG13_2P_256x32   77        B       fail, B, 77     pass
snr      10    RM_IHPSG13_1P_64x64    45        A       fail, A, 45     pass
======== ===== ====================== ========= ======= =============== =================

Every fault run also read done after 10,793 cycles with the fail bit high, on run 18's
netlists as on runs 11 and 12's. On run 10's
netlists, before the change of case 18, all six runs read done after 10,275 cycles with
the same pass and fail fields.

Runs that must fail
===================

``make bist-record-bad`` runs three cases that must each fail on their own check, with
a time-out not counted. Run 18's final netlists gave the lines below, as run 8's and run
12's had. They were not repeated on run 10's or run 11's.

.. code-block:: text

   bad_address: ERROR macro 5 failed on port A at 421, expected port A at 420
   bad_macro:   ERROR macro 4 passed, expected a failure
                ERROR macro 5 reads fail 1, port 0, address 421, expected a pass
   bad_limit:   ERROR not done 10045 core cycles after Update-IR

Run times
=========

On run 8's final netlists one run took 210 to 325 s of wall time for about 115 us of
simulated time, and the six runs and the three that must fail took 21.4 minutes, two at
a time. On run 10's a run took 228 to 261 s, three at a time, while sign-off shared the
machine; the runs that must fail were not repeated on them. On run 11's a run took 183
to 223 s, two at a time, beside sign-off, and on run 12's 236 to 250 s, one at a time
beside sign-off. On run 18's a run took 255 to 269 s, two at a time beside a layout
build, and the six runs took 13 minutes. On the RTL a run
takes 3 to 4 s.

Timing
======

The simulation has no delays, so it shows the BIST's function on the routed netlists,
not its operation at speed. The SRAM models have no timing at all, and Icarus does not
evaluate timing checks, so a back-annotated run would still not check setup or hold at
any macro pin. No SDF was written or run. At speed, the figures rest on sign-off's
slack check and on ``make macro-slack``, which time the macro pins with the kit's SRAM
Liberty views ``RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C`` for setup and
``_fast_1p32V_m55C`` for hold (revision 1.0.0).

On run 18 every pin group holds the 0.4 ns margin at the slow corner, BIST groups among
them. The worst BIST group is B_BIST_MEN of buffer macro 0 at +0.459 ns:

.. code-block:: text

   11 macros, 201 pin groups, 0 below 0.40 ns, worst 0.447 ns at u_bufbank.g_macro[1].u_ram.u_macro/B_MEN

On run 12, 34 pin groups of the buffer macros and the matched filter's macro fell under
the margin, all with positive slack, BIST groups among them (worst +0.031 ns at A_WEN of
buffer macro 0). On run 11 every BIST pin group held the margin and two functional
groups were under it (worst 0.297 ns at A_WEN of buffer macro 4).

Run 10 had 39 groups under the margin, the worst -0.492 ns at B_BIST_ADDR[6] of buffer
macro 0, where synthesis had merged the eight wrappers' address registers into one. The
A_BIST_EN and B_BIST_EN pins have no check in the kit's views and are reported untimed.

Not checked
===========

- Delays: no SDF run, for the reasons above.
- The decimator macro (9) had no injected fault. The single-port kind was tested on
  the SNR macro alone.
- The models offer one fault, bit 5 stuck at 1. No stuck-at-0, coupling or address
  decoder fault was injected.
- The done time is known to one poll interval (57.5 core cycles). The sequencer's own
  done is not observed.
