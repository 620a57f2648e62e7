==================================================
Runs 3 and 4: placed timing and the 53% core
==================================================

LANES was set to 6, the value in 6 to 10 that brings both levels nearest the 31,000-cell
estimate (the top alone is over it). Each lane now registers its own copy of its
inputs, then its four products, then their sums, and accumulates. The detector forms its
read requests one cycle ahead and sends them from flops, and its weight multiplies are
split into nibble products, so the strobe-to-update latency went from 16 to 18 cycles of
the 20 allowed. Run 3 was placed with these changes.

=================== ================ ================ =================
Figure              Run 2            Run 3            Run 4
=================== ================ ================ =================
arx_xcorr WNS/TNS   -2.162 / -35.4   -0.365 / -1.07   -0.322 / -0.84
arx_chip WNS/TNS    -3.788 / -404    -1.817 / -23.5   -0.118 / -1.35
arx_chip core       2,000 um, 72.3%  2,000 um, 71.9%  2,328.48 um, 53.1%
=================== ================ ================ =================

Three things came between run 3 and run 4. The buffer bank registers each macro port's
next-cycle use (the detector's requests are known a cycle ahead, and so is the writer's
holding register), so the correlator pair grant is two or three gates from flops; the
worst macro-input path before repair went from -0.633 to -0.103 ns. Placement repairs
setup for up to 50 passes instead of 4, because the remaining paths lost their time to
single-strength drivers on long wires into the macros. And the core grew to 2,328.48 um,
sized from the synthesized design for 53%.

Run 3's worst paths were the host outputs (-1.8 to -2.2 ns). Before the clock tree the
forwarded host_clk is ideal and lacks the delay of its own output pad, which the data
sees. The constraints now stand in the pad's Liberty delay into 10 pF (4.0 ns) as the
clock's source latency until the tree is built, and the host group reads +1.54 ns in
run 4. This is an estimate; the propagated clock decides it after the tree.

Worst paths of run 4::

    arx_chip  core_clk  u_bufbank.g_macro[0].u_collar.expect_2_reg -> buf_fail_addr[18]_reg  -0.12
    arx_xcorr clk       g_lane[0].u_lane.test_i[0]_reg -> g_lane[0].u_lane.product_ii[15]_reg -0.32

Synthesis merges the six lanes' identical test-sample copies back into lane 0's
register, which is why the partition's worst path still starts there. Both levels are
within the trial target of -0.43 ns. Not checked in these runs: hold at the fast corner,
the clock tree, routing, the 0.4 ns macro-path margin and IR drop.
