==========================
Promontory-ARX design plan
==========================

Promontory-ARX is a 16-channel DPSK acoustic receiver for subsea modems, built in IHP
SG13G2 for a 115 MHz core clock. It sits behind four quad-channel hydrophone ADCs and
sends 62.5 ksymbols/s of soft bits to a host. Each channel is mixed to complex baseband,
decimated by four, matched-filtered and written into a buffer 2 ms deep. A systolic
correlator measures the group delay of every channel against a reference channel, and
the detector reads all 16 channels at their aligned offsets, forms DQPSK products,
weights them by a recursive SNR estimate and sums them. A timing loop keeps the symbol
strobe locked to the transmitter's clock.

Every result depends on the sample stream alone and never on the core cycle in which a
sample arrived. Sweeps are anchored to sample indices and every stall carries a valid
flag, so the reference model predicts the host stream bit for bit. What is seen at the
pins and registers is given in the Interface specification.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 22 46 16

   * - Unit
     - Module
     - Work
     - Memory
   * - Capture
     - arx_capture
     - writes each ADC word into a 32-entry Gray-coded FIFO at the adc_clk edge that
       takes it from the pins, FIFO read on core_clk, tag checker
     - flops
   * - Mixer
     - arx_mixer
     - 24-bit NCO stepped once per sampling instant, sine table, 16x12 complex mix in
       two stages
     - none
   * - Decimator
     - arx_decimator
     - order-3 CIC, decimation 4, state read and written back for every sample
     - 64x64 single-port
   * - Matched filter
     - arx_mfilter
     - 16 real taps of 10 bits from the ring, one complex MAC per cycle, rounds to
       8-bit I/Q
     - 256x32 two-port
   * - Buffer bank
     - arx_bufbank
     - writer, port arbitration, read registers, input registers, BIST collars
     - 8 x 512x32 two-port
   * - Sweep control
     - arx_sweep
     - schedules the passes and streams reference and test samples to the correlator
     - none
   * - Correlator
     - arx_xcorr, arx_xcorr_lane
     - LANES lanes, complex MAC over 256 samples, peak search over 64 lags
     - flops
   * - Detector
     - arx_detector
     - aligned reads, DQPSK products, weighting, combining, Gardner timing error
     - none
   * - SNR estimator
     - arx_snr
     - recursive signal and noise power per channel, combining weights
     - 64x64 single-port
   * - Timing loop
     - arx_timing
     - strobe accumulator over the sample index, PI loop filter
     - none
   * - Host port
     - arx_host
     - record FIFO, host_clk divider, byte output
     - flops
   * - Register ring
     - arx_ring
     - 256-bit shift register on ring_clk, shadow, core copy
     - flops
   * - Test access
     - arx_tap, arx_boundary, arx_bscell
     - IEEE 1149.1 controller, boundary register, BIST instructions
     - none
   * - Memory BIST
     - arx_mbist, arx_mbist_collar
     - one March sequencer and memory clear, one collar at each macro's pin edge
     - none

SRAMs, clock gates, synchronizers and the test clock muxes stand behind wrappers:
arx_sram_sp64x64, arx_sram_tp256x32, arx_sram_tp512x32, arx_clock_gate
(sg13g2_slgcp_1), arx_sync, arx_reset_sync and arx_clock_mux.

Rates and cycle budgets
=======================

The ADC port brings 16 channels at 1 Msps, which is 16 Mwords/s or 7.19 core cycles per
word and 115 cycles per sampling instant. The samples of one instant arrive in tag order
0 to 15. After decimation every channel runs at 250 ksps, which is one buffer sample
every 460 core cycles, and a symbol of four samples takes 1,840 cycles. So a strobe
falls every 1,840 core cycles on average.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Resource
     - Demand
     - Use
   * - Decimator macro port
     - 4 cycles per input (the two integrator reads of one input overlap the two
       write-backs of the one before), 8 in a decimating instant (comb words too)
     - 320 of every 460 cycles (70%). A decimating instant takes 130 cycles against
       115, and the capture FIFO absorbs the 15 cycles.

       The FIFO holds 32 words. A broken instant is completed with up to 15 zero
       samples that bring no ADC time with them, and on a decimating instant that is
       about 120 cycles in which the FIFO is not read while the next instant's words
       arrive in a burst of up to 25 Mwords/s. Sixteen entries overflowed in that
       case (bench run tag_error), so the depth was doubled.
   * - Matched filter read port
     - 16 history reads per output, 4 M outputs/s
     - 64 M of 115 M cycles (56%)
   * - Buffer macro ports
     - per macro, one writer word every 460 cycles on port A, and the on-time and mid
       reads of the detector on both ports at each strobe
     - 6 of every 1,840 cycles on port A and 2 on port B, and the correlator streams
       take the rest
   * - Host port
     - a 4-byte record per strobe, 17 more after new delays
     - at most 21 of 230 host_clk periods

Levels
======

The chip has two levels. The top level, arx_chip, holds the pad ring, the 11 SRAM macros
and all logic but the correlator. The correlator, arx_xcorr, is a hardened partition. It
is the largest and most regular logic block, its interface is narrow and registered, and
it carries the sizing parameter LANES, so hardening it keeps the lanes' timing and
placement apart from the rest of the chip while the lane count is settled. We estimate
20,000 cells for the top level's own logic and 11,000 for the partition at 8 lanes. The
lanes run on a clock gated by arx_clock_gate, which is on only while a pass streams.

Every partition port is registered on both sides, so every path across its edge runs
from register to register in one full period.

