====
Runs
====

Runs 1 to 4 were made by ``make place`` (synthesis, floorplan, power grid and
placement of arx_xcorr, its views, then the same for arx_chip) at the slow corner in func
mode, with scan flops, 5% OCV derates, 0.25 ns setup uncertainty and ideal clocks. WNS
and TNS are setup figures from the placement reports, hold is the worst hold slack on
ideal clocks, overflow is the global-route estimate on the placed cells, and
utilization is cells, macros and the partition over the core. Runs 7 to 14 went on to
the final stage (``make final-chip``); runs 15 to 18 took run 14's routed top through the
ECO and final stages again, and release 1.1's run rebuilt run 18 byte for byte from a
clean clone (`13 <13-release-1.1.rst>`_). Run 19 is the clock-gated design of release
1.2, built from an empty build folder on the top of run 19a, and run 20 builds the
repairs of review cases 37 to 40 (its top's row is the global route's last repair round
on its estimates, and its overflow the congestion report's total), and run 21 lays out
that top again on partition run 20 (review case 46), and run 22 takes run 21's routed top
through the ECO, test clock and final stages again, and run 23 builds both levels again
with the pad straps and block diodes of review cases 47 and 48, and run 24 takes run 23's
routed top through the ECO, test clock and final stages again with the repairs of cases 49
and 50; their figures are those of the sign-off
command (slack check, func mode, setup at the slow corner and hold at the fast one;
DRC is the kit's deck on the GDS). Records of the runs that decided something follow
the table.

.. list-table::
   :header-rows: 1
   :widths: 6 12 8 8 10 10 8 10 8 12 8

   * - Run
     - Level
     - LANES
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Core (um), util.
     - Record
   * - 1
     - arx_xcorr
     - 8
     - place
     - -2.162
     - -35.414
     - 
     - 0
     - 
     - 858 x 431, 62.3%
     - `1 <01-first-placement.rst>`_
   * - 1
     - arx_chip
     - 8
     - place
     - -4.587
     - -431.945
     - 
     - 
     - 
     - 2,000, 71.5%
     - `1 <01-first-placement.rst>`_
   * - 2
     - arx_chip
     - 8
     - place
     - -3.788
     - -404.137
     - 
     - 
     - 
     - 2,000, 72.3%
     - `1 <01-first-placement.rst>`_
   * - 3
     - arx_xcorr
     - 6
     - place
     - -0.365
     - -1.071
     - +0.25
     - 0
     - 
     - 858 x 431, 62.3%
     - `2 <02-timing-and-core.rst>`_
   * - 3
     - arx_chip
     - 6
     - place
     - -1.817
     - -23.464
     - +0.46
     - 0
     - 
     - 2,000, 71.9%
     - `2 <02-timing-and-core.rst>`_
   * - 4
     - arx_xcorr
     - 6
     - place
     - -0.322
     - -0.839
     - +0.25
     - 0
     - 
     - 858 x 431, 62.3%
     - `2 <02-timing-and-core.rst>`_
   * - 4
     - arx_chip
     - 6
     - place
     - -0.118
     - -1.348
     - +0.46
     - 0
     - 
     - 2,328.48, 53.1%
     - `2 <02-timing-and-core.rst>`_
   * - 7
     - arx_xcorr
     - 6
     - final
     - +0.307
     - 0
     - +0.052
     - 0
     - 0
     - 858 x 431, 62.9%
     - `4 <04-first-full-pass.rst>`_
   * - 7
     - arx_chip
     - 6
     - final
     - -0.763
     - -8.208
     - -0.022
     - 0
     - density, pad ring, off-grid
     - 2,328.48, 54.1% placed, 55.6% routed
     - `4 <04-first-full-pass.rst>`_
   * - 8
     - arx_xcorr
     - 6
     - final
     - +0.051
     - 0
     - +0.109
     - 0
     - 0
     - 858 x 431, 65.7% routed
     - `4 <04-first-full-pass.rst>`_
   * - 8
     - arx_chip
     - 6
     - final
     - -0.896
     - -17.91
     - -0.075
     - 0
     - not run
     - 2,328.48, 53.5% placed, 55.3% routed
     - `4 <04-first-full-pass.rst>`_
   * - 9
     - arx_xcorr
     - 6
     - final
     - +0.227
     - 0
     - +0.099
     - 0
     - 0
     - 858 x 431, 65.6% routed
     - `5 <05-closure-run9.rst>`_
   * - 9
     - arx_chip
     - 6
     - final
     - -1.980
     - -94.62
     - -0.256
     - 0
     - 5
     - 2,328.48, 53.0% placed
     - `5 <05-closure-run9.rst>`_
   * - 10
     - arx_xcorr
     - 6
     - final
     - +0.207
     - 0
     - +0.099
     - 0
     - 0
     - 858 x 431, 65.6% routed
     - `6 <06-closure-run10.rst>`_
   * - 10
     - arx_chip
     - 6
     - final
     - -0.454
     - -2.25
     - +0.032
     - 0
     - 0
     - 2,328.48, 53.0% placed
     - `6 <06-closure-run10.rst>`_
   * - 11
     - arx_chip
     - 6
     - final
     - -0.352
     - -1.16
     - +0.064
     - 0
     - 0
     - 2,328.48, 53.5% placed
     - `7 <07-closure-run11.rst>`_
   * - 12
     - arx_chip
     - 6
     - final
     - +0.060
     - 0
     - +0.069
     - 0
     - 0
     - 2,328.48, 53.5% placed
     - `8 <08-closure-run12.rst>`_
   * - 13a
     - arx_chip
     - 6
     - final
     - +0.060
     - 0
     - +0.069
     - 0
     - 
     - 2,328.48, 53.5% placed
     - `9 <09-closure-run13.rst>`_
   * - 14
     - arx_chip
     - 6
     - final
     - +0.112
     - 0
     - +0.052
     - 0
     - 0
     - 2,328.48, 53.5% placed
     - `10 <10-closure-run14.rst>`_
   * - 15
     - arx_chip
     - 6
     - final
     - +0.024
     - 0
     - +0.031
     - 0
     - 0
     - 2,328.48, 53.5% placed
     - `11 <11-closure-run15.rst>`_
   * - 16
     - arx_chip
     - 6
     - final
     - -0.047
     - -0.068
     - +0.046
     - 0
     - 
     - 2,328.48, 53.5% placed
     - `11 <11-closure-run15.rst>`_
   * - 17
     - arx_chip
     - 6
     - final
     - +0.149
     - 0
     - +0.028
     - 0
     - 0
     - 2,328.48, 53.5% placed
     - `11 <11-closure-run15.rst>`_
   * - 18
     - arx_chip
     - 6
     - final
     - +0.179
     - 0
     - +0.063
     - 0
     - 0
     - 2,328.48, 53.5% placed
     - `12 <12-closure-run18.rst>`_
   * - 19a
     - arx_xcorr
     - 6
     - final
     - -0.294
     - -0.399
     - +0.100
     - 0
     - 0
     - 858 x 431, as run 10
     - `16 <16-closure-run19.rst>`_
   * - 19b
     - arx_xcorr
     - 6
     - final
     - +0.294
     - 0
     - +0.101
     - 0
     - 0
     - 858 x 431, as run 10
     - `16 <16-closure-run19.rst>`_
   * - 19
     - arx_chip
     - 6
     - final
     - +0.003
     - 0
     - +0.023
     - 0
     - 0
     - 2,328.48, 53.5% placed
     - `16 <16-closure-run19.rst>`_
   * - 20
     - arx_xcorr
     - 6
     - final
     - +0.816
     - 0
     - +0.095
     - 0
     - 0
     - 858 x 431, as run 10
     - `17 <17-run20.rst>`_
   * - 20
     - arx_chip
     - 6
     - groute
     - -0.343
     - 
     - 
     - 102
     - 
     - 2,328.48
     - `17 <17-run20.rst>`_
   * - 21
     - arx_chip
     - 6
     - final
     - +0.067
     - 0
     - +0.054
     - 0
     - 0
     - 2,328.48, 53.4% placed
     - `18 <18-run21.rst>`_
   * - 22
     - arx_chip
     - 6
     - final
     - +0.086
     - 0
     - +0.054
     - 0
     - 0
     - 2,328.48, 53.4% placed
     - `19 <19-run22.rst>`_
   * - 23
     - arx_xcorr
     - 6
     - final
     - +0.816
     - 0
     - +0.095
     - 0
     - 0
     - 858 x 431, as run 10
     - `20 <20-run23.rst>`_
   * - 23
     - arx_chip
     - 6
     - final
     - +0.047
     - 0
     - +0.060
     - 0
     - not reported
     - 2,328.48, 53.4% placed
     - `20 <20-run23.rst>`_
   * - 24
     - arx_chip
     - 6
     - final
     - +0.040
     - 0
     - +0.059
     - 0
     - 0
     - 2,328.48, 53.4% placed
     - `21 <21-run24.rst>`_

Cell counts at synthesis (logic cells, buffers and ties aside):

========= ============================ ===========================
Level     First synthesis (LANES 8)    Run 4 (LANES 6)
========= ============================ ===========================
arx_chip  49,625                       51,541 (8,463 flops)
arx_xcorr 18,921                       14,412 (1,267 flops)
Total     68,546                       65,953
========= ============================ ===========================

Run 5 took the partition of run 4 through the clock tree and global route (make
cts-xcorr groute-xcorr, not yet part of make place or CI), with propagated clocks:

=============== ============ ============ ============ ========= ======== =========
Level           Stage        WNS (ns)     TNS (ns)     Hold (ns) Overflow Antennas
=============== ============ ============ ============ ========= ======== =========
arx_xcorr       cts          +0.085       0            +0.071    
arx_xcorr       groute       +0.028       0            +0.061    0        0
=============== ============ ============ ============ ========= ======== =========

Setup is at the slow corner and hold at the fast one, both on global-route estimates.
The register clock latency is 1.37 to 1.74 ns at the slow corner (skew 0.36 ns) and
0.60 to 0.76 ns at the fast one. The tree added 283 buffers, including delay buffers on
the ungated branch to balance it against the gated lanes, and the route stage placed 53
antenna diodes at the input pins (the top's wires reach them, and the abstract carries
no antenna data) and 31 more in repair. The limiting path, re_negative_reg to metric[24],
has about 24 logic levels and is an RTL matter. Detailed routing and extraction are next.

Run 6 took the top of run 4 through the clock tree and global route (make cts-chip
groute-chip), with the partition timed by the views of its routed database. It does
not close yet; see the `record <03-top-clock-tree.rst>`_.

=============== ============ ============ ============ ========= ======== =========
Level           Stage        WNS (ns)     TNS (ns)     Hold (ns) Overflow Antennas
=============== ============ ============ ============ ========= ======== =========
arx_chip        cts          -0.912       -7.085       -6.573    
arx_chip        groute       -0.939       -8.556       -6.718    0        0
=============== ============ ============ ============ ========= ======== =========
