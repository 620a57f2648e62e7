======================================
Promontory-ARX interface specification
======================================

This document specifies what is seen at every port and register of arx_chip and of
the correlator partition arx_xcorr, fully enough to build a testbench from. The
arithmetic of the receive chain, which decides every bit of the host stream, is given
in the Promontory-ARX design plan, section "Receive chain arithmetic". Sample indices
are modulo 2^16 unless stated. "x at or after y" means (x - y) mod 2^16 < 2^15.

Ports
=====

========== ============================ ===== ======= ==========================================
Interface  Port                         Dir   Side    Timing (board, 10 pF on outputs)
========== ============================ ===== ======= ==========================================
ADC        adc_clk                      in    west    up to 25 MHz, asynchronous
ADC        adc_valid, adc_tag[3:0],     in    west    4 ns min, 18 ns max after adc_clk rises
           adc_data[15:0]
Host       host_clk                     out   east    core_clk / 8, forwarded
Host       host_valid, host_sync,       out   east    30 ns max after host_clk, changes on its
           host_data[7:0]                             falling edge
Ring       ring_clk                     in    south   up to 10 MHz, asynchronous
Ring       ring_en, ring_din            in    south   0 ns min, 50 ns max after ring_clk rises
Ring       ring_dout                    out   south   2 ns min, 40 ns max after ring_clk rises
TAP        tck                          in    south   up to 10 MHz, asynchronous
TAP        tms, tdi                     in    south   50 ns max after tck rises
TAP        trst_n                       in    south   asynchronous, active low
TAP        tdo                          out   south   50 ns max after tck falls, for a sample
                                                      on the next falling edge
Control    core_clk                     in    north   115 MHz (25 MHz in scan shift)
Control    rst_n                        in    north   asynchronous, active low
Control    test_mode, scan_en           in    north   static in each mode
========== ============================ ===== ======= ==========================================

Outside EXTEST every output pad shows the core's value. Under EXTEST the boundary
register drives host_clk, host_valid, host_sync, host_data and ring_dout instead, in every
reset but trst_n (section "Test access port").

In scan shift (test_mode = 1, scan_en = 1) adc_data[3:0] carry scan_in[3:0] and
host_data[3:0] carry scan_out[3:0], timed against core_clk with the same budgets. In scan
capture (test_mode = 1, scan_en = 0) core_clk also runs at 25 MHz (40 ns). In both test
modes core_clk replaces adc_clk and ring_clk inside the chip, and the TAP stays on tck.

ADC port
========

Each rising edge of adc_clk with adc_valid high delivers one word: a 16-bit signed
sample on adc_data and its channel on adc_tag. The 16 words of one sampling instant
come in tag order 0 to 15, and instants follow each other with no gap in the tag
sequence. The aggregate rate is at most 16 Mwords/s, so adc_valid is high on at most
16 of every 25 adc_clk cycles at 25 MHz. adc_clk may stop while adc_valid is low, also
right after the edge that delivers a word, because each word is written into the
capture FIFO at that edge.

The core side of the capture unit checks the tags. It keeps an expected tag e and a
flag that says whether it is inside an instant.

================================= =============================================================
Word received                     Outcome
================================= =============================================================
outside an instant, tag 0         accepted as channel 0, e = 1
outside an instant, tag not 0     dropped and counted
inside, tag = e                   accepted, e = e + 1; after tag 15 the instant is complete
inside, tag not e                 channels e to 15 of the started instant are completed with
                                  zero samples; the word is then taken as if outside an instant
================================= =============================================================

A started instant is therefore always carried through as 16 samples, and every channel
keeps one common sample index. The dropped-word count saturates at 4,095 and is read
back on the ring.

Words cross into the core through a 32-word FIFO. A word that arrives while the FIFO is
full is lost at the ADC side and is not counted. This cannot happen with a well-formed
stream, but it can with a stuck tag bit (design review, case 15). The tag checker sees
the gap as a tag out of order, unless whole instants were lost. After such a loss the host stream depends on when
the words arrived, so a testbench can only check that the chip recovers at the next
whole instant.

