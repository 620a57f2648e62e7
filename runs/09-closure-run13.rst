===================================================================================
Run 13: both levels rebuilt from an empty build folder, and two variants of the top
===================================================================================

Run 13 began on a new machine with an empty build folder, so both levels were built
again from the committed files: ``make final-xcorr place-chip`` and then ``make
final-chip``, 8 threads each, with the flow of commit ``84a3420`` (that of ``b7b2a1a``,
on which release 1.0 was measured, with the ECO's congestion report named). Beside it,
two variants of the top were built from the same synthesis in folders of their own, to
judge three flow changes; neither landed (see Variants below).

Rebuild (run 13a)
=================

The rebuild repeats runs 10 and 12 in every figure that was read again:

================================== ======================== ============================
Figure                             runs 10 and 12           run 13a
================================== ======================== ============================
arx_xcorr sign-off                 PASS, 27 checks          PASS, 27 checks
arx_xcorr setup, hold              +0.207, +0.099 ns        +0.207, +0.099 ns
arx_chip setup WNS after placement -0.173 ns                -0.173 ns
ECO: delay-chain buffers removed   316                      316
ECO: test-path buffers             17                       17
ECO: test outputs before, after    -0.368, -0.252 ns        -0.368, -0.252 ns
Functional setup at sign-off, slow +0.060 ns                +0.060 ns
Test-mode output at sign-off       -0.203 ns                -0.203 ns (host_data[3])
Hold at sign-off, fast             +0.069 ns                +0.069 ns
Power, workload, typical           102.4 mW                 102.41 mW
flat-timing, setup func and shift  -0.050 (9), -0.252 (2)   -0.050 (9), -0.252 (2)
macro-slack                        34 groups, +0.031 ns     34 groups, +0.031 ns
check-floorplan                    53.5% placed             53.5% placed, 56.0% routed
================================== ======================== ============================

The partition's sign-off wrote the same figures to runs/signoff.csv, which therefore
did not change. The partition took 7 minutes from synthesis to its final views, and
the top 2 hours 19 minutes from the tree to its GDS (56 minutes of them in the repair
after the first global route, on one core), while the variants shared the machine.

Sign-off of the top. ``signoff run`` on the rebuilt top (7 threads, --record) passed
25 checks, among them rtl (7 of 7 items, no register apart; 1 of 30,119 compare points
rests on random cycles, u_detector.low_re[16]) now that its pending row is gone, and
left slack, electrical and routing open on their pending rows with the figures of run
12. drc and lvs did not run: the run was started while the final stage was still
writing the GDS (``there is no file build/arx_chip/8_final.gds``). They were run again
on their own (``signoff run --only drc,lvs``), with the result under Sign-off below.

Sign-off
--------

``signoff run --only drc,lvs`` on the same databases (5 threads, its own --out) passed
both: lvs 28 of 28 items, drc 3 of 3 items (the kit's deck, 5,360 s beside the other
runs; 735 markers where a bond pad meets its I/O cell fall inside the kit's black boxes
and are not counted). With the 25 checks of the first run, the rebuilt top stands at 27
checks passed and slack, electrical and routing open on their pending rows, which is
the verdict OPEN, though no single run of all checks gave it.

Own checks on the rebuilt databases: check-floorplan, pad-currents, check-routed,
pad-list-check, scan-sim-xcorr, scan-sim-chip, latency, board-sim (RTL) and reset-sim
pass; flat-timing and macro-slack fail with the figures above.

Four-chip board on the final netlists
-------------------------------------

``make board-sim BOARD_NETLIST=final`` builds four arx_chip devices from the final
netlists of both levels (cells from the kit's Liberty, no delays) into one JTAG chain
and one register ring. The bench now runs in two parts side by side: ``BOARD_ARGS=
+jtag_only`` (chain integrity after "Design of a Boundary Scan Chain Test Algorithm",
section 3, then the boundary cells, bypass codes and status length against the BSDL;
482 us of board time) and ``BOARD_ARGS=+ring_only`` (the ring's frame after reset,
three signature frames of 1,024 bits and the readback; 555 us). On run 13a's netlists
(the layout of run 12):

================================== ===================== ==========================
Part                               checks                time on one core
================================== ===================== ==========================
JTAG                               128 passed, 0 failed  70 minutes
Ring                               23 passed, 0 failed   96 minutes
================================== ===================== ==========================

Both ended with BOARD PASS; together they are the 151 checks of the RTL bench. The
runs that must fail were made on the RTL bench only (make board-sim-bad, in CI).

Causes found
============

Partition views from the extracting session. flow/views.tcl wrote the partition's
Liberty in the session that extracted it. Timed so, the partition's clock insertion
at the slow corner read 1.27 ns (max_clock_tree_path); the same extraction written to
a SPEF and read back, as sign-off and the flat timing read a level, gives 1.40 ns, and
1.42 ns with the slow corner's capacitance scale of 1.12 that sign-off's SPEF states.
The fast view moves from 0.56 to 0.64 ns. The top's tree balances against these
figures, so the views understated the partition's latency by about 0.15 ns.

ECO and final stage on the placed views. The tree and the global-route stages time the
partition by its final views, but detailed routing, the ECO and the final stage took
the libraries of the top's placement, among them the partition's placed view: an
unbuffered clock net (0 ns early, 12.97 ns late clock-tree path) and a clock pin of
1.47 pF. The ECO therefore repaired the paths into and out of the partition against a
model without its clock tree.

SRAM clocks ahead of their registers. The tree builder puts the SRAMs on one macro
tree with the partition and balances that tree to the partition's insertion delay.
The SRAMs then take their clock about 1 ns before the registers around them (lead of
the macro clock over its read registers: 1.00 ns after the tree and 1.25 ns after
global route in run 13a). The address, enable and data registers launch on the falling
edge, so the half cycle into each macro loses that lead; the worst macro group of
runs 12 and 13a, A_WEN of buffer macro 0, is such a path (4.61 ns of clock insertion to
the register's falling edge against 1.76 ns to the macro's rising edge, in the ECO's
view of variant b).

Flat timing against sign-off inside the partition. Variant b's worst flat path is
inside the partition, u_xcorr test_i[4] to product_qi[14], -0.050 ns. The same path
read by sta on the partition alone, from sign-off's own SPEF of the partition, is
-0.050 ns as well, where sign-off of arx_xcorr reports +0.207 ns on it. The cell delays
along the path differ by about 3%, and the first net's load reads 20.1 fF in sta and
19.1 fF in sign-off's report; the antenna diodes account for 6 ps of it. The cause of
the rest was not found, so the flat check may read the partition's inside more
pessimistically than sign-off does.

Variants
========

Variant b added three changes to run 13a's flow: the macro margin as extra setup
uncertainty (0.25 + 0.4 ns) on the clock pins of the SRAMs and of the registers their
outputs drive, in the layout stages only (flow/arx_chip.sdc under ARX_FLOW, which the
Makefile sets for the stages); the partition's views written from the SPEF read back
with the corner's capacitance scale (flow/scaled_parasitics.tcl, also for the hand-off
views); and the final views for detailed routing, the ECO and the final stage.
Variant c added to these the SRAM clock pins taken off the clock net for the tree
builder and joined to the nearest register leaf of their clock with a load to spare
(flow/cts.tcl), and a congestion report file for the ECO's incremental route.

================================== =============== ======================= =======================
Figure                             run 13a         variant b               variant c
================================== =============== ======================= =======================
Macro clock lead, after the tree   1.00 ns         0.98 ns                 -0.19 ns
Macro clock lead, global route     1.25 ns         1.24 ns                 -0.65 ns
Setup TNS at global route (flow)   -16.90 ns       -10.69 ns               -10.45 ns
core_clk worst at global route     -0.68 ns        -0.38 ns                -0.60 ns
Macro paths in core_clk's worst 5  none            2 (-0.31 ns)            none
Test outputs after ECO (ECO view)  -0.252 ns       -0.338 ns               -0.372 ns
Sign-off, test-mode outputs        -0.203 ns       -0.290 ns (3 ep.)       -0.323 ns (2 ep.)
Sign-off, functional setup         +0.060 ns       +0.012 ns               +0.176 ns
Sign-off, clocks                   pass            pass                    port skew 1.252 ns
Sign-off, electrical               tdo             tdo; SNR A_BIST_DIN[8]  tdo
                                                   slew 0.663 ns
macro-slack                        34, +0.031 ns   16, -0.016 ns           0, +0.555 ns
flat-timing func, shift            -0.050, -0.252  -0.050 (2), -0.338 (3)  -0.050 (1), -0.372 (3)
================================== =============== ======================= =======================

The core_clk rows of the global route are the flow's own view, in which variants b and
c carry the macro margin. Variant b alone made the macro paths worse: with the truer
views the partition's insertion rose, and the SRAMs on its tree led their registers by
as much. Variant c takes the SRAMs off that tree; after its global route no macro path
is among the five worst of core_clk, and the worst macro clock lags its read
registers by 0.65 ns (buffer macro 7, port B), which the read paths give up; after its
ECO no macro path is among the five worst of core_clk either.

Variant b's sign-off run (7 threads) also failed lvs ("nothing shows that this macro
is clean") and levels ("no run of its own has judged this GDS"), because its build
folder held no sign-off of the partition; that is a matter of the variant's folder,
not of its layout. Its drc passed.

Variant c went on through routing, the ECO (335 chain buffers removed, 14 test-path
buffers) and the final stage (8 threads from detailed routing on), and its sign-off run
(10 threads, no --record) had reported the following when this record was written: 19
checks passed, among them lvs, rtl, equiv, crossings, sdc and power; slack open at the
test-mode outputs (-0.323 ns, 2 of 12 endpoints), with functional setup +0.176 ns and
hold +0.063 ns at the fast corner; electrical open on tdo alone; and clocks failed on
port skew in capture mode, 1.252 ns against 1.2 ns (12 of 2,558 port registers, the
worst u_bufbank.g_macro[0].u_ram.bist_en_a_q_reg at 4.668 ns against a mean of
3.416 ns). drc and the remaining checks had not reported. macro-slack passes on it: no
group under 0.4 ns, worst +0.555 ns (B_DOUT[31] of buffer macro 7).

What is next
============

Variant c closes the macro margin and gains functional setup, but its SRAM clock pins
share leaves with registers (up to four pins and 280 um of wire on one leaf), which is
the likely cause of the late registers that break the port skew limit in capture mode,
and its test-mode outputs are worse. The next attempt gives the SRAM clock pins leaf
buffers of their own at the register leaves' level, and reads the test-mode outputs
again on it. Its changes are kept in
`13c-flow.patch <13c-flow.patch>`_ (written by git diff against ``84a3420``), since the
landed flow stays the one that made the landed layout.