.. list-table::
   :header-rows: 1
   :widths: 40 8 12 40

   * - Port
     - Dir
     - Bits
     - Meaning
   * - clk, rst_n
     - in
     - 1, 1
     - core clock, synchronized datapath reset
   * - test_mode, scan_en, scan_in
     - in
     - 1, 1, 4
     - scan control and chain inputs
   * - scan_out
     - out
     - 4
     - chain outputs
   * - xc_valid, xc_first, xc_last
     - in
     - 1, 1, 1
     - a sample pair is present, first and last pair of a pass
   * - xc_ref, xc_test
     - in
     - 16, 16
     - reference and test samples ({Q, I})
   * - xc_lag_base
     - in
     - 6
     - signed lag of lane 0 in this pass
   * - xc_channel
     - in
     - 4
     - test channel
   * - xc_delay_valid, xc_delay_channel, xc_delay_lag, xc_delay_peak
     - out
     - 1, 4, 6, 16
     - result of one channel at the end of its last pass
   * - xc_busy
     - out
     - 1
     - a pass or its search is in progress

A first pair always starts a new pass and cancels a search still running, because a
sweep aborted at its apply point never sends the last pair of its pass. What a first
pair does to a search or a result still due is given in the Interface specification,
section "Correlator partition".

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 28 20 19 19

   * - Clock
     - Source
     - func
     - capture
     - shift
   * - core_clk
     - north pad
     - 8.695 ns (115 MHz)
     - 40 ns
     - 40 ns (25 MHz)
   * - adc_clk
     - west pad
     - up to 25 MHz, asynchronous
     - core_clk through arx_clock_mux
     - core_clk through arx_clock_mux
   * - ring_clk
     - south pad
     - up to 10 MHz, asynchronous
     - core_clk through arx_clock_mux
     - core_clk through arx_clock_mux
   * - tck
     - south pad
     - up to 10 MHz, asynchronous
     - as func (TAP not scanned)
     - as func (TAP not scanned)
   * - host_clk
     - core_clk divided by 8, forwarded on its east pad
     - 69.56 ns
     - 320 ns
     - 320 ns

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Use
   * - func
     - 0
     - 0
     - operation, and memory BIST at the core clock
   * - capture
     - 1
     - 0
     - scan capture, with a 40 ns core_clk on every muxed branch
   * - shift
     - 1
     - 1
     - scan shift at 25 MHz

Every clock carries 0.25 ns of setup and 0.05 ns of hold uncertainty. The capture mode is
timed as a mode of its own, with setup and hold at both corners. In capture the muxes put
core_clk on the ADC, ring and core trees at once, and the flops capture the functional
paths between these domains, so those paths must be timed although they cross clocks in
func.

Clock gating
------------

Release 1.1 clocked every register of the top on every core cycle, and its power at the
typical corner over the bench's workload was 102.9 mW: 42.1 mW in the clock tree,
32.5 mW in the registers, 2.9 mW in other logic, 23.6 mW in the macros with the
partition's 19.8 mW among them, and 1.9 mW in the pads. The tree and the registers
together cost about 8.7 uW for each of the 8,533 registers. The power breakdown record
splits this by unit. The detector alone holds 3,458 registers and draws 31.6 mW, yet it
works for 74 cycles after each strobe, one strobe every 1,840 cycles. So the detector
gets one arx_clock_gate at the root of its own branch of the core tree, and so does the
ring's core copy, which changes on a ring write only.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 34 26

   * - Gate
     - Unit
     - Registers
     - Enable
     - Gated loads
   * - detector
     - arx_detector
     - 3,458
     - strobe, window (a register equal to count != 0), or the datapath reset
     - every detector register
   * - core copy
     - arx_ring
     - 256
     - copy (toggle_sync xor toggle_seen), or the system reset
     - config_copy and status_snapshot

Register counts are those of release 1.1's netlist. A gate with its enable logic costs
about as much as two registers at full rate, so a group pays once a few of its
registers sit idle. We gate groups of more than 200 registers that load in under 5% of
the cycles, which at these duties should save about 30 mW, most of it in the detector.

The enables are registers or one gate away from registers, so no gated register loads a
cycle later than before and no path gains a stage. The detector's gate opens in the
strobe cycle itself, because the strobe is a register in arx_timing that reaches the
gate through one OR gate. The strobe to timing-error update chain keeps its 18 cycles.

The enables cover every load of the old design:

* Detector. Every detector register loads only on the strobe or while count is not 0.
  The window stays open through cycle 73, so the edge at its end still clears the last
  product valid, and count and window are 0 after it. The pipeline stages that loaded on
  every cycle in release 1.1 have inputs that hold still outside the window, so they
  hold the same values when their clock stops. Outside the window only values that
  nothing reads differ from release 1.1: the stage groups, and the request addresses,
  which no macro takes without its enable.
* Core copy. Both registers load exactly on copy, the enable itself, so their own load
  condition is gone from the RTL.

Each gate is also open while its unit's reset is asserted. A reset held from power-up has
no falling edge, and in simulation the registers then take their reset values only on a
clock edge. In silicon the reset acts without a clock either way.

The partition is left as it is. Its lanes, which hold most of its registers, already run
on a clock that is on only while a pass streams. Its 19.8 mW (8.4 mW in registers, 4.4 mW
in its tree, 7.0 mW in logic) has not been split by group, so no further gain is shown
there, and the partition has no power goal of its own in this release.

Registers outside the two groups stay on the free-running tree. The collars' registers
were planned as a third group, but synthesis merges the eleven collars' equal pipeline
stages into one set of 147 registers beside all eleven macros, which saves about
1.3 mW and cannot sit on one branch. The SRAM wrappers' falling-edge launch registers
and read registers (about 1,900) carry the 0.4 ns macro margin. The capture FIFO runs on
adc_clk, and the mixer, decimator and matched filter advance with every ADC word. The
SNR estimator, sweep, timing loop, host and sequencer each hold under 300 registers.