While the datapath is in reset, and during the memory clear that follows it, adc_valid is
ignored: words are discarded without being counted. After the clear, capture starts
outside an instant, so the first accepted word is the next tag 0. The clear writes 512
words, one per core cycle, and ends about 4.5 us after the datapath reset is released.
A source that wants a known first instant waits at least 6 us after the reset ends, and
gives at least two adc_clk edges with adc_valid low after the reset, which release the
ADC domain's reset synchronizer.

Host port
=========

host_clk is core_clk divided by 8: high for 4 core cycles, low for 4. host_valid,
host_sync and host_data change only on the core edge on which host_clk falls, so the
host samples them on the rising edge of host_clk. One byte is transferred in each
host_clk period in which host_valid is high. host_sync is high with the first byte of
each record. Records are sent back to back or with idle periods between them.

Symbol records wait in a two-record FIFO. A record that finds it full is lost, which
cannot happen in operation, because a strobe comes every 1,840 core cycles on average
and a record takes at most 21 host_clk periods (168 core cycles).

Symbol record, one for every processed strobe (4 bytes):

==== ===================================================================================
Byte Contents
==== ===================================================================================
0    bit 7 = 0; bits 6:0 = record sequence number, counting symbol records modulo 128
1    soft_i, signed
2    soft_q, signed
3    flags: bit 0 new delays applied at this strobe, bit 1 a sweep was dropped since the
     previous symbol record, bit 2 the timing loop output was clamped at this strobe,
     bits 7:3 zero
==== ===================================================================================

Delay record, sent right after the symbol record whose bit 0 of byte 3 is set (17 bytes):

===== ================================================================================
Byte  Contents
===== ================================================================================
0     8'h80
1-16  the delay now in use for channels 0 to 15, each sign-extended to 8 bits
===== ================================================================================

The sequence number restarts at 0 after each datapath reset. The host_clk divider is
reset by rst_n alone, so host_clk keeps running through a soft or BIST reset with full
pulses. When a datapath reset asserts, host_valid and host_sync go low at the next
falling edge of host_clk and stay low until the first record after the reset; the
record in progress is cut short, and the host discards a record that ends before its
length.

Register ring
=============

The ring is a 256-bit shift register on ring_clk. Boards chain up to four receivers,
ring_dout of one to ring_din of the next. Bits are numbered 0 to 255, and bit 0 is the
first bit in and the first bit out.

=========================== ===================================================================
Condition at a ring_clk     Action
rising edge
=========================== ===================================================================
ring_en = 1                 shift: bit i takes bit i+1, bit 255 takes ring_din; ring_dout
                            shows bit 0
ring_en = 0                 load the readback frame (configuration shadow in bits 223:0,
                            status in bits 255:224)
ring_en = 0, was 1 at the   also load the configuration shadow from bits 223:0 of the shift
previous edge               register (the end of a frame)
=========================== ===================================================================

A frame for a board of N receivers is N x 256 bits shifted with ring_en held high for
the whole frame, first the word for the last receiver in the chain. Each receiver
loads only the 256 bits that it holds when ring_en falls, so a frame that pauses
ring_clk keeps its data, and a frame must never drop ring_en before its end. At least
four ring_clk edges with ring_en low must come before each frame, after rst_n rises
and between frames: the first two release the ring's reset synchronizer, and the
readback is loaded on them. Shifts while the ring is in reset are ignored and ring_dout
is low. The new configuration reaches the core within 16 core cycles of the frame's
end, all fields together.

Frame fields (configuration bits are read back as written; status bits are read only,
and what a frame writes into them is ignored):

