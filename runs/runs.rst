====
Runs
====

Every run below was made by ``make place`` (synthesis, floorplan, power grid and
placement of arx_xcorr, its views, then the same for arx_chip) at the slow corner in func
mode, with scan flops, 5% OCV derates, 0.25 ns setup uncertainty and ideal clocks. WNS
and TNS are setup figures from the placement reports, hold is the worst hold slack on
ideal clocks, overflow is the global-route estimate on the placed cells, and
utilization is cells, macros and the partition over the core. No run has reached the
clock tree, routing or DRC yet, so the DRC column is empty. Records of the runs that
decided something follow the table.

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

Cell counts at synthesis (logic cells, buffers and ties aside):

========= ============================ ===========================
Level     First synthesis (LANES 8)    Run 4 (LANES 6)
========= ============================ ===========================
arx_chip  49,625                       51,541 (8,463 flops)
arx_xcorr 18,921                       14,412 (1,267 flops)
Total     68,546                       65,953
========= ============================ ===========================