The gate is the kit's sg13g2_slgcp_1 behind arx_clock_gate. Its latch holds the enable
through the high phase, so a glitch on the enable never reaches the clock. The enable is
timed as a clock gating check against the gate's clock pin, which the tree reaches
ahead of the registers, so the check has the period less that insertion difference.

The tree builder treats a gate's clock pin as one more sink of the register tree and
builds the gated branch below it, and its latency balancing adds nothing across the
gate. On the first tree of the gated design the detector's registers came 1.75 ns after
the free ones at the slow corner. So once the tree is built, each gate's clock pin is
moved up its path to the net whose arrival brings its registers' mean latency nearest
the free registers' mean, which for both gates is the root net of the register tree.
The gated branch then starts at the root, beside the free tree's own first level, and
its registers came 0.18 ns (detector) and 0.08 ns (core copy) after the free ones on
that tree. We accept the tree when the port registers stay within the port skew window,
hold is met after repair at the fast corner, and the gating checks pass, all read from
sign-off.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Reset
     - Source
     - Synchronizer
     - Scope
   * - rst_n
     - north pad
     - arx_reset_sync in the core and ring domains, and through the datapath reset in
       the ADC domain
     - everything but the TAP, including the configuration and the BIST status
   * - trst_n
     - south pad
     - none
     - the TAP, including the boundary register
   * - soft_reset
     - ring bit 0
     - the datapath reset synchronizers of the core and ADC domains
     - the datapath in the core and ADC domains
   * - BIST run
     - arx_mbist while busy
     - as soft_reset
     - as soft_reset

Every synchronizer asserts asynchronously and releases on the second rising edge of its
own clock. The soft and BIST resets reach the ADC domain through its own synchronizer,
so both pointers of the capture FIFO reset together. In test mode the synchronizers pass
the raw reset, and the soft and BIST resets are blocked, because they come from flops on
the scan chains and shifting must never reset the datapath under the chains. What the
ports do in each reset is given in the Interface specification, section "Resets".

Reset leaves the macro contents undefined, while the decimator, matched filter and SNR
state is recursive. So on leaving any datapath reset all 11 macros are written with zeros
through their BIST ports in parallel, and the first sweep and the first processed strobe
wait until their reads reach only written words (section "Receive chain arithmetic").

Memory timing
=============

The clock-to-DOUT delays below come from the macros' Liberty at the slow corner (1.08 V,
125 C), for the clock slews and the light DOUT load of a register beside the pin.
Room is what is left of the 8.695 ns period for wire and clock skew after 5% OCV on the
macro delay, 0.25 ns of uncertainty, about 0.15 ns of register setup and the 0.4 ns
macro-path margin. For the 512x32 that is 8.695 - 1.05 x 6.72 - 0.25 - 0.15 - 0.4 = 0.84 ns
at the slow end and 1.0 ns at the fast end.

=============================== ===== ================ ================ ===============
Macro                           Count Clock to DOUT    With 5% OCV      Room
=============================== ===== ================ ================ ===============
RM_IHPSG13_2P_512x32_c2_bm_bist 8     6.57 to 6.72 ns  6.90 to 7.06 ns  0.8 to 1.0 ns
RM_IHPSG13_2P_256x32_c2_bm_bist 1     5.26 ns          5.52 ns          2.4 ns
RM_IHPSG13_1P_64x64_c2_bm_bist  2     5.15 ns          5.41 ns          2.5 ns
=============================== ===== ================ ================ ===============

Under 1 ns of room is too little for any logic, so every DOUT bit goes straight into a
rising-edge read register beside the pin, and no macro clock pin may arrive later than
those registers. The 0.4 ns margin is kept for the update of the SRAM models that is due
before tape-out, and it applies to every functional macro path.

The macro inputs need up to 1.03 ns of hold at the slow corner (DIN) and about 0.34 ns at
the fast one, and MEN and WEN need up to 0.97 ns of setup. So every macro input,
functional and BIST alike, is launched from a falling-edge register beside the pin edge.
This gives half a period of hold margin and keeps hold buffers out of the pin channels.
For setup, the half period of 4.35 ns loses 0.56 ns because the core_clk input pad delays
the falling edge more than the rising one, then 0.97 ns of setup and 0.25 ns of
uncertainty, which leaves about 2 ns of slack after the register's clock-to-output and
its short wire. The logic that feeds the falling-edge registers has half a period.
A_DLY, B_DLY and the bit-mask pins are tied high.

Detector schedule
=================

The timing loop's gain allows 20 core cycles from the symbol strobe to the update of the
timing error. The detector reads channel c at s - 40 + d(c) (on time) and at
s - 42 + d(c) (mid-symbol), where s is the strobe's sample index and d(c) the channel's
delay. Group g holds channels 4g to 4g + 3, which are buffer macros 2g and 2g + 1 and SNR
weight word g. The datapath is four channels wide, and the previous on-time sample of
every channel is held in detector registers.

Cycle 0 is the cycle in which the strobe reaches the detector. Every read request leaves
the detector from a register and is formed one cycle before it is issued. Group 0's
on-time addresses are therefore formed from s in cycle 0.