========= ================= ============================================================ =======
Bits      Field             Meaning                                                      Reset
========= ================= ============================================================ =======
0         soft_reset        1 holds the datapath in reset (see Resets)                   0
3:1       reserved          read back as written, no function                            0
7:4       ref_channel       reference channel, taken when a sweep starts                  0
31:8      phase_step        mixer NCO increment per sampling instant                     0
35:32     mf_shift          matched filter output shift, S = 8 + mf_shift                0
40:36     out_shift         combined symbol output shift                                 0
44:41     kp_shift          timing loop proportional shift                               0
48:45     ki_shift          timing loop integral shift                                   0
63:49     reserved          read back as written, no function                            0
223:64    taps              matched filter tap k (signed 10-bit) at bits 64+10k+9:64+10k 0
239:224   sweep_cycles      core cycles of the last complete sweep, from its start to    0
                            its last result, saturating (status)
251:240   drop_count        dropped ADC words, saturating (status)                       0
255:252   sweeps_dropped    sweeps aborted at their apply point, saturating (status)     0
========= ================= ============================================================ =======

The core takes a snapshot of the status fields when it copies the configuration at the
end of a frame, and the readback of the next frame shows it. The core's acknowledge of
the frame end returns to ring_clk through a two-stage synchronizer, and bits 255:224 are
loaded only once it has arrived, on the fourth ring_clk edge with ring_en low after the
frame (the third edge after the one that ends it). Until then those bits keep their last
value. The four idle edges that must come before each frame therefore load the new
snapshot. The status fields are cleared by a datapath reset. The configuration is cleared by
rst_n only.

Frames against the datapath resets
----------------------------------

soft_reset is a configuration bit like any other, so it takes effect when the core copies
the frame that carries it. The datapath reset asserts in the core cycle of that copy and
reaches the ADC domain at once. A frame with soft_reset = 0 releases it after two
core_clk edges in the core and two adc_clk edges in the ADC domain, and the memory clear
follows (section "Resets").

The ring and the core copy run on rst_n alone, so frames are taken normally while the
datapath is held by soft_reset or by a BIST run. Their configuration fields are in force
from the first cycle after the release. The datapath is released only when soft_reset is
0 and no BIST run is active, whichever of the two ends last.

The status snapshot follows the copies. The frame that sets soft_reset snapshots the
status before the reset, and the next frame reads it back. A frame copied while the
datapath is held snapshots zeros.

Test access port
================

The TAP follows IEEE 1149.1. trst_n resets it asynchronously, as do five tck rising
edges with tms high. The instruction register is 4 bits long, captures 0101, and after
reset holds IDCODE. It and the update stages load on the falling edge of tck. tdo is
enabled on the falling edge of tck in Shift-IR and Shift-DR and disabled on the falling
edge after them, so it is high impedance otherwise; it changes on the falling edge of
tck.

============== ======= ============================== ==========================================
Instruction    Code    Data register                  Action
============== ======= ============================== ==========================================
EXTEST         0000    boundary (52 bits)             output cells drive the output pads
SAMPLE/PRELOAD 0001    boundary (52 bits)             samples the pads, loads the update stage
IDCODE         0010    device identification (32)     captures 0x1A8C0001
MBIST_RUN      1000    bypass (1)                     Update-IR starts a memory BIST run
MBIST_STATUS   1001    MBIST status (123 bits)        captures the status below
BYPASS         1111    bypass (1)                     captures 0
other codes            bypass (1)                     as BYPASS
============== ======= ============================== ==========================================

The IDCODE is version 1, part number 0xA8C0 and manufacturer field 0x000, which the
integrator replaces with the assigned JEDEC code.

The boundary register covers every signal pad but those of the TAP and test_mode. It
has 52 bits: 40 observe-only cells (BC_4), one on each covered pad (28 input pads and 12
output pads), and 12 output cells (BC_1) that drive the output pads in EXTEST. Bit 0
(adc_data[0]) is nearest tdo, and bit 51 is the output cell of ring_dout. An output pad's
observe cell sits on the pin, below its output cell, so it captures what the pad is
driven with. The update stages load on the falling edge of tck in Update-DR. trst_n
clears the capture stage of every cell and the update stage of every output cell to 0,
and a TAP reset by tms leaves them as they are. Boundary scan holds only with test_mode
low. The BSDL of arx_chip gives the same order.

