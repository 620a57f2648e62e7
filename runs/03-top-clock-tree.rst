=====================================
Run 6: the top's clock tree, unclosed
=====================================

The top went through the clock tree and global route for the first time. The tree has
2,197 buffers and 830 dummy loads on core_clk, and repair added 182 buffers. Every SRAM
clock arrives before the read registers that its DOUT feeds, by 0.83 to 1.7 ns after
global route, which is the rule of the memory timing plan. Overflow is 0 and the 278
antenna nets of the first global route are repaired.

=============== =========== =========== ==========
Group            Setup (ns)  Hold (ns)   Stage
=============== =========== =========== ==========
core_clk         -0.38       +0.04       groute
host_clk         -0.94       -6.72       groute
adc_clk, ring,   large       +0.15       groute
tck
=============== =========== =========== ==========

The host_clk figures are not the layout's. The stages load the slow and fast corners in
one session, and the forwarded clock's latency then comes from the other corner: the
slow setup report takes the host_clk pad at 2.22 ns (its fast delay) and the fast hold
report at 5.19 ns (its slow delay), against a 1.54 ns data pad. This is the trap that the
sign-off command's notes describe for generated clocks. The host ports have to be judged
one corner per session, and hold repair must not be left to add buffers on them (it
added 62 in this run).

The core_clk miss is err_sum[1] to err_sum[18] in the detector: about 20 logic levels
and a chain of 49 buffers that repair inserted in series. Both the repair settings and
the detector's summing depth need a look. After global route 21 nets exceed the fanout
of 8 (buf_b_dout bits among them), which the tree stage had not shown.

Not run: detailed routing, extraction, sign-off, and the 0.4 ns macro-path margin.
