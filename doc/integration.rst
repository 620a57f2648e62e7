================================
Promontory-ARX integration notes
================================

Promontory-ARX (arx_chip) is a 16-channel DPSK acoustic receiver in IHP SG13G2. It sits
behind four quad-channel hydrophone ADCs, sends 62.5 ksymbols/s of soft bits to a host,
is configured over a register ring that runs through up to four receivers on a board,
and is tested through an IEEE 1149.1 TAP with boundary scan and memory BIST. The chip is
one die with its own pad ring, and the correlator (arx_xcorr) is a hardened partition
inside it that the integrator never sees at a pin.

What is seen at each pin and register is specified in the Promontory-ARX interface
specification, and the design itself in the Promontory-ARX design plan. Figures marked
with a run come from that run of the flow (runs/runs.rst).

Outline
=======

The die is 3,054.24 um square, and the core 2,328.48 um square, from (362.88, 362.88) to
(2,691.36, 2,691.36) um in die coordinates. The core side gives 53% utilization by cells,
macros and the partition (design plan, section "Floorplan"). From the die edge inwards
there are 70 um for the seal ring, the 70 x 70 um bond pads, the 80 x 180 um pad cells
from 140 to 320 um, the 19 um core ring and room for the pad pins. The core corner sits
on a multiple of 30.24 um, which is a whole number of sites and rows.

================ =============================== ============================================
Item             Die coordinates (um)            Contents
================ =============================== ============================================
Die              0 to 3,054.24 each way          seal ring and fill on the whole die
Pad cells        140 to 320 from each edge       62 pads and 4 corner cells, gaps filled
Core             362.88 to 2,691.36 each way     11 SRAMs, the partition, standard cells
Keep-out         2,225.66 to 2,691.36 each way   nothing but the supply straps
================ =============================== ============================================

The keep-out is the north-east corner of the core, a fifth of the core edge (465.70 um)
on each side. It holds no cells, macros or signal wires on Metal1 to Metal5, and is kept
for the next revision's process monitor and supply clamp. Signals route on Metal1 to
Metal5, and power on TopMetal1 and TopMetal2.

Pads and package
================

The 62 pads are 46 signal pads and 16 supply pads. Inputs use sg13g2_IOPadIn, outputs
sg13g2_IOPadOut16mA and tdo sg13g2_IOPadTriOut16mA. Each side is spread evenly, so the
pitch differs from side to side.

====== ===== ======== ================== ========================================================
Side   Pads  Pitch    Leads (proposed)   Signals
====== ===== ======== ================== ========================================================
west   24    99 um    1 to 24            adc_data[15:0], adc_tag[3:0], adc_valid, adc_clk
north  10    226 um   25 to 34           rst_n, test_mode, core_clk, scan_en
east   15    155 um   35 to 49           host_clk, host_valid, host_sync, host_data[7:0]
south  13    178 um   50 to 62           ring_clk, ring_en, ring_din, ring_dout, tck, tms, tdi,
                                         trst_n, tdo
====== ===== ======== ================== ========================================================

doc/pad_list.csv lists every pad with its lead, cell, supply domain, side and centre. It
is written from the placed database by scripts/pad_list.py (make pad-list), and
``make pad-list-check`` holds the committed list to the placed or routed database. The
BSDL's pin map is held to the same list each time the board simulation is built.

The package is a 64-lead QFN, and its lead map is not settled (design review, case 19).
The design assumes the lead map of the pad list: lead 1 is the south end of the west
side, the leads run clockwise seen from above, one lead per pad in ring order, and
leads 63 and 64 are not connected. A square QFN64 has 16 leads a side and counts them
counter-clockwise, while the ring has 24, 10, 15 and 13 pads a side, so the real map
will move leads between package sides. When the outline is fixed, the lead numbers
change in the pad list generator, the BSDL's pin map and this section, while the pad
ring itself can stay as it is.

Supplies
========

The core runs from vdd at 1.2 V (1.08 to 1.32 V over the corners) and the pad ring from
iovdd at 3.3 V (3.0 to 3.6 V). Every pad cell sits on all four rails of the ring. Signal
pads drive and receive at iovdd and meet the core at vdd.

