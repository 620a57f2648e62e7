======================================
Run 1 and 2: first placement, 8 lanes
======================================

The first full-size placement of both levels, at the planned 8 lanes on the planned
2,000 um core, showed where the RTL and the floorplan were wrong.

================ ============= =================
Figure           arx_xcorr     arx_chip
================ ============= =================
Logic cells      18,921        49,625
WNS / TNS (ns)   -2.162 / -35  -4.587 / -432
Utilization      62.3%         71.5%
================ ============= =================

In the partition the worst path ran from the shared test-sample register through four
fanout buffers (1.75 ns) into every lane, and then through both 8x8 products and their
sum in one stage::

    0.60    0.60 ^ g_lane[0].u_lane.test_i[1]_reg/Q (sg13g2_sdfrbpq_2)
    0.45    2.35 ^ fanout1050/X (sg13g2_buf_1)
    1.67    9.84 ^ _31780_/Y (sg13g2_a221oi_1)
           -2.16   slack (VIOLATED)

At the top the worst paths came from the detector's step counter through the read
address arithmetic into the buffer macros' falling-edge address registers, a
half-period path (-3.79 ns). Synthesis had also merged the eleven wrappers' identical BIST
address registers into one, which drove every macro across the die with a 2.3 ns slew.
Marking the wrapper registers keep (run 2) brought the core clock to about -0.4 ns on
that group, and the detector paths stayed.

The utilization of 71.5% against the required 53% came from the core size: it had been
derived from the planned 20,000 top cells and 11,000 partition cells, and the top alone
has about 2.5 times that.

What followed: LANES 6 (the size rule), pipelined lanes, registered detector requests,
and a core sized from the synthesized design (run 3 and 4).