============ ================================================================================
Cycle        Step
============ ================================================================================
0            strobe and s reach the detector, which forms group 0's on-time requests
g + 1        group g issues its on-time reads on ports A and B of its two macros
g + 2        group g issues its mid reads
g + 3        group g's on-time words are in the read registers, and its SNR weights are read
g + 4        the on-time words are in the spine register, the mid words in the read registers
g + 5        group g enters the detector with its mid, held and weight values (cycles 5 to 8)
g + 6        second product stage
g + 7        weighting, as 4x9 products of each weight nibble
g + 8        nibble products joined into the weighted high and low parts
g + 9        high and low parts summed over the group
g + 10       high and low sums joined into the group sum
g + 11       group accumulate (cycles 11 to 14)
15           err_sum ready, shifted and saturated into the two loop terms
16           integrator I updated
17           v clamped, and the step register is written at the end of the cycle
18           new step in use, soft symbol passed to the host port
============ ================================================================================

The strobe-to-update latency is therefore 18 cycles, which leaves 2 of the 20 in hand.
The new step is used from the next completed sample, about 460 cycles later. The raw
products go to the SNR estimator one channel every four cycles (cycles 13 to 73), so the
estimator can read, update and write one state word between two products.

Sweep timing against buffer depth
=================================

A sweep starts when the write index crosses a multiple of 128 samples (the anchor A) and
the previous sweep has finished. It covers lags -32 to +31 for the 15 non-reference
channels over the 256-sample window from A - 295 to A - 40. So the newest test sample,
read at lag +31, is A - 9, and the oldest, read at lag -32, is A - 327. Because every
read is at least nine samples behind the write index, no read meets a word being
written. At 6 lanes a sweep ends by about A + 103, when reads reach back at
most 430 samples, inside the 512-word buffer.

A pass streams 255 + LANES pairs and covers LANES lags. There are ceil(64 / LANES) passes
per channel, and the last starts at lag 32 - LANES, so it overlaps the one before and no
lane goes past +31. Each pass costs about 16 cycles more than its pairs, for the pipeline
and the peak search. At 8 lanes a sweep is then 15 x 8 x (263 + 16) = 33,480 cycles plus
stalls. Note that 9 lanes need as many passes as 8 and gain nothing.

Unit simulations of the sweep control and buffer bank, with a stand-in for the partition
and with the detector's reads, gave these lengths. They cover sweeps anchored at 384 and
512 in four cases that vary the reference channel, the delays, the noise and the ADC
rate.

====== ========== ======================= ==============
LANES  Passes     Sweep length (cycles)   Sweep ends at
====== ========== ======================= ==============
6      11         45,532 to 47,369        A + 98 to 102
8      8          33,453 to 34,681        A + 72 to 75
10     7          29,410 to 30,597        A + 63 to 66
====== ========== ======================= ==============

New delays take effect at the first processed strobe at or after sample A + 112, a point
fixed in samples whatever the stalls were. At 6 lanes the longest measured sweep (47,369 cycles) ends 9 samples
before it, and even if the last read of A - 327 came as late as A + 103, the reach-back
would be 430 samples, 82 inside the buffer. A sweep still running at the apply point is
flagged and its results are dropped.

Memory BIST
===========

MBIST_RUN starts March C- (10 operations per address) over 512 addresses on port A of all
11 macros at once, then on port B of the nine two-port macros. That is
2 x 10 x 512 = 10,240 core cycles plus setup. The macros are then cleared in another
512 cycles, and done rises only when the clear has ended. The times from Update-IR to
done, which stay within the 12,000 cycles allowed, are given in the Interface
specification, section "Test access port", "Memory BIST".

Done is the first bit shifted out of the status register, so a poll costs about ten tck
cycles.

Floorplan
=========

The core is square, sized for 53% utilization by standard cells and macros over the whole
core. The 53% is measured on the placed design, with scan flops and the placer's repair
buffers but before the clock tree, hold buffers and antenna diodes, which add about two
points by the routed database. The macro sizes come from the kit's LEF.

=============================== ===== =================== ===========
Macro                           Count Size (um)           Area (mm2)
=============================== ===== =================== ===========
RM_IHPSG13_2P_512x32_c2_bm_bist 8     685.49 x 219.77     1.205
RM_IHPSG13_2P_256x32_c2_bm_bist 1     702.83 x 136.97     0.096
RM_IHPSG13_1P_64x64_c2_bm_bist  2     784.48 x 64.36      0.101
=============================== ===== =================== ===========

The macros take 1.402 mm2. The first synthesis of the top came to 51,541 logic cells,
about 2.5 times the planned 20,000, and the placed cells with scan flops take
1.092 mm2. The partition's abstract at 6 lanes takes 0.380 mm2. At 53% the core then
needs sqrt(2.875 / 0.53) = 2,329 um a side, and we take 2,328.48 um (77 x 30.24 um),
which placed at 53.1%. The drawing below was made for a 2,000 um core from the planned
cell counts, and the flow scales its positions by 2,328.48 / 2,000 while every macro and
every pin channel keeps its own size.

From the die edge inwards the ring holds 70 um for the seal ring, the 70 um bond pads,
the 180 um pad cells, and a 40 um margin for the 19 um core ring and the pad pins. The
core corner is then rounded up to a multiple of 30.24 um, which is a whole number of
sites (0.48 um) and of rows (3.78 um), so it sits at 362.88 um and the die is
2 x 362.88 + 2,328.48 = 3,054.24 um square. Between the corner cells each side has about
2,414 um for pads, and the west side, the longest, needs 24 x 80 = 1,920 um.

Coordinates below are in um from the core's south-west corner. Macros are placed only as
R0 or MX.