====== ==== ==== ====== ====== ==============================================
Side   vdd  vss  iovdd  iovss  Pads (leads)
====== ==== ==== ====== ====== ==============================================
west   1    1    0      0      vdd 9, vss 11
north  2    2    1      1      vdd 25 and 33, vss 26 and 34, iovdd 29, iovss 30
east   1    1    1      1      iovdd 38, vdd 39, vss 48, iovss 49
south  1    1    1      1      vdd 54, vss 55, iovdd 56, iovss 57
total  5    5    3      3
====== ==== ==== ====== ====== ==============================================

The core draws 89.9 mW on the bench's workload at the typical corner (run 10,
sign-off power check). The
static IR-drop limit of 3% per rail is shared out as 2.4% at the top and 0.6% in the
partition, since their drops add.

================= ===== ================ ============ ===========================
Level             Rail  Worst drop       Limit        Source
================= ===== ================ ============ ===========================
arx_chip          VDD   10.2 mV, 0.85%   2.4%         run 10, signoff ir
arx_chip          VSS   10.9 mV, 0.91%   2.4%         run 10, signoff ir
arx_xcorr         VDD   1.08 mV, 0.09%   0.6%         run 10, signoff ir
arx_xcorr         VSS   1.03 mV, 0.09%   0.6%         run 10, signoff ir
================= ===== ================ ============ ===========================

Each core supply pad's current is held to the DC limit of the straps that join it to
the core ring (make pad-currents, from the currents of the sign-off IR run).

================== ====== ========== ============ ======== ===================== ========
Pad                Rail   Current    Strap limit  Straps   Worst strap, of limit Result
================== ====== ========== ============ ======== ===================== ========
u_pad_west_vdd_0   VDD    17.49 mA   2,640 mA     22       2.0%                  pass
u_pad_east_vdd_0   VDD    14.44 mA   1,680 mA     14       2.8%                  pass
u_pad_north_vdd_0  VDD    17.25 mA   384 mA       2        3.3%                  pass
u_pad_north_vdd_1  VDD    10.36 mA   384 mA       2        3.4%                  pass
u_pad_south_vdd_0  VDD    13.81 mA   384 mA       2        3.3%                  pass
u_pad_west_vss_0   VSS    22.98 mA   2,960 mA     24       2.6%                  pass
u_pad_east_vss_0   VSS    13.33 mA   3,380 mA     45       1.8%                  pass
u_pad_north_vss_0  VSS    14.40 mA   160 mA       2        7.5%                  pass
u_pad_north_vss_1  VSS    14.25 mA   160 mA       2        4.9%                  pass
u_pad_south_vss_0  VSS    8.39 mA    160 mA       2        4.7%                  pass
================== ====== ========== ============ ======== ===================== ========

All figures are from run 10. Every core supply pad now has its straps to the core ring
(design review, case 22): the north and south pads join it by a pair of straps each.
The figures rest on the kit's SRAM models, which are to be updated before tape-out, so
they are estimates.

Clocks
======

=========== ========== ====================== =============================================
Clock       Pad, lead  Frequency              Relation
=========== ========== ====================== =============================================
core_clk    north, 31  115 MHz (8.695 ns)     the core clock; 25 MHz in scan shift and
                                              capture
adc_clk     west, 10   up to 25 MHz           asynchronous to every other clock
ring_clk    south, 50  up to 10 MHz           asynchronous to every other clock
tck         south, 58  up to 10 MHz           asynchronous to every other clock
host_clk    east, 35   core_clk / 8,          forwarded from a divider register, high for
                       14.375 MHz (69.56 ns)  four core cycles and low for four
=========== ========== ====================== =============================================

