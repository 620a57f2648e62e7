=======================================================
Runs 7 and 8: scan, routing, GDS and the first sign-off
=======================================================

Run 7 took both levels from synthesis through scan stitching, the clock tree, global
and detailed routing to a filled GDS with its seal ring, and ran the sign-off command on
each. Run 8 repeated it from placement with the fixes that run 7's sign-off called for.
Both levels route with no router marker and no antenna net left. The partition's GDS
passes the kit's DRC and LVS decks; the top's has 283 DRC violations and one LVS fault
(run 7). Neither level is signed off.

Scan
====

flow/scan_stitch.tcl stitches four chains after global placement. The partition's
segments are 317, 317, 317 and 316 flops long, the top's chains 2,379, 2,378, 2,378 and
2,378 flops including them. Each top chain starts with the falling-edge flops beside the
macro pin edges, takes its share of the ADC and ring trees, enters the partition through
a lockup latch, leaves it through another on the partition's clock pin, and ends on a
core flop beside the scan output multiplexer. There are 12 lockup latches at the top and
4 in the partition, where the lane-gated branch follows the free one. The 217 TAP and
boundary flops stay off the chains. ``make scan-sim-xcorr scan-sim-chip`` flushed all
four chains of both final netlists of run 7 in Icarus with no wrong or unknown bit
(2,411 shift cycles, 9,513 flops probed by name).

What run 7 showed
=================

The first sign-off runs found these faults of the flow and constraints, each fixed for
run 8:

- The chip's port delays counted from the registers' mean clock arrival, while at pads
  the specification's budgets count from the clock's edge at its pad (sdc, for example
  adc_data at [5.76, 19.76] ns against [4, 18]). The SDC now gives every port delay
  against its clock alone.
- The host outputs' hold was checked against a launch on the rising edge of host_clk,
  on which they never change (-1.26 ns at the fast corner). The hold multicycle now
  takes the launch four core cycles later, where the bench's host timing check puts it.
- The partition's ports met logic with no buffer (electrical, 80 ports). Placement
  now buffers every port of a level without pads.
- The pin diodes of the partition were named with a trailing index
  (pin_diode_xc_ref[9]), which the power run reads back from SPEF as a bus bit, so
  power, ir and parasitics failed on 46 nets. flow/final.tcl renames such instances.
- Placement repair at 1 ns of slew added 2,041 buffers and took the placed top to
  54.1%, beyond the floorplan check's 53 +/- 1. The 1 ns limit now applies from the
  clock tree on only.
- The top was checked against the partition's final abstract, whose obstructions differ
  from the placed one it was laid out on (macros). Sign-off now reads the placed
  abstract with the final timing views.

Run 7 figures
=============

========================== ================= =================
Item                       arx_xcorr         arx_chip
========================== ================= =================
Placement, util.           62.9%             54.1%
Tree, setup / hold (ns)    +0.124 / +0.065   -0.933 / +0.051
Global route, setup (ns)   +0.089            -0.84 (one corner)
Global route, hold (ns)    +0.058            -0.22 (one corner)
Detailed route             6.7 min, 4 thr.   14.6 min, 8 thr.
Router markers, antennas   0, 0              0, 0
Diodes                     75                384
GDS, fill                  0.1 min, none     8.3 min, tiled
========================== ================= =================

Metal2 reached 32.6% density after fill on the routed top, below the deck's 35%.

Sign-off of run 7 (arx_xcorr 20 minutes on 4 threads, arx_chip 85 minutes on 8):
arx_xcorr passed 21 checks and failed mutants (21 of 30 caught by
the top's bench), structure (test_mode unread), power, ir and parasitics (the diode
names), electrical (port buffers) and record. Its slack check passed in every mode and
corner, with 0.307 ns of setup and 0.052 ns of hold. arx_chip passed lock, design, size,
structure, bench, coverage, mutants, gatesim, placement, antenna, parasitics, corners,
grid, power (72.1 mW on the workload), ir (0.688% drop), constrained, exceptions and
goals, and failed:

================ ==============================================================
Check            Run 7
================ ==============================================================
slack            setup func slow -0.763 ns (A_BIST_MEN, 27 endpoints); hold func
                 fast -0.022 ns (9 endpoints); setup shift slow -0.101 ns (a scan
                 input); hold shift -0.121 ns (44 endpoints at fast); recovery
                 capture slow -3.54 ns (rst_n, 56 endpoints)
electrical       slew on SRAM pins up to 0.663 ns (limit 0.595), 23 pins over
                 capacitance (SRAM DOUT up to 114 fF against 64, tdo pad 10.25 pF)
clocks           clock slew 494 ps at the typical corner on 2 register pins
crossings        7,638 crossings in func with no entry
equiv            the partition's scan inputs, rewired after synthesis
rtl              1,013 of 9,610 registers differ from the RTL over random cycles
routing          46 pad nets on TopMetal2 between pad cell and bond pad
drc              283: Metal2 density 32.6% (M2.j), Metal2 and Metal3 fill coverage
                 (M2Fil.h, M3Fil.h), fill at the seal ring's corners (AFil.c1,
                 GFil.d), 248 Metal1 shapes off the 5 nm grid