::

   y=2000 +--------------------------------------------+----------+
          | decim 64x64 SP (R0)    MF 256x32 TP (R0)   | keep-out |
          |   pins south; mixer, CIC, MF logic below   | 400x400  |
   y=1600 +------+-----------------------------+-------+----------+
          | west | arx_xcorr partition         | SNR 64x64 (MX), |
          | strip| pins on its south-east edge | detector, timing|
   y=1187 | ADC  +------------+-------+--------+ loop, host port |
          | capt | buf  R0    | spine | buf R0 +-----------------+
          | FIFO | channel    | read  | channel|                 |
          | BIST | buf  MX    | muxes,| buf MX |  east column    |
          | ring | buf  R0    | sweep,| buf R0 |  runs to the    |
          | TAP  | channel    | writer| channel|  core edge      |
          |      | buf  MX    |       | buf MX |                 |
   y=0    +------+------------+-------+--------+-----------------+
          x=0   330         1016    1296                       2000

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Region
     - x
     - y
     - Contents
   * - West strip
     - 0 to 330
     - 0 to 1600
     - ADC capture at the middle of the west edge, BIST sequencer, ring, TAP
   * - West column
     - 330 to 1016
     - 0 to 1165
     - buffer macros 0 to 3 (pairs 0 and 1)
   * - Spine
     - 1016 to 1296
     - 0 to 1187
     - read muxes, the writer's distribution, sweep control
   * - East column
     - 1296 to 1981
     - 0 to 1165
     - buffer macros 4 to 7 (pairs 2 and 3)
   * - Partition
     - 330 to 1196
     - 1187 to about 1600
     - arx_xcorr, pins on the east 300 um of its south edge and the south half of its
       east edge
   * - Detector block
     - 1216 to 2000
     - 1179 to 1600
     - SNR macro (MX, pins north), detector, timing loop, host port at the east edge
   * - North band
     - 0 to 1600
     - 1600 to 2000
     - decimator macro at x 20 and filter history at x 864, both R0 with pins south,
       mixer, CIC and filter logic below them
   * - Keep-out
     - 1600 to 2000
     - 1600 to 2000
     - nothing but the supply straps

Buffer pair g (macros 2g and 2g + 1) serves channel group g. In each pair the lower macro
is MX and the upper one R0, so both pin edges face a channel between them. The channel
holds both macros' falling-edge input registers (178 each), read registers (64 each) and
BIST collars (35 flops each), up to about 554 scan flops of 69 um2 (sg13g2_sdfrbp_1) or
38,200 um2, which fill 38% of a 685.49 x 146.89 um channel and leave room for buffers
and for the pin access of the 376 signal pins on each macro edge. In the placed design
the west column starts at x 384.08 and the east one at x 1,508.72, the lower macros of
the pairs at y 0 and 687.96 and the upper ones at y 366.66 and 1,054.62. The columns end
at y 1,274.39, and the spine between them is 439 um wide. Its top end meets the
partition's pins and the detector.