Every crossing between core_clk, adc_clk, ring_clk and tck goes through a two-flop
synchronizer or a Gray-coded FIFO pointer, so the board may run the four sources from
separate oscillators with any phase. adc_clk and ring_clk may stop while their
interfaces are idle, but each needs two rising edges after any reset to release its
domain (section "Resets"). host_clk is the only clock the chip drives. Its divider is
reset by rst_n alone, so host_clk keeps its full pulses through a soft or BIST reset,
and it is low while rst_n is asserted.

In scan (test_mode = 1) core_clk replaces adc_clk and ring_clk inside the chip through
the clock multiplexers, and the TAP stays on tck. Every clock carries 0.25 ns of setup
and 0.05 ns of hold uncertainty in the constraints.

Resets
======

rst_n resets everything but the TAP, trst_n resets the TAP and the boundary register,
and the ring's soft_reset bit and a BIST run reset the datapath in the core and ADC
domains. Every reset asserts asynchronously. Each clock domain releases through its own
arx_reset_sync, two flops that release on the second rising edge of the domain's own
clock after the reset is removed. So each domain needs its own clock edges before it
takes a transfer.

============== =========================== ==================== ==========================================
Domain         Reset inputs                Released at          Then ready for
============== =========================== ==================== ==========================================
core           rst_n                       2nd core_clk edge    the ring's core copy and the BIST
                                                                request
datapath       rst_n, soft_reset, BIST     2nd core_clk edge    the memory clear, 512 core cycles (about
               run                                              4.5 us), then ADC words from the next tag 0
ADC            rst_n, soft_reset, BIST     2nd adc_clk edge     words, once the core's clear has ended;
               run                                              adc_valid must be low on both edges
ring           rst_n                       2nd ring_clk edge    a frame, after at least four ring_clk
                                                                edges with ring_en low in all
TAP            trst_n, or five tck edges   at once              the first tck edge with tms low
               with tms high
============== =========================== ==================== ==========================================

At power-up the board is to hold rst_n and trst_n low until the supplies and
core_clk are stable, then to release trst_n with tms high, so that the controller stays
in Test-Logic-Reset whichever tck edge sees the release. After rst_n rises the sequence
on the chip is:

#. At the second core_clk edge the core and the datapath leave reset, and the memory
   clear starts. host_clk first rises at the 6th core_clk edge after rst_n rises (the
   4th after the release).
#. At the second ring_clk edge the ring leaves reset, and the next two edges with
   ring_en low load the readback. The first frame may start after them.
#. At the second adc_clk edge the ADC domain leaves reset. Words before the end of the
   clear are dropped uncounted.
#. About 4.5 us after the release the clear ends, and capture waits for the next tag 0.
   A source that wants a known first instant starts it at least 6 us after rst_n rises.

A clock that is stopped through a reset holds its domain in reset until it runs again,
so a board that gates ring_clk or adc_clk must give the idle edges above before the
first transfer.

What rst_n does to an MBIST_RUN request still held in the TAP is given
in the interface specification, section "Test access port", "Memory BIST".

JTAG chain on the board
=======================