============ ====================================================================
Bits         Cells
============ ====================================================================
0 to 7       adc_data[0] to adc_data[7]
8            adc_clk
9            adc_valid
10 to 13     adc_tag[0] to adc_tag[3]
14 to 21     adc_data[8] to adc_data[15]
22, 23, 24   rst_n, core_clk, scan_en
25 to 46     host_clk, host_valid, host_sync, host_data[0] to host_data[7], each
             with its observe cell at the odd bit and its output cell at the even
             bit above it
47, 48, 49   ring_clk, ring_en, ring_din
50, 51       ring_dout observe cell, ring_dout output cell
============ ====================================================================

The BSDL names SAMPLE and PRELOAD as two instructions with the same code, as IEEE
1149.1-2001 allows.

MBIST status register (bit 0 is shifted out first):

============== ==========================================================================
Bits           Contents
============== ==========================================================================
0              done: the last run and the memory clear after it have finished (0 before
               the first run, and from the start of a run until its clear ends)
1              fail: some macro failed in the last run
2+11m          macro m failed
3+11m          failing port of macro m (0 = A, 1 = B)
12+11m:4+11m   first failing address of macro m, bit 4+11m is the address LSB
============== ==========================================================================

Macro numbers: 0 to 7 are the buffer macros (macro m holds channels 2m and 2m+1), 8 the
matched filter history, 9 the decimator state and 10 the SNR state. The status is kept
through a soft or BIST reset and cleared by rst_n. Bits 122:1 are valid only in a capture
in which done reads 1, since they change during a run without a synchronizer. The TAP
synchronizes done to tck, so done shows two tck edges after the clear ends.

Memory BIST
-----------

A run executes March C- (w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; r0) on port A
of all 11 macros together over 512 addresses, then on port B of the nine two-port
macros. A macro with fewer words skips the addresses it lacks. The March takes 10,240
core cycles plus setup, and the memory clear after it another 512 plus the release of the
datapath reset. done rises 10,763 core cycles after the run starts, and the status reads
done no later than 10,900 core cycles after Update-IR.

Update-IR of MBIST_RUN raises a request level, which falls at the next Capture-IR or
TAP reset. The core synchronizes it and starts a run on its rising edge, two to three
core cycles after Update-IR. From that cycle until the March ends the run holds the
datapath in reset, exactly as soft_reset does. Traffic is therefore cut as follows:

* ADC words are ignored from the start, and the capture FIFO is emptied.
* host_valid and host_sync fall at the next host_clk fall, cutting a record short, and
  the record sequence number restarts at 0 after the run.
* A running sweep is abandoned without a result and without counting a dropped sweep,
  and the status fields read zero after the run.
* The ring and the TAP keep working, and the configuration is kept.

When the March ends, the datapath is released two core_clk edges later (or when
soft_reset is cleared, if it is set). The memory clear then writes all 11 macros (about
4.5 us), and done rises in the cycle in which the clear ends. If soft_reset is set at the
end of the March or during the clear, done waits until it is cleared and a clear has run
to its end.

Capture takes words again from the cycle in which done rises, at the next tag 0, which is
before the TAP can read done. A source that wants a known first instant after a run
therefore sends no word from 10,700 core cycles after Update-IR until done reads 1.

A run and the clear after it are one operation, and a request that arrives during either
is ignored rather than queued. For example, a tester that loads MBIST_RUN again as
soon as a capture reads done gets a complete new run, while one that loads it about
10,500 core cycles after the first Update-IR, in the clear, gets no second run and reads
done as usual.

============================================ ==================================================
Request                                      Outcome
============================================ ==================================================
MBIST_RUN during a run                       ignored; the run in progress goes on
MBIST_RUN during the memory clear of a run   ignored; done rises when the clear ends
MBIST_RUN after done has risen               a complete new run starts
MBIST_RUN during any other memory clear      the run starts at once; the clear starts again
                                             after it
MBIST_RUN while soft_reset is set            the run starts; the clear, and done with it,
                                             wait for soft_reset to be cleared