The partition stands at x 384 to 1,250 and y 1,380 to 1,818, above the west column, and
the SNR macro (MX, pins north) at x 1,544 to 2,328 and y 1,372, above the east column,
with the detector, timing loop and host port north of it. The decimator macro sits
against the north edge at x 23, and the filter history at x 1,006 to 1,709, clear of the
keep-out. All macros have a 10 um halo without rows. The band between the SNR macro and
buffer macro 7 below it (about 98 um high over the SNR macro's width) is a placement
blockage. The SNR macro blocks Metal2 and Metal4 and reaches the east core edge, so
logic in the band would reach the detector above only round the macro's west end. The
100 um gap between the two pairs of each column is a soft placement blockage: global
placement leaves it to the wires between the west strip and the spine, and legalization
may still put repair buffers there. During global placement only, the detector's tail
(the registers from weighted_* to the group accumulator and the soft symbol, with the
gates between them, about 2,700 cells) is held in a region on the SNR macro's top halo
at the partition's east halo, so that the stage that crosses from the buffer columns to
the north of the SNR macro is the one from the nibble products to weighted_*, which has
over 3 ns of margin at placement.

The keep-out in the north-east corner is a fifth of the core edge on each side, 465.7 um
square, and holds no cells, macros or signal wires on Metal1 to Metal5. It is reserved
for the next revision's process monitor and supply clamp, and only the supply straps
cross it.

Pad ring
========

The 62 pads of the 64-lead QFN are 46 signal pads and 16 supply pads. Outputs use
sg13g2_IOPadOut16mA, tdo uses sg13g2_IOPadTriOut16mA, and inputs use sg13g2_IOPadIn.
Every pad cell is 80 x 180 um. Pin 1 is the south end of the west side, and the pins are
numbered clockwise seen from above. Pins 63 and 64 are not connected. The RTL and the
BSDL use this numbering.

===== ===== ========== =============================================================================
Side  Pads  Pins       Pads in pin order
===== ===== ========== =============================================================================
west  24    1 to 24    adc_data[0] to [7], vdd, adc_clk, vss, adc_valid, adc_tag[0] to [3],
                       adc_data[8] to [15]
north 10    25 to 34   vdd, vss, rst_n, test_mode, iovdd, iovss, core_clk, scan_en, vdd, vss
east  15    35 to 49   host_clk, host_valid, host_sync, iovdd, vdd, host_data[0] to [7], vss,
                       iovss
south 13    50 to 62   ring_clk, ring_en, ring_din, ring_dout, vdd, vss, iovdd, iovss, tck, tms,
                       tdi, trst_n, tdo
===== ===== ========== =============================================================================

Because the numbers run clockwise, they rise northwards on the west side, eastwards on
the north side, southwards on the east side and westwards on the south side. The output
pads' Liberty caps their pins at about 2.1 pF, while their delay tables reach 15 pF. So
each output pad's outside pin is held to the range of its tables at the 10 pF board load,
and the timing sign-off lists it with that reason.

Power plan
==========

The standard cells take their supply from Metal1 rails. TopMetal1 carries vertical straps
and TopMetal2 horizontal ones, and a core ring on both top layers joins them to the
supply pads. Over each SRAM, Metal5 stripes cross the macro's Metal4 supply pins and are
joined by via stacks to the straps above, with VDDARRAY on vdd. The partition has its own
Metal1 rails and TopMetal1 straps (2.2 um wide at a 75.6 um pitch), and these straps are
its supply pins. The top crosses them with its TopMetal2 straps.

On the west and east sides the ring reaches the supply pads' rails with straps on
TopMetal2. On the north and south sides each core supply pad gets a pair of vertical
straps: VSS on TopMetal1 from the inner ring to the pads' VSS rail, and VDD on TopMetal2
from the outer ring to the VDD rail behind it. Over a VSS pad the VDD strap drops to that
rail through TopVia2 cuts of its own. A VDD pad joins its VDD rail to its own TopMetal2
plate through a field of TopVia2 cuts, so over a VDD pad the strap only overlaps that
plate and adds no cut, since a cut laid over the pad's field would merge with the pad's
cuts into shapes that break the TopVia2 width and spacing rules.

Because the drops of the two levels add, the static IR-drop limit of 3% per rail is
shared out as 2.4% at the top and 0.6% in the partition.

Antenna protection
==================

Neither the SRAMs' views nor the partition's abstract describe the gates and wires
inside them, so the router's antenna repair cannot judge a net that enters or leaves a
block. After the timing repairs at global route, ahead of antenna repair and detailed
routing, the top therefore places an antenna diode (sg13g2_antennanp)
beside each input pin of every SRAM and of the partition, and beside each gate that an
output of theirs drives. Each such gate then has a diode joined on the lowest metal,
whatever route the router draws later. The partition puts a diode beside each of its own
input pins in the same way. Repair after global route then handles the nets inside each
level.

Test
====

Four scan chains run through both levels, balanced within ten flops. The partition
carries four segments of its own, which are stitched into the top's chains. In shift the
chains enter on adc_data[3:0] and leave on host_data[3:0] at 25 MHz. The scan-out paths
have about 10 ns at that rate, so each chain ends on a flop beside the east pads, and the
last gates ahead of each output pad (the test multiplexer, the boundary cell's output
stage and the host data register) stand at the core's edge beside their pad. In
test_mode the ADC and ring domains take core_clk, and the TAP is not scanned.
Falling-edge flops stand at the head of each chain, lockup latches join branches of
different clock trees, and no chain ends on the first stage of a synchronizer.

Every arx_clock_gate takes scan_en on its test pin, so in shift every gated branch
runs and every chain shifts through gated and free registers alike. In capture scan_en
is low, and a gated group captures only when its enable, which the chains load like any
other register, is high. The gates hold no state and are not on the chains. On each
chain of the top the gated registers follow the partition's segment, and the free core
registers come after them, so each chain crosses from a gated branch to the free tree
once, through one lockup, and still ends on a free register beside its output pad.

The TAP follows IEEE 1149.1 with a 4-bit instruction register, IDCODE, BYPASS, a 52-bit
boundary register and two BIST instructions. The memory BIST has one March sequencer that
drives a broadcast bus, and one collar at each macro's pin edge that decodes it, checks
the read data and keeps the first failing address. The same bus writes the zeros of the
memory clear. Instructions, registers and the status layout are in the Interface
specification, section "Test access port".

Mutants without an observable effect
------------------------------------

The sign-off mutant check leaves four mutants that its proof does not settle. None of
them can change a port or a readable register of its level in a functional mode, for the
reasons below, and they are answered here rather than by a test. The last column names the
bench run in which the mutated condition occurs.

The table lists release 1.1's four. On the gated RTL of release 1.2 the draw of arx_chip
numbers another mutant 24, an
inverted input at the detector gate's clock pin, which the bench catches. Mutant 94 is
then arx_chip's one survivor, and no mutant in a gate's enable or test pin survives.

.. list-table::
   :header-rows: 1
   :widths: 12 8 52 28

   * - Level
     - Mutant
     - Change
     - Run
   * - arx_chip
     - 24
     - scan_en inverted at the SCE pin of the partition's lane clock gate, so the lane
       clock runs whenever scan_en is low
     - test=workload
   * - arx_chip
     - 94
     - accept held at 1 in the clear of expected_tag in arx_capture
     - test=reset_soft, test=reset_bist
   * - arx_xcorr
     - 7
     - bit 15 of the test_sample of lane 4 inverted when it holds, on a lane clock edge
       with pair_valid low
     - test=sweep
   * - arx_xcorr
     - 15
     - operand_valid without its reset
     - test=reset

In the partition a pair that is in the pair registers in cycle t is loaded into
test_sample and ref_sample by the lane clock edge at the end of t. The next edge forms its
products, the one after that its addend, and the edge at the end of t + 3 adds the addend
to the sums if addend_valid is high. addend_valid is pair_valid delayed by three
registers on the ungated clock. The lane clock is on from the edge that loads the first
pair of a pass until the edge that adds its last pair, and the first pair's addend, which
carries addend_first, replaces the sums. Every sum that a search reads is therefore made
of addends that went through four consecutive lane clock edges from a loaded pair.

Under the test_sample mutant the held value differs only after a lane clock edge with
pair_valid low. The products of the next cycle then belong to a cycle with operand_valid
low, and their addend meets addend_valid low and is not added. A product that is added
comes from a test_sample that a pair loaded on the edge before, through the multiplexer
input that the mutant leaves intact. This also holds when scan_en forces the lane clock
on, since the edges are then consecutive throughout. After a reset the lane clock stays
off until the next first pair, and a search started by a last pair without a new first
pair reads sums that were frozen by the reset. The test=sweep runs stall the pair stream
at random while the lane clock runs.

Without its reset operand_valid still takes pair_valid, which is reset, on every clk
edge. It therefore falls on the first edge inside a reset, while product_valid is still
held, and differs only after a reset pulse that spans no clk edge while operand_valid is
high. If such a pulse ends in cycle r, product_valid rises on the edge at the end of r and
addend_valid is wrongly high in cycle r + 2. The reset has cleared lanes_on, so the lanes
get an edge at the end of r + 2 only when a first pair was taken on the edge at the end of
r. That pass's first addend then replaces the sums on the edge at the end of r + 5. No
search can read them before, because the first pair cleared the search token and
addend_last is reset, and no other logic reads operand_valid. With scan_en high the lanes
run through the reset, and the extra addend can reach a pass that goes on after the reset
without a new first pair. That is the shift mode, in which the netlist's flops form the
scan chains and the partition's functional runs hold scan_en low. The test=reset run
asserts rst_n with operand_valid high, mid-stream and as pulses between two edges, and
in the pulse cases the next pass's first pair is taken on the first edge after the
release.

Under the lane clock mutant the lanes are clocked on every edge, also while lanes_on is
low. test_sample and ref_sample still load only with pair_valid and the sums only with
addend_valid, and the products and addends formed meanwhile are replaced before they are
added, as above. A lane can only differ if pair_valid or addend_valid is high while
lanes_on is low, which needs a pair outside a pass. At the top the partition's only
source is arx_sweep. It requests buffer pairs only while it streams a pass, drops the
request with the grant of the last pair and masks the pairs still in the buffer pipeline
at an abort. No pair therefore reaches
the partition between the last pair of one pass and the first pair of the next. With
scan_en high the comparison is reversed and the argument is the same. The boundary cell
of scan_en is not mutated, and the TAP reads the same value. The test=workload run streams
whole sweeps, with the lane clock stopped between passes.

accept is mem_ready of the BIST sequencer. It falls only on a clk edge at which dp_rst_n is low,
or with rst_n, which pulls dp_rst_n low as well. dp_rst_n resets the capture unit
asynchronously, so expected_tag is 0 at the start of every interval with accept low.
During the interval the clear still holds in_instant and filling at 0, which keeps
fill_zero low, and take_word needs head_present, which includes accept. emit stays low, and
expected_tag keeps its value 0 without the clear. The test=reset_soft and test=reset_bist
runs send ADC words into the memory clear, where the capture FIFO is emptied with accept
low.

Sizing parameter
================

==================== ============ ===================================================
Parameter            Range        Value
==================== ============ ===================================================
LANES (arx_xcorr,    6 to 10      6
arx_sweep)
==================== ============ ===================================================

LANES is the one parameter that sets the size. The requirements ask for the value in 6
to 10 that brings both levels nearest 31,000 cells. The first synthesis of each level
(logic cells without buffers and ties) gave 49,625 cells at the top and 18,921 in the
partition at 8 lanes, and the partition takes about 2,250 cells a lane (14,386 at 6
lanes, 23,366 at 10). Both levels together are already above 31,000 at the smallest
value, so we take 6 lanes. The top is about 2.5 times the planned 20,000 cells, mostly
the detector, whose four-channel datapath holds 48 small multipliers.

At 6 lanes a sweep takes about 46,400 cycles in the bench's workload (46,365 and 46,361
for the two sweeps), which ends near A + 101, eleven samples before the apply point.

