=========================================================
Run 11: kept BIST registers, test-mode outputs, ring hold
=========================================================

Run 11 is a new synthesis of the top, taken through the whole flow to its GDS with the
partition of run 10. It carries the RTL changes of review cases 18, 23, 24 and 28, the
ring's hold budgets of case 17, and two additions to the ECO stage. The partition's
netlist and layout are those of run 10. Flow and design are commit ``636f54e`` with the
RTL of ``cf61c5b``; the bench is that of ``ff3df57``, on which the release run of
``make signoff`` was made from a clean checkout.

Causes and fixes
================

Merged BIST broadcast. Run 10's setup misses and 39 of its 201 macro pin groups under
the 0.4 ns margin sat on the BIST address and data pins and the buffer macros' write
data. The controller broadcasts one address and one background bit to all 11 wrappers,
and synthesis merged the equal wrapper registers into one set that drove every macro
across the die (B_BIST_ADDR[6] of buffer macro 0 at -0.492 ns). Each wrapper now keeps
its BIST address registers and one BIST data register a port, marked keep in the RTL,
and spreads the data bit over the word at the pins. The eight buffer macros keep their
write data registers apart for the same reason. Synthesis went from 8,140 to 8,547
flops, and the placed top from 53.0% to 53.5%.

rtl check. Port B's state is now the detector's own request register, not a copy that
synthesis merged with it (review case 24). With that and the kept wrapper registers the
check still reads 822 of 9,025 registers apart (run 10: 832 of 9,677), so the
cross-module merges were not the whole cause. The case stays open.

Test-mode outputs. In shift and capture the chain ends and the ring's boundary cell
drive host_data[3:0] and ring_dout on core_clk, with 10 ns of the 40 ns period inside
the chip. The functional constraints never time these paths, so no stage repaired
them (run 10: -0.321 ns at ring_dout). The ECO now runs a round with test_mode held
high, where these five outputs carry their test budget at the core period and every
other endpoint is cut. On run 11's route the round found -0.649 ns and left -0.639 ns:
repair only resized along paths whose pad delay (4.6 ns into 10 pF) and core_clk
insertion (3.7 ns through the ring clock mux) take most of the budget.

A fault of that round was found after the run. OpenSTA's unset_path_exceptions, which
takes the round's cuts away again, also removes the constraints' own exceptions that end
on the same pins (the tck budgets to the host pads, the scan inputs' false paths). The
ECO's hold repair and its closing figures then ran on those constraints, and its
summary reads -36.7 ns of setup at the tck paths to the host pads. Sign-off reads the
constraints afresh, so its figures stand. The ECO of ``636f54e`` has this fault; the
next commit reads the constraints again after the round (a scratch session on run 11's
route read -1.541 ns before and after the round, as without it).

Slew and capacitance. The ECO gives every standard cell that drives a net over its slew
or capacitance limits the next drive strength of its kind, in place, since repair_design
placed mis-sized buffers after routing in run 10. On run 11's route it upsized three
read registers (buf_b_dout[97], buf_a_dout[214], buf_a_dout[154]).

Ring hold (review case 17). Run 11 was built with ring_dout held 2 ns after ring_clk at
the pad and ring_din and ring_en allowed to change from 1 ns after it. Sign-off's sdc
check rejects the 1 ns, because the specification's ring budget leaves the inputs'
minimum at 0::

    FAIL  sdc  input_delay/func  ring_din, ring_en: [1, 50] ns against the pin edge
          at slow_1p08V_125C (min at most 0, max at least 50)

The constraints after run 11 keep the inputs' minimum at 0 and ring_dout's at 2 ns,
which leaves the board 2 ns for ring_clk skew between neighbours. Run 11's database was
hold-repaired against the 1 ns, and ring_din hold at 0 ns was not timed on it.

Stage figures
=============

================================== ===================== ==========================
arx_chip, flow stages              run 10                run 11
================================== ===================== ==========================
Flops after synthesis              8,140                 8,547
Placed utilization                 53.0%                 53.5%
Setup WNS after placement          -0.473 ns             -0.146 ns
Setup WNS after tree, slow         -0.749 ns             -0.851 ns
Setup WNS at global route, slow    -0.895 ns             -1.245 ns
Setup WNS before ECO (extracted)   -1.269 ns             -1.541 ns
Hold before ECO, fast              -0.026 ns             -0.076 ns
ECO: clock pins buffered           17                    20
ECO: nets rerouted                 354                   423
================================== ===================== ==========================

The flow's figures at global route and in the ECO mix the slow and fast corners in the
forwarded host_clk's latency, so the host outputs read about 1 ns worse there than at
sign-off, which times one corner at a time.

Sign-off
========

The release run, ``make signoff`` from a clean checkout of ``ff3df57`` with build/
linked to the machine's cache, ran both levels with --record and then the project's own
checks. The partition is run 10's.

================================== ===================== ==========================
arx_chip, sign-off                 run 10                run 11
================================== ===================== ==========================
Verdict                            OPEN, 26 pass         FAIL, 25 pass, 1 fail
Setup WNS, func, slow              -0.454 ns (11 ep.)    -0.352 ns (6 endpoints)
Output setup, shift and capture    -0.321 ns             -0.605 ns (4 endpoints)
Hold WNS, fast                     +0.032 ns             +0.064 ns
Electrical pins over limits        12                    1 (tdo)
rtl registers apart                832 of 9,677          822 of 9,025
sdc                                pass                  fail (ring inputs' 1 ns)
Crossings, clocks, LVS, DRC        pass                  pass
Power (workload, typical)          89.9 mW               95.3 mW
================================== ===================== ==========================

================================== ===================== ==========================
Own checks                         run 10                run 11
================================== ===================== ==========================
macro-slack, groups under 0.4 ns   39, worst -0.492 ns   2, worst +0.297 ns
flat-timing, setup func, slow      -0.492 ns             -0.501 ns (7 endpoints)
flat-timing, setup shift, slow     -0.360 ns             -0.639 ns (5 endpoints)
flat-timing, hold func and shift   pass                  pass
check-routed                       pass                  fail (see below)
scan-sim-chip, scan-sim-xcorr      pass                  pass, 4 chains flushed
latency, board-sim, reset-sim      pass                  pass
================================== ===================== ==========================

check-routed traced chain 0 to a dead end after its 2,400 flops, while the scan flush
of the same netlist shifted all 2,400 correctly. Its tracer followed buffers and mux2
cells only, and synthesis had built host_data[0]'s test-mode multiplexer from a nand2
and an o21ai. The tracer now follows those simple gates too, and check-routed passes on
run 11's placed and final databases, with its bad case still caught.

arx_xcorr passed its whole run again: SIGNOFF PASS, 27 checks.

What limits the top now
=======================

The functional misses are in the detector's adder tree (group_err to err_sum), which
the ECO's resizing did not close. The test-mode outputs lose more than before, since the
tree now reaches the ring's boundary cell and the chain ends later (3.7 ns of insertion
through the ring clock mux), and the ECO's round could only resize. Ending each chain on
a register beside its output pad, and a shorter path from the core_clk tree to the ring
clock mux, are the causes to work on. make bist-record on run 11's netlists:
`bist-record <bist-record.rst>`_. The routed top is drawn in arx_chip_final.png
(``make pictures``). Not run on run 11: make handoff, and the board bench on the final
netlist.