TAP reset (trst_n or tms) during a run       the run goes on; its status is read later
rst_n during a run                           the run stops, and the status is cleared
rst_n while the TAP still holds MBIST_RUN    no run; the request is cancelled (see below)
============================================ ==================================================

The request level is held in the TAP, which rst_n does not reset. rst_n cancels a pending
request, because the core's edge detector leaves reset with the level marked as seen. A
level that is still high when rst_n is released starts nothing, and a run needs a new
Update-IR of MBIST_RUN after the release. Its Capture-IR lowers the level, and its
Update-IR raises it again as a new request.

Correlator partition
====================

The partition arx_xcorr runs on the core clock and the datapath reset. Every port is
registered on both sides, and its signals are only seen by arx_sweep at the top level.

============================================= ===== ====== ==================================
Port                                          Dir   Bits   Meaning
============================================= ===== ====== ==================================
clk, rst_n                                    in    1, 1   core clock, datapath reset
test_mode, scan_en, scan_in                   in    1,1,4  scan control and chain inputs
scan_out                                      out   4      chain outputs
xc_valid                                      in    1      a sample pair is present
xc_first, xc_last                             in    1, 1   first and last pair of a pass
xc_ref, xc_test                               in    16, 16 reference and test samples ({Q, I})
xc_lag_base                                   in    6      signed lag of lane 0, taken with
                                                           the first pair
xc_channel                                    in    4      test channel, taken with the first
                                                           pair
xc_delay_valid                                out   1      one-cycle pulse with a result
xc_delay_channel, xc_delay_lag, xc_delay_peak out   4,6,16 result, held until the next one
xc_busy                                       out   1      a pass or its search is in progress
============================================= ===== ====== ==================================

A pass is the pairs from one with xc_first to one with xc_last, and cycles with xc_valid
low may fall anywhere between them. Lane j sums the products for lag xc_lag_base + j as
the design plan gives them (section "Receive chain arithmetic", "Delay sweep"). After
the last pair the partition searches the LANES sums in lag order and keeps the channel's
best metric. The first pair of a pass with lag base -32 starts the best afresh, as a
reset does, and the next lag compared then replaces it whatever its metric. The pass
with lag base 32 - LANES (26 at 6 lanes) reports it. xc_delay_valid rises at the
8 + LANES clock edge after the one that takes the last pair (the 14th at 6 lanes), and
xc_busy falls at that edge. xc_busy rises at the edge after the one that takes the
first pair.

A first pair always starts a new pass. It cancels a search still running and any last
pair still in the lane pipeline, so that pass reports nothing. This is how a sweep
aborted at its apply point is dropped. Lags that a cancelled search has already compared
may still count toward the channel's best metric. A first pair taken at the edge at
which xc_delay_valid rises leaves that result, while one taken at an earlier edge
cancels it. After a reset the next pair must be a first pair.

Resets
======

============= ======================================= ==========================================
Reset         Scope                                   Ports while asserted
============= ======================================= ==========================================
rst_n         everything but the TAP; configuration,  adc_valid ignored, ring shifts ignored
              BIST status and host_clk divider        with ring_dout low, host_valid low,
              cleared                                 host_clk low
trst_n        the TAP and the boundary register       tdo high impedance, output pads back to
                                                      the core's values
soft_reset    datapath in the core and ADC domains    adc_valid ignored, host_valid low after
              (capture, mixer, decimator, filter,     the next host_clk fall; ring and TAP
              buffer, sweep, partition, detector,     unaffected
              SNR, timing, host record logic)
BIST run      as soft_reset                           as soft_reset
============= ======================================= ==========================================

Every reset asserts asynchronously. rst_n, soft_reset and the BIST run reach each clock
domain through a synchronizer of its own, which releases on the second rising edge of
its own clock after the reset is removed. The TAP has no synchronizer, and trst_n should
be released with tms high, so that the controller stays in Test-Logic-Reset whichever
tck edge sees the release.