A board chains up to four receivers: tdo of one to tdi of the next, with tck, tms and
trst_n bussed to all of them. Each tdi needs the pull-up of IEEE 1149.1, because a tdo
is high impedance outside Shift-IR and Shift-DR. test_mode must be low for boundary scan
(the BSDL's compliance pattern), and scan_en should be low as in functional operation.
The BSDL is doc/arx_chip.bsd.

============ ============== ============= =====================================
Register     One device     Four devices  Selected by
============ ============== ============= =====================================
instruction  4, captures    16            Shift-IR
             0101
bypass       1              4             BYPASS (1111) and every unused code,
                                          MBIST_RUN (1000)
IDCODE       32, 0x1A8C0001 128           IDCODE (0010), and after a TAP reset
boundary     52             208           EXTEST (0000), SAMPLE and PRELOAD (0001)
MBIST status 123            492           MBIST_STATUS (1001)
============ ============== ============= =====================================

The manufacturer field of the IDCODE is 0x000 until a JEDEC code is assigned. One IR
scan with MBIST_RUN in every device starts all four BIST runs together. Each holds its
own datapath in reset for about 89 us, and a poll of the four status registers reads
done first from each. Under EXTEST the ring_dout of each chip drives the ring_din of the
next through the boundary register, so the interconnect test covers the ring's links as
well as the host and ADC pins.

tms and tdi are sampled on the rising edge of tck, and tdo changes on the falling edge,
as 1149.1 requires. Our budgets are 50 ns from the rising edge for tms and tdi, and
50 ns from the falling edge for tdo, which the board samples on the next falling edge.
Between two of our devices, though, tdo launched on a falling edge is taken by the next
device's tdi on the next rising edge, half a period later. At 10 MHz that half period is
the whole 50 ns budget, and nothing is left for the trace and the next device's setup.
The edge to which the tdo budget counts, and a maximum tck-to-tdo delay, are still to be
agreed (design review, case 16). Until then a board with more than one device should
run tck slowly enough that tck-to-tdo, the trace and the tdi setup fit in half a tck
period.

make board-sim runs four chips in one JTAG chain and one ring, with 2 ns board traces,
at 10 MHz tck and ring_clk. It runs the chain-integrity sequence of "Design of a
Boundary Scan Chain Test Algorithm", section 3, against the BSDL: the instruction path
with the IR captures and a 128-bit signature after 16 bits, the bypass path (signature
after 4 bits), the boundary path with a random, an AA and a 55 signature after 208 bits,
and the IDCODE path after a TAP reset and by the instruction. It then holds every
boundary cell to the BSDL's list under SAMPLE, PRELOAD and EXTEST, checks that every
code the BSDL gives to BYPASS selects one bit, and that the MBIST status register has the
BSDL's length. The ring check writes four words, finds a signature 1,024 bits into each
of three frames and reads every word back. Since the simulation has no pad or board
delays beyond the traces, it does not test the half-period problem above.
``make board-sim BOARD_NETLIST=final`` runs the same bench on the routed netlists of
both levels, with the cells' Liberty functions and no delays. On run 13a's netlists
(the layout of run 12) its JTAG part (``BOARD_ARGS=+jtag_only``) passed 128 checks and
its ring part (``BOARD_ARGS=+ring_only``) 23, the 151 checks of the RTL bench, in 70
and 96 minutes side by side.

Register ring on the board
==========================

ring_clk and ring_en are bussed to every receiver, and ring_dout of each receiver drives
ring_din of the next. A frame for a board of N receivers is N x 256 bits shifted with
ring_en high throughout, the word for the last receiver first, and each receiver loads
the 256 bits that it holds when ring_en falls. Before each frame, and after rst_n, at
least four ring_clk edges must come with ring_en low. The new configuration reaches each
core within 16 core cycles of the frame's end, and the readback of the next frame shows
the status that the core took at this frame's end.

ring_en and ring_din are held to 50 ns after the rising edge of ring_clk, and ring_dout
changes no later than 40 ns after it, so a chip-to-chip link has 60 ns at 10 MHz for the
trace and the next chip's setup. For hold, ring_dout changes no earlier than 2 ns after
the rising edge at the chip's ring_clk pad, and ring_din and ring_en need no hold time
after it. The 2 ns are the board's allowance for ring_clk skew: the next chip's ring_clk
may arrive up to 2 ns later than its neighbour's. Both figures are in the constraints,
and run 12's layout meets hold with them at every corner and mode.

Port budgets
============

Every budget counts from the clock's edge at its own pad. Outputs drive 10 pF, and inputs
are driven as by a sg13g2_buf_4 in the constraints. The output pads' Liberty caps their
pins at about 2.1 pF while their delay tables reach 15 pF, so the sign-off holds each
output pad's outside pin to the tables' range instead.

=========================================== ========= ============ ================= ===========================
Ports                                       Mode      Clock        Budget (ns)       Note
=========================================== ========= ============ ================= ===========================
adc_valid, adc_tag[3:0], adc_data[15:0]     func      adc_clk rise input 4 min, 18
                                                                   max
host_valid, host_sync, host_data[7:0]       func      host_clk     output 0 min, 30  change on the core edge
                                                      rise         max               where host_clk falls
ring_en, ring_din                           func      ring_clk     input 0 min, 50
                                                      rise         max
ring_dout                                   func      ring_clk     output 2 min, 40
                                                      rise         max
tms, tdi                                    all       tck rise     input 0 min, 50
                                                                   max
tdo                                         all       tck fall     output 0 min, 50  sampled on the next
                                                                   max               falling edge (case 16)
adc_valid, adc_tag, adc_data                shift,    core_clk     input 4 min, 18   adc_data[3:0] carry
                                            capture                max               scan_in[3:0]
ring_en, ring_din                           shift,    core_clk     input 4 min, 18
                                            capture                max
rst_n                                       capture   core_clk     input 4 min, 18   driven like a scan input;
                                                                   max               held high in shift
host_data[3:0]                              shift,    core_clk     output 0 min, 30  scan_out[3:0]
                                            capture                max
host_valid, host_sync, host_data[7:4]       shift,    host_clk     output 0 min, 30
                                            capture                max
ring_dout                                   shift,    core_clk     output 0 min, 30
                                            capture                max
rst_n, trst_n                               func      none         release within    asynchronous; no hold
                                                                   8.695
=========================================== ========= ============ ================= ===========================

The boundary cells sample the input pads on tck, so the board must hold those pins for a
whole tck period during SAMPLE and EXTEST. In scan shift and capture core_clk runs at
25 MHz (40 ns).

Hand-off views
==============

.. include:: handoff_views.rst
   :start-line: 4

Open items
==========

The design is not signed off. Each miss stands with its figure in signoff/pending, and
the README gives the targets against the measured results. The items that matter to an
integrator are these.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - State
     - Where
   * - QFN lead map
     - the design assumes the pad list's map
     - review case 19
   * - tdo timing in a chain
     - edge and maximum tck-to-tdo to be agreed
     - review case 16
   * - Ring hold between chips
     - ring_dout changes no earlier than 2 ns after ring_clk; ring_din and ring_en need no hold time; 2 ns left for ring_clk skew between neighbours (timed in run 12)
     - review case 17 (closed)
   * - BIST done and the memory clear
     - done is set after the clear that follows a run; MBIST_RUN is ignored until then
     - review case 18 (closed on the RTL bench)
   * - MBIST request and rst_n
     - rst_n cancels a request still held in the TAP; only a new Update-IR of MBIST_RUN starts a run
     - review case 28 (closed on the RTL bench)
   * - Word lost on a full capture FIFO
     - lost and not counted; bench case tag_error (stuck tag bit) passes on the RTL
     - review case 15
   * - Top-level setup and port skew
     - setup and hold met in every mode and corner (func +0.179 ns, test-mode outputs +0.708 ns, hold +0.063 ns); port skew in func 0.332 ns against 0.5 ns (run 18)
     - closed (run 17)
   * - Macro paths and flat timing
     - every macro pin group at 0.4 ns or more, worst +0.447 ns; flat timing met in func and shift (run 18)
     - closed (run 18)
   * - Netlist against the RTL
     - the rtl check passes on runs 12, 13a, 14, 17 and 18 (with the state encodings kept in synthesis); one compare point rests on random runs
     - review case 24 (closed)
   * - Electrical limits
     - the tdo pad at 10.25 pF (slow) and 10.24 pF (typical, fast), the board's 10 pF plus the tri-state pad's own pad pin, against the 10 pF to which the kit characterizes every tri-state and bidirectional pad; no other pin over its limit (run 18)
     - arx_chip:electrical:capacitance/*
   * - Pad ports on TopMetal2
     - the routing check counts the 46 ports on their bond pads' TopMetal2 toward its top layer; no routed wire is above Metal5, which make check-routed checks in its place
     - arx_chip:routing:top_layer (a tool row)

Note that the cell count is about twice the planned one, mostly the detector's 48
multipliers, which is why the core grew to 2,328.48 um to keep 53%. Three branches of
the RTL cannot be reached by any legal input, and two surviving mutants of the top have
no port that shows them; both are listed in the README.