lvs              one top wire on the partition's Metal2 at its edge
levels, record   the partition's run fails; no recorded row of the top
macros           the partition's abstract (fixed for run 8)
sdc              port delays against the pin edge (fixed for run 8)
================ ==============================================================

Not run on run 7: the flat timing of both levels and the macro-path slack, whose
session could not find the renamed placed views of the partition.

Worst slack by mode and corner
==============================

From the sign-off command's slack check (ns; setup includes recovery and latch checks).
arx_chip is run 7, arx_xcorr run 8.

======= ======= =============== =============== ================ ================
Mode    Corner  arx_chip setup  arx_chip hold   arx_xcorr setup  arx_xcorr hold
======= ======= =============== =============== ================ ================
func    slow    -0.763          +0.208          +0.051           +0.206
func    typical +0.866          +0.061          +2.043           +0.153
func    fast    +1.843          -0.022          +2.588           +0.109
shift   slow    -0.101          -0.081          +18.690          +0.206
shift   typical +0.609          -0.107          +19.081          +0.153
shift   fast    +1.014          -0.121          +19.306          +0.109
capture slow    -3.536          -0.081          +18.690          +0.206
capture typical -1.413          -0.107          +19.081          +0.153
capture fast    -0.249          -0.121          +19.306          +0.109
======= ======= =============== =============== ================ ================

The top's worst paths: func setup from u_bufbank.g_macro[0].u_ram.bist_a_men_q_reg to
A_BIST_MEN of buffer macro 0 (the merged BIST enable of case 23); func hold from
u_sweep.xc_first_reg to the partition's xc_first pin; shift setup from adc_data[3] to
the scan input of u_decimator.u_ram.a_din_q[12]_reg, the first flop of chain 3; shift
and capture hold from u_capture.g_pointer_sync[4].u_read_sync.d_reg to its
synchronizer's first stage, a clock-domain crossing whose hold the func-mode
constraints drop, so that hold repair never saw it, while in test mode both ends run on
core_clk; capture recovery from rst_n, which the
synchronizers pass straight through in test mode, to the reset pins of the macro input
registers (a_men_q_reg of buffer macro 4).

Run 8
=====

The partition of run 8 has buffers on all 83 ports and passed 26 of the sign-off
command's checks, among them slack in every mode and corner (setup +0.051 ns at the slow
corner in func, hold +0.109 ns at the fast one), electrical, parasitics, power (8.0 mW
on the workload), static IR drop (0.057%), DRC, LVS, antenna, equivalence and the rtl
proof. It fails only on its mutants: the top's bench catches 21 of 30 (70%, at least
85), missing faults in the lanes' test samples, the reset of xc_delay_valid and the upper
bits of best_metric. The flush of its four segments in Icarus passed on the final
netlist.

The top of run 8 was placed at 53.5% and routed in 17.1 minutes on 8 threads with no
router marker and no antenna net left (47 diodes added); its global route stage took
over half an hour, most of it repair at the 1 ns slew limit on nets that placement
no longer repairs. Its sign-off run left out drc, lvs, rtl and the simulations, for
time (10 minutes on 8 threads). sdc and macros now pass, as do placement, structure,
antenna, parasitics, corners, grid, power (80.0 mW), ir (0.829% drop), constrained and
exceptions. Still open:

================ ==============================================================
Check            Run 8
================ ==============================================================
slack            setup func slow -0.896 ns, detector align_load to previous[36]
                 (60 endpoints); hold func fast -0.075 ns into the partition's
                 xc_test (14 endpoints); output setup shift slow -0.372 ns at
                 ring_dout. Shift hold and capture recovery now pass.
electrical       A_MEN slew 0.607 ns against 0.595; 19 pins over capacitance
clocks           463 ps clock slew at the typical corner on 6 register pins
crossings        7,638 crossings in func with no entry
equiv            did not run: [[inserted]] ports takes only netlist ports
routing          the 46 pad nets on TopMetal2
================ ==============================================================

The project's own checks on run 8, both levels final:

=================== ===========================================================
Check               Result
=================== ===========================================================
flat-timing         func setup -0.479 ns (27 endpoints), func hold -0.311 ns (39),
                    shift setup -0.134 ns (1), shift hold -0.311 ns (72)
macro-slack         31 of 201 pin groups under 0.4 ns, worst -0.479 ns at
                    A_BIST_WEN of buffer macro 0; functional worst -0.038 ns at
                    A_WEN of buffer macro 5; every DOUT read path meets it
check-routed        all pass but utilization, 55.3% against 53 +/- 1
pad-currents        4 pads at most 3.9% of their straps' limit, 6 without a strap
scan-sim-chip       pass, 9,513 flops probed
=================== ===========================================================

The flat timing first read the kit's maximum and minimum OpenRCX rules, which gave
three times sign-off's wire capacitance and a func setup of -13 ns. It now reads the
same rules file as sign-off, and its figures lie near sign-off's own.

Pictures
========

The routed layouts of run 7 are in arx_chip_final.png and arx_xcorr_final.png. The
congestion map (arx_chip_congestion.png) is a global route of run 8's top after its
clock tree, on the flow's layer adjustments. It is hottest in the spine between the
two buffer columns and in the channels between each pair of buffer macros, where the
read registers, the falling-edge input registers and the BIST collars stand.