Receive chain arithmetic
========================

Every bit of the host stream follows from the ADC words alone, by the rules below.
The reference model (model/arx_model.py) implements them and is the tie-breaker for
any reading of this section. ">>>" is an arithmetic right shift (floor), sat_n(x)
clamps x to the n-bit signed range, and ``|x|`` is the absolute value. Counting starts
at the first instant accepted after the memory clear.

Mixer
-----

An instant is the 16 samples of one sampling instant, channels 0 to 15. A word that
breaks an instant completes it with zero samples, which are not counted as dropped. The
word itself is counted as dropped only if its tag is not 0, so a repeated tag 0 starts a
new instant. The instant count n and the decimation phase below count every completed
instant, including those completed with zeros.

The NCO is a phase accumulator. Instant n (n = 0, 1, 2, ...) has phase p(n), with
p(0) = 0 after the memory clear and p(n + 1) = p(n) + phase_step mod 2^24, where
phase_step is the value in force when instant n is mixed. While phase_step is constant,
p(n) = n * phase_step mod 2^24. The table index is k = p(n) bits 23:16. The sine table
holds T[j] = round(2047 * sin(2 pi j / 256)) for j = 0 to 255, rounded half away from
zero. With S = T[k] and C = T[(k + 64) mod 256], each channel's sample x (16-bit
signed) gives

* I = (x * C + 2048) >>> 12
* Q = (x * (-S) + 2048) >>> 12

Both fit in 15 bits signed.

Decimator
---------

An order-3 CIC filter with decimation 4 runs for each channel and each of I and Q,
with all registers 21 bits wide and wrapping modulo 2^21 (interpreted as signed). For
each instant n, with input v:

* i1 = i1 + v, then i2 = i2 + i1, then i3 = i3 + i2 (each using the new value)

Instants with n mod 4 = 3 are decimating. There, after the integrators, with y = i3:

* c1 = y - d1, d1 = y; c2 = c1 - d2, d2 = c1; c3 = c2 - d3, d3 = c2

