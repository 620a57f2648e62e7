==========================================
Run 9: closure of run 8's faults at cause
==========================================

Run 9 rebuilt both levels from synthesis with the fixes that run 8's reports called for,
three RTL changes among them (review cases 25 to 27), and ran the sign-off command on
each. The flow is that of commit ``542bf37``. Both levels were taken through placement,
the clock tree and global routing several times within the run, because two flow faults
stopped it on the way (listed below); the figures here are those of the last pass.

Causes found and fixes
======================

rtl (review case 24). Of the 78 registers that the rtl check found different, 76 were
the detector's nibble products. Yosys joined the write ports of each 8-entry array into
two 52-bit words before mapping them to flops, so the flop named
``u_detector.nibble_re_low[1][0]`` held an entry of the second word, and the check paired
it with RTL entry 1. The registers are right and only their names were wrong. Synthesis
now maps every array word by word right after ``proc``.

BIST enables (review case 23). The keep in flow/synth.tcl selected ``$dff`` and
``$adff`` cells, while read_slang gives registers with an asynchronous reset as
``$aldff``, so the keep reached none of them. It now takes every flop type and splits the
kept registers into bits first, since a keep on a wide cell is lost when later passes
split it. Kept on every wrapper register, the unmerged broadcast data put the placed top
at 54.4%; only the enable registers (MEN, WEN, REN, BIST_EN) are kept now, one set per
macro, and the placed top is at 53.0%.

Detector enable (review case 25). ``align_load`` drove about 520 flops and its buffer
tree of weak cells took 7 ns (run 8: -0.896 ns). It is now registered in eight kept
copies, each enabling a quarter of the held samples or of the align registers.

Ring readback (review case 26) and partition cancel (review case 27). The status
readback now waits for the core's acknowledge through a synchronizer. A first pair now
clears the last-pair flags in the partition's lane pipeline; the partition's own bench
(tb/arx_xcorr_tb.sv) showed the fault.

Supply straps (review case 22). flow/pdn_chip.tcl adds a pair of straps at each of the
six north and south core supply pads: VSS on TopMetal1 from the inner ring to the pads'
VSS rail, VDD on TopMetal2 from the outer ring over it to the VDD rail behind.

Physical faults of run 7. The keep-out's west and south edges were at a fifth of the
core side (465.696 um, off the 5 nm grid); they now sit on the next site and row
boundaries. The partition's abstract now obstructs its whole outline, so that the top
cannot route in the 1.6 um gap where run 7's LVS short was. Metal2 fill now also covers
the pad ring's fillers and corner cells, which draw no Metal2, and fill keeps 160 um
clear of the die corners, where the seal ring is cut at 45 degrees.

Electrical and clocks. Each macro read register is placed at its DOUT pin after global
placement (704 registers). The inverters that repair_clock_inverters copies to the
falling-edge registers' leaves are sized to sg13g2_inv_4 (1,596 cells).

Hold in test mode. The flow's hold repair ran in func mode only, so the synchronizer
stages between the ADC and core trees, which share core_clk in shift and capture, were
never repaired (run 8: -0.116 ns in shift). The tree and global-route stages now repair
hold a second time with test_mode high.

Faults of the flow met on the way
=================================

- The first global route stopped at ``unset_disable_timing`` on the clock muxes with a
  Tcl error. The test-mode round now flips test_mode alone, and the SDC leaves the
  muxes' arcs to case analysis when the flow sets ``::flow_mode_by_case``.
- At the tree stage, setup repair left 45 buf_1 in series on the detector's error sum
  (-1.53 ns). flow/repair.tcl removes such chains (single-load rebuffer cells within
  20 um of each other) after setup repair and repairs again: 157 cells at the tree.
  The same walk over the nets after global-route repair crashed OpenROAD (segmentation
  fault), so it runs at the tree stage only.
- The incremental global route after repair_design stopped with GRT-0116 (congestion
  that the first route did not have). The incremental routes now allow congestion, and
  detailed routing resolves it.

Figures
=======

================================= ===================== =====================
Figure                            run 8                 run 9
================================= ===================== =====================
Placed utilization (top)          53.5%                 53.0%
Setup WNS at the tree (top)       -0.966 ns             -0.748 ns
Hold WNS at the tree (top, fast)  -0.376 ns             -0.081 ns
================================= ===================== =====================

arx_xcorr
=========

The partition's whole sign-off run is SIGNOFF PASS, with 27 checks passed (flow of
commit ``542bf37`` with a global-route setup target of 0.4 ns). Its mutants are caught
at 28 of 30 and 20 of 20 with the partition's own bench (run 8: 21 of 30 through the
top's bench), and coverage is 100% of lines and branches.

On the way the lane products missed setup at the slow corner: -0.020 ns on one endpoint
with the delay-chain removal at both repair stages, and -0.189 ns on two endpoints with
it at the tree stage only, with a 0.15 ns target at global route. The flow read +0.153
ns on these paths at global route, so its estimate there is about 0.34 ns more hopeful
than sign-off's extraction. With a 0.4 ns target the repair reached +0.187 ns at global
route, and sign-off read:

================================= ===================== =====================
arx_xcorr, sign-off               run 8                 run 9
================================= ===================== =====================
Verdict                           FAIL (mutants)        PASS
Setup WNS (func, slow)            +0.051 ns             +0.227 ns
Hold WNS (fast)                   +0.109 ns             +0.099 ns
Mutants                           21 of 30              28 of 30, 20 of 20
IR drop                           0.057%                0.090%
Power (workload)                  8.0 mW                19.8 mW
================================= ===================== =====================

The power figure comes from the partition's own bench now, whose sweeps keep the lanes
busy, where run 8's came from the top's workload.

arx_chip
========

The top was placed, its tree built and its global route repaired with the partition's
views from the 0.15 ns build, and is signed off against the final views of the 0.4 ns
build. The partition's pins and abstract are the same in both.

Flow notes
==========

The 45 buf_1 that setup repair left in series on the detector's error sum at the tree
added 5 ns of delay to that path. The worst clock slew at the typical corner was 235 ps
at u_ring.frame[253], against the 150 ps target, where the tree's branch net runs round
the partition. Slew at the slow corner is about 1.33 times the typical one there, which
is why the ECO of run 10 buffers every register clock pin over 0.17 ns at the slow
corner.