On leaving any datapath reset the 11 macros are written with zeros through their BIST
ports (512 core cycles), with adc_valid still ignored. Then the first sweep waits for an
anchor with at least 384 samples written, and strobes are processed from the first one
whose reads reach only written samples (design plan, section "Receive chain
arithmetic").

A reset of one domain alone
---------------------------

============================= ==================================================================
Domain in reset               What the other domains see
============================= ==================================================================
TAP (trst_n or five tms       Nothing but the end of EXTEST. A BIST run goes on, and one
high)                         requested by an MBIST_RUN still in the TAP is not repeated.
Datapath (soft_reset or a     The ring, the TAP, the configuration, the BIST status and the
BIST run)                     host_clk divider go on. The ADC domain is reset with the core
                              datapath, so both FIFO pointers restart together.
ADC domain with adc_clk       Its synchronizer stays in reset until two adc_clk edges come.
stopped                       The core side releases and runs the memory clear meanwhile,
                              and sees an empty FIFO until the ADC side releases.
Ring domain with ring_clk     Its synchronizer stays in reset until two ring_clk edges come,
stopped                       so the first two edges of any frame would be lost (design
                              review, case 12). The core keeps the configuration it has.
============================= ==================================================================

rst_n is the only reset of the ring and core domains, and they are always reset
together. A frame in progress when rst_n asserts is lost, and ring_dout goes low.

The first access after each reset
---------------------------------

=========== ===========================================================================
Reset ends  First access that is taken
=========== ===========================================================================
rst_n       The TAP at any time, since rst_n does not reach it. A ring frame after at
            least four ring_clk edges with ring_en low. An ADC word from the next tag 0
            after the memory clear, at least 6 us after the release and after two adc_clk
            edges with adc_valid low. The first host record after the first processed
            strobe.
trst_n      The first tck rising edge: with tms low it leaves Test-Logic-Reset.
soft_reset  The ring at every edge throughout. ADC words as after rst_n.
BIST run    As after soft_reset, with the limit on ADC words in section "Memory BIST". The
            status can be read from the capture that reads done.
=========== ===========================================================================

An MBIST_RUN loaded while rst_n is low is cancelled like any other pending request, and
the tester loads it again after rst_n rises.

Shared resources
================

The table gives the outcome wherever two requests can meet on one address or resource
in the same cycle.

============================ ==============================================================
Resource                     Outcome when requests meet
============================ ==============================================================
Buffer macro port A          the detector (even channel) wins, then the writer, then the
                             correlator reference stream; a refused writer waits in its
                             holding register, at most two cycles, since the detector holds
                             a macro's ports for two cycles at each strobe; a refused
                             correlator pair stalls the stream for that cycle
Buffer macro port B          the detector (odd channel) wins, then the correlator test
                             stream
A correlator pair            the reference read (port A) and the test read (port B) are
                             granted together or not at all, so a stall never splits a pair
Writer holding register      holds one word; a new word never arrives before the held one
                             is written, since words come at most one per 16 cycles
Buffer word written and read the sweep and detector never read a word being written: the
in one cycle                 newest reads are A - 9 and s - 9
SNR macro                    the detector's weight reads (four, after each strobe) come
                             first, then a pending state write, then a state read, then a
                             weight word write; each update touches one channel's words, so
                             the order of updates changes no result
Decimator macro              one user, the decimator, whose reads and write-backs take
                             fixed phases of its own schedule; no conflict
Matched filter macro         write port A, read port B; a sample is written before it is
                             read
Macros during BIST or clear  the BIST ports win over every functional request, and none is
                             made, since the datapath is in reset then
Configuration fields         the whole frame is copied in one core cycle, so the datapath
                             sees all fields change together; ref_channel is taken when a
                             sweep starts, and a sweep running at the copy keeps the old one
Ring frame and soft_reset    see section "Register ring", "Frames against the datapath
                             resets"
MBIST_RUN and traffic        see section "Test access port", "Memory BIST"
Boundary register and pads   under EXTEST the output cells win over the core at the output
                             pads, in every reset but trst_n; the core runs on unseen
============================ ==============================================================