and the output is d = c3 >>> 5 (16 bits signed). Output sample m = (n - 3) / 4 is
written for channels 0 to 15 in order. All registers start at zero.

The state of channel c lives in the 64x64 macro: word 4c holds i1, i2, i3 of I at bits
20:0, 41:21 and 62:42; word 4c+1 the same for Q; word 4c+2 d1, d2, d3 of I; word 4c+3
those of Q. Bit 63 is zero.

Matched filter
--------------

For each channel, output y(m) = sum over k = 0..15 of h_k * d(m - k), where d of a
negative index is zero and h_k is tap k (10-bit signed). I and Q are filtered alike
with the same real taps. The 8-bit result is sat_8((y + 2^(S-1)) >>> S) with
S = 8 + mf_shift.

History word 16c + (m mod 16) of the 256x32 macro holds d(m) of channel c, I at bits
15:0 and Q at bits 31:16.

Buffer
------

Sample n of channel c is stored in buffer macro c / 2 (integer division), word n mod
512, at bits 7:0 (I) and 15:8 (Q) for an even channel and bits 23:16 (I) and 31:24 (Q)
for an odd one. The write index W counts samples of which all 16 channels are
written. In the correlator a sample is the 16-bit value {Q, I}.

Delay sweep
-----------

A sweep starts when W becomes a multiple of 128, here called the anchor A, with no
sweep running and at least 384 samples written since the clear (A - 327 is then not
negative). It measures each channel c other than ref_channel, in increasing order,
against ref_channel over the window w0 = A - 295 to A - 40. With N = LANES it runs
P = ceil(64 / N) passes per channel: pass p has lag base L = -32 + p * N, except the
last, which has L = 32 - N. A pass streams pairs k = 0 to 254 + N: the reference
r(w0 + k) for k <= 255 and zero after, and the test sample t(w0 + L + k).

Lane j of the partition (j = 0 to N - 1) computes lag L + j:

* at pair k its reference is the pair's reference of k - j (zero for k < j)
* re += rI * tI + rQ * tQ, im += rQ * tI - rI * tQ, from zero at the pass's start
* the metric is ``|re|`` + ``|im|``

Over the channel's passes the partition keeps the largest metric, the lower lag on a
tie (a lag met twice has the same metric), and reports that lag as the channel's
delay d(c) with peak = min(65535, metric >> 9). ref_channel has delay 0.

Sweep results do not depend on LANES, because a lag met in two passes has the same
metric. The metric of a lane fits in 25 bits, so the peak is metric bits 24:9.

When all channels are measured, the set waits. It is applied at the first processed
strobe s at or after A + 112, which then uses the new delays. If the sweep is still
running at that strobe, it is aborted, its results are dropped, and the record's
dropped flag is set; the next anchor starts a new sweep. After reset every delay is 0.

Every complete set is applied, even when no delay changes. The record then has the
applied flag and is followed by a delay record. A channel has changed when its new delay
differs from the one in use. A set not yet applied when the next anchor comes is
replaced by the next sweep's results. This cannot happen in operation, because strobes
are at most about 5.3 samples apart, so one always falls between A + 112 and the next
anchor at A + 128.

Strobe and detector
-------------------

The timing loop keeps a 16-bit accumulator acc and a step, initially 0 and 16384. Each
time a sample n is completed (W becomes n + 1): acc + step is formed, and if it reaches
2^16 there is a strobe at s = n; acc keeps the sum modulo 2^16. A strobe is processed
only when s >= 74 counted from the clear, so that every read reaches a written sample.

When a sample completes, the anchor test of the delay sweep is made before the strobe
accumulator. A strobe with s < 74 advances the accumulator like any other but is not
processed. It sends no record and updates neither prev, the SNR state nor the loop.

At a processed strobe, for each channel c with delay d (the new delay if a set is
applied at this strobe):

* cur = x_c(s - 40 + d), mid = x_c(s - 42 + d), prev = cur of the previous processed
  strobe (zero at the first)
* re_c = curI * prevI + curQ * prevQ, im_c = curQ * prevI - curI * prevQ
* e_c = (prevI - curI) * midI + (prevQ - curQ) * midQ
* w_c is the channel's weight from the SNR memory, or 0 if its delay changed at this
  strobe

A channel whose delay changed still takes cur, read at its new delay, as its next prev.

The combined symbol is Zre = sum of w_c * re_c, Zim = sum of w_c * im_c, and
soft_i = sat_8(Zre >>> out_shift), soft_q = sat_8(Zim >>> out_shift). The timing error
is E = sum of w_c * e_c.

SNR estimator
-------------

Each processed strobe updates every channel whose delay did not change, with
m = ``|re_c|`` + ``|im_c|`` and q = min(``|re_c|``, ``|im_c|``):

* Sg = Sg + ((m - Sg) >>> 4), Nz = Nz + ((q - Nz) >>> 4)
* w = min(255, max(0, Sg - 2 * Nz) >> 8)

All start at zero. The new weights are used from the next processed strobe. Word g
(g = 0 to 3) of the SNR macro holds the weights of channels 4g to 4g + 3 at bits 7:0,
15:8, 23:16 and 31:24; word 16 + c holds Sg at bits 16:0 and Nz at bits 48:32.

Timing loop
-----------

At each processed strobe:

* I = clamp(I + (E >>> (14 + ki_shift)), -4096, 4095)
* v = clamp((E >>> (10 + kp_shift)) + I, -4096, 4095); the clamped flag is set when
  the clamp changed v
* step = 16384 - v

I is updated first, and v is formed with the new I. The clamped flag reflects the clamp
of v. I starts at 0. The new step is used from the next completed sample.
