=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked
from the requirements and the plan alone. A second review of the plan added cases 8 to
12, case 13 came from the first bench runs, and a review of the changed plan after the
first placement added cases 14 to 21. Cases 22 to 24 came from the first full pass to
sign-off (runs 7 and 8), cases 25 and 26 from the reports of run 8, case 27 from the partition's own bench and
case 28 from the board bench. A review of the clock-gating design of release 1.2, from
the requirements and the plan alone, added cases 29 to 34, case 35 came from the
first bench run of the gated RTL and case 36 from its first clock tree. Cases 37 to 40
are faults found at the ports and in the flow of the gated RTL, and a review of the
repaired capture and partition, from the requirements and the plan alone, added cases
41 to 44, cases 45 and 46 came from the top's global route in run 20 and its trials, cases 47 and 48 from run 22's GDS, read with the kit's decks outside sign-off, and cases 49 to 51 from run 23's sign-off and own checks and run 24's. Each row gives the failing case, its
severity, the fix that is now in the plan or the specification, the test or run that
covers it, and what that test or run showed on the design at the commit that the README
names.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 22 16 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - A sweep window ending at A - 8 needs test samples up to A + 23 at lag +31. At 8
       lanes the first channel's last pass runs 1,841 to 2,104 cycles after the anchor,
       when only A + 4 is written, so 19 of 256 products use samples 512 older, and some
       reads meet the word being written on the other port.
     - serious
     - Window A - 295 to A - 40. The newest read is A - 9 and the oldest A - 327, at most
       421 samples behind the write index.
     - Bench run delays_edge (channels at +31 and -32, delay record and host stream
       compared bit for bit); the model asserts that no read is newer than A - 9.
     - delays_edge passes with channels at +31, +30, -31 and -32; the model's assertion
       holds in every case.
   * - 2
     - No reset clears the SRAMs. The CIC integrators stay unknown in a four-state run,
       the recursive SNR estimate never forgets a random start, and the first sweeps and
       strobes read words never written.
     - serious
     - On leaving any datapath reset the 11 macros are written with zeros through their
       BIST ports (512 cycles) while adc_valid is ignored. The first sweep waits for an
       anchor with 384 samples written, and strobes are processed from s = 74.
     - Four-state Icarus reset simulation, gatesim from random starts and all ones, the
       bench's access in the first cycle after each reset.
     - Every bench run starts from the clear and passes. The four-state Icarus reset
       simulation (make reset-sim) finds no control output unknown after reset, and
       fails as it should with the resets left out. Gate-level runs are not made yet.
   * - 3
     - The soft and BIST resets did not reach the ADC domain. A read pointer reset alone
       jumps several Gray bits, and capture resumes on whatever tag arrives, so channels
       trail by a quarter of a decimated sample.
     - serious
     - Both resets reach the ADC domain through its own reset synchronizer, so the two
       FIFO pointers reset together. Capture restarts at the next tag 0 and counts
       dropped words.
     - Bench runs reset_soft and reset_bist with the ADC running, and tag_error.
     - reset_soft and reset_bist pass bit for bit after the reset; tag_error passes
       with drop_count 72.
   * - 4
     - A delay update corrupts one symbol: the held previous sample was taken at the old
       delay, so a step from +31 to -32 multiplies samples 59 apart at full weight.
     - serious
     - A channel whose delay changes at a strobe gets zero weight in the sum and in the
       timing error at that strobe, and its SNR state is not updated.
     - Bench run drift, compared bit for bit with the model.
     - drift passes with four delays changing at one applied set.
   * - 5
     - At 6, 7, 9 or 10 lanes the last pass ran past +31, which wraps to -32 in the 6-bit
       lag field.
     - serious
     - ceil(64 / LANES) passes; the last starts at 32 - LANES and overlaps the one before
       it, and a lag met twice keeps the lower lag on a tie.
     - Model check over LANES 6 to 10 (model/check_model.py); bench at the chosen LANES
       with a channel at +31.
     - check_model.py gives the same delays and host bytes for LANES 6 to 10 (44 of 44
       checks); the bench runs at 6 lanes.
   * - 6
     - New delays took effect at the next strobe after the sweep ended, a cycle count
       that includes stalls, so the host stream depended on the adc_clk phase.
     - serious
     - New delays apply at the first processed strobe at or after sample A + 112; a sweep
       still running then is dropped and flagged.
     - Bench runs workload and adc_slow give the same host stream at 25 and 20 MHz.
     - adc_slow gives the workload's host stream at 20 MHz.
   * - 7
     - The output pads' Liberty caps their pins at 2.1 pF against the 10 pF board load,
       so the electrical check fails on all 13 outputs although timing closes.
     - minor
     - Each output pad's outside pin is listed under [[timing.macro_pin]] and held to the
       range of its delay tables, which reach 15 pF.
     - Sign-off electrical check of the first full run.
     - Not run yet: needs the full sign-off.
   * - 8
     - Tags 0 to 6 of a decimating instant arrive, then tag 9. Channels 0 to 6 are in the
       decimator and 7 to 15 are not, so the buffer writer either pairs samples of
       different instants or leaves old words in place.
     - serious
     - A started instant is always completed as 16 samples, with zeros for the missing
       tags, before capture accepts another tag 0.
     - Bench run tag_error at each decimation phase, against the model.
     - tag_error passes, with faults at all four phases.
   * - 9
     - A soft or BIST reset clears the host_clk divider in mid-pulse, so the host sees an
       8.7 ns high pulse, and host_valid can change 8.7 ns before a rising edge.
     - serious
     - The divider is reset by rst_n alone. The datapath resets change host_valid,
       host_sync and host_data only on the core edge where host_clk falls.
     - Bench runs reset_soft and reset_bist check host_clk pulse widths and that
       host_valid falls only with host_clk.
     - reset_soft and reset_bist pass; every run checks host_clk's pulse widths and
       that the host outputs change only as host_clk falls.
   * - 10
     - Scan capture (test_mode 1, scan_en 0) was never timed, although it clocks the ADC,
       ring and core trees together and captures functional paths between them.
     - serious
     - A capture mode with a 40 ns core_clk on every muxed branch is added to the
       constraints and to both sign-off configurations, with setup and hold at both
       corners.
     - Sign-off timing in mode capture.
     - The constraints and the early sign-off check pass in capture mode; setup and
       hold on propagated clocks wait for the clock trees.
   * - 11
     - The event that loads the ring's shadow was undefined. Loading every 256 shifts gives
       the first chip of a four-chip ring the fourth chip's word.
     - serious
     - The shadow loads once, at the ring_clk edge where ring_en is first seen low after a
       frame, and ring_en stays high for the whole board frame.
     - Four-chip ring run of the board script; bench ring configuration and readback.
     - The bench's ring frames, including one paused mid-frame, load and read back; the
       four-chip board simulation is not built yet.
   * - 12
     - With ring_clk stopped while rst_n rises, the ring's reset synchronizer swallows the
       first two edges of the first frame, so every chip loads a frame displaced by two
       bits.
     - serious
     - At least four ring_clk edges with ring_en low must come after rst_n rises and
       before each frame; the readback is loaded on them.
     - Bench runs with ring_clk stopped through reset (reset_rst).
     - reset_rst stops ring_clk through rst_n, gives exactly four idle edges and
       passes.
   * - 13
     - A tag fault on a decimating instant is completed with up to 15 zero samples at
       8 decimator cycles each, about 120 cycles in which the capture FIFO is not read.
       The next instant's words arrive in a burst at 25 Mwords/s, and a 16-entry FIFO
       lost two words (drop_count 97 against 72).
     - moderate
     - The decimator overlaps the reads of one input with the write-back of the one
       before (80 cycles per instant on average, against 92), and the FIFO holds 32
       words.
     - Bench run tag_error, with faults at every decimation phase.
     - tag_error passes with the 32-word FIFO.
   * - 14
     - The floorplan was drawn for a 2,000 um core. Scaled to 2,328.48 um, the buffer
       columns (fixed macro stacks) end at y 1,274 while the partition starts at y
       1,380, so the spine's top no longer meets the partition's pins.
     - moderate
     - Core sized from the synthesized design for 53%. The band is left open: the
       partition's 84 signal pins all stand on its south edge, and the placer fills the
       band with the logic that they meet.
     - Run 4 placement, check-floorplan; scripts/partition_pins.tcl on the final top
       with sign-off's slow SPEF, and the global route's congestion report.
     - Closed on run 13a, as costing nothing: the band runs from the top of the west
       buffer column (y 1,637.3 um) to the partition (y 1,742.6 um); every net at a
       partition pin reaches its farthest pin within 92 um, and the least setup slack
       through any of them is +2.509 ns (rst_n; the functional outputs +6.122 ns or
       more). The global route has one overflow (one track), at (1,433, 1,332) um
       between buffer macros 2 and 3, outside the band.
   * - 15
     - A stuck ADC tag bit (adc_tag[3] low) breaks every second instant, so each 8
       words make one instant of 16 samples. The decimator then needs 160 cycles per
       115 of input, the capture FIFO fills in about 800 cycles, and what happens to
       the word that finds it full is not specified.
     - moderate
     - Specified in the interface specification: a word that finds the FIFO full is
       lost and not counted, and the host stream then depends on arrival times.
     - Bench run tag_error, its tag_stuck part: adc_tag[3] held low over 8,192 words,
       then tag 8 read as tag 0 over 12,288 words.
     - Closed: the records keep their specified form, drop_count reads 1,595 of the
       7,168 words with a non-zero tag, and the next whole instant is taken (bench on
       the RTL of run 11).
   * - 16
     - tdo changes on the falling edge of tck, and a 50 ns output budget at 10 MHz
       leaves nothing before the next device's rising-edge sample, so two chips in one
       JTAG chain break the second one's 50 ns tdi budget.
     - moderate
     - To be taken to the customer: the edge that the 50 ns is counted to, and a
       maximum tck-to-tdo figure. The design assumes that the board samples tdo on
       the falling edge of tck, as the integration notes state.
     - Sign-off timing of tdo against the falling-edge sample.
     - Open (outside the project).
   * - 17
     - The ring's budgets are maxima (40 ns out, 50 ns in), so no minimum delay checks
       hold between two chips on the board, whose margin is then the difference of
       their clock insertion delays plus board skew.
     - moderate
     - Specified in the interface specification and the integration notes: ring_dout
       changes no earlier than 2 ns after ring_clk rises at the pad, and ring_din and
       ring_en need no hold time, which leaves 2 ns for the board's ring_clk skew
       between neighbours. flow/arx_chip.sdc holds both (output delay -2.0 min, input
       delay 0 min, the least that the specification's ring budget allows).
     - Sign-off hold at every corner, func mode.
     - Closed on run 12: built with these constraints, sign-off's sdc check passes and
       hold meets at every corner and mode (worst +0.069 ns).
   * - 18
     - Done is set when the March ends, and the memory clear runs about 500 cycles
       longer. A tester that loads MBIST_RUN again as soon as it reads done starts a
       run inside the clear, which is undefined.
     - moderate
     - arx_mbist sets done at the end of the clear that follows a run (about 10,760
       cycles, inside 12,000) and ignores a start from the run's first cycle until
       then, so an MBIST_RUN loaded during the run or the clear is lost.
     - Bench runs mbist, mbist_reload (MBIST_RUN loaded again on done, once in
       mid-run and once in the clear), mbist_fault and reset_bist.
     - Closed on the RTL: done reads 10,836 cycles after Update-IR in every run, a
       load on done starts a second passing run, and loads during the run and the
       clear are ignored. The same bench fails on the RTL of run 10.
   * - 19
     - A square 64-lead QFN has 16 leads a side numbered counter-clockwise seen from
       above; the pad ring has 24, 10, 15 and 13 pads a side numbered clockwise, so the
       BSDL's pin map follows no package outline.
     - moderate
     - To be taken to the customer with the package outline; the pin numbers then
       follow it. The design uses the proposed lead map of doc/pad_list.csv, which the
       BSDL and the integration notes give.
     - make pad-list-check; the board bench checks the BSDL's pin map against the list.
     - Open (outside the project).
   * - 20
     - With adc_clk stopped through a reset and restarted with tag 0 on its first edge,
       the ADC domain's reset synchronizer releases only on the second edge, so that
       instant is lost.
     - minor
     - Two adc_clk edges with adc_valid low are required after any reset (interface
       specification, ADC port).
     - Specification.
     - Fixed in the specification.
   * - 21
     - A soft or BIST reset clears the status fields at a time unrelated to ring_clk,
       while idle ring_clk edges load them without a synchronizer.
     - minor
     - None needed: the ring reads a snapshot that the core takes only when it copies a
       frame, and that only rst_n clears, which resets the ring as well.
     - Reading of arx_ring against the case.
     - The case does not arise in the design as built.
   * - 22
     - The core ring reaches the supply pads only on the west and east sides. The six
       core supply pads on the north and south sides feed the core along the pad ring's
       own rails, with no strap of the grid to judge against the LEF's DC limits.
     - moderate
     - flow/pdn_chip.tcl adds a vertical pair at every north and south core supply
       pad after pdngen: VSS on TopMetal1 from the inner ring to the pads' VSS rail,
       VDD on TopMetal2 from the outer ring over it to the VDD rail behind.
     - make pad-currents on the routed top.
     - Closed: every one of the 10 core supply pads passes, the worst strap at 7.5% of
       its DC limit (run 10).
   * - 23
     - Synthesis merges the BIST enable registers of the eight buffer macros (for
       example bist_a_men_q) into one, which then drives the BIST pins of all eight
       macros across the die. The keep attribute on the wrappers' registers does not
       stop the merge.
     - serious
     - The keep in flow/synth.tcl selected $dff and $adff cells, while read_slang
       gives asynchronous-reset registers as $aldff, so it reached none. It now takes
       every flop type, splits the wrappers' registers into bits and keeps each bit,
       since a keep on a wide cell is lost when later passes split it.
     - Sign-off slack, func, slow corner; make macro-slack.
     - Enables fixed in synthesis: every wrapper keeps its own BIST enable registers
       (run 10: no enable pin below 0 ns). The BIST address and data registers still
       merged, and the broadcast address missed setup by 0.454 ns at buffer macro 0
       (run 10). Every wrapper now keeps its BIST address registers and one BIST data
       register a port (marked keep in the RTL, the word spread from that bit at the
       pins), and the buffer macros keep their write data registers apart, for 407
       flops more (8,140 to 8,547 after synthesis). To be measured on run 11.
   * - 24
     - The sign-off command's rtl check finds 1,013 of 9,610 registers of the top whose
       next state in the final netlist differs from the RTL over random cycles (the
       detector's nibble products among them), while the bench passes on the RTL and
       on both netlists from random starts.
     - serious until explained
     - First cause, a naming fault: synthesis joined the write ports of each 8-entry
       register array into two 52-bit words, so the flops named nibble_re_low[1][0..51]
       held entries 4 to 7. flow/synth.tcl now maps arrays to flops word by word right
       after proc. Run 9 still reads 1,020 of 9,684 registers, of which 3 differ
       (u_bufbank.ref_macro_1, u_bufbank.test_macro_1, u_sweep.state) and 1,017 are
       unmatched. Second cause: synthesis merges equal flops across modules. The buffer
       bank's port_b_busy[m] has the same D, clock and reset as the detector's
       request_en[m], and equal requests of macros 2k and 2k+1 merge too, so 16 flops
       become 4 under a name that no RTL register has. The registers that read the pair
       grant then have no partner. The eight macro wrappers' data and BIST registers
       merge the same way (1,427 RTL registers in all). A co-simulation of the RTL
       against the synthesized netlist in Verilator, comparing 8,115 named flops every
       core cycle over every bench case and three random runs of 100,000 to 400,000
       cycles, found no difference (a run outside the project's checks, not kept in the
       repository). A difference shows only from a state that reset
       never gives (port_b_busy apart from its twin). Listing the merged registers as
       retimed left 829 registers open, so the check's settings are no answer. The
       duplicate port_b_busy is removed (port B's state is det_b_en itself), and the
       wrappers' BIST and write data registers are kept (case 23), for run 11.
       Run 11 still read 822 of 9,025. Third cause, found in run 11's synthesis log:
       Yosys recoded the BIST controller's 2-bit mode and the TAP's 4-bit state to
       one-hot registers, and the check, which steps both designs from random register
       states, finds codes in them that the RTL's encoding has no counterpart for. The
       BIST datapath that the mode controls made up most of the 822. flow/synth.tcl runs
       synthesis with -nofsm from run 12, and the netlist keeps the RTL's encodings.
       Run 12's check leaves one register undecided by proof (u_detector.low_re[16]),
       which rests on its random runs, and 16 low bits of the matched filter's rounding
       registers that synthesis removed. The release run's check found no register apart and
       failed only on the pending row that no longer had a failure under it; with the row
       removed, ``signoff run --only rtl`` on run 12's databases passes.
     - Sign-off rtl on arx_chip; RTL against netlist co-simulation.
     - Closed on run 12 (sign-off rtl passes; one compare point rests on random runs).

   * - 25
     - The detector's align enable drives about 520 flops (the held samples and the
       align registers) from one register; in run 8 its buffer tree of weak cells took
       7 ns and missed setup by 0.896 ns on 60 endpoints.
     - serious
     - The enable is registered in eight copies marked keep, each enabling a quarter of
       the held samples or of the align registers. The latency does not change.
     - Sign-off slack, func, slow corner; bench.
     - Bench passes; to be measured on run 9.
   * - 26
     - The ring's readback loads the core's status snapshot into bits 255:224 on
       ring_clk with no synchronizer and no qualifier, relying on the snapshot settling
       40 ns after the frame end. The crossings check finds 32 crossings that follow
       no scheme.
     - moderate
     - The core's acknowledge of the frame end (toggle_seen) returns through an
       arx_sync to ring_clk, and bits 255:224 are loaded only while it matches the
       frame toggle. With the four idle edges that a frame needs before it, the
       readback shows the snapshot of the last frame end, as before.
     - Sign-off crossings; bench and board simulation.
     - Bench passes; to be measured on run 9.
   * - 27
     - At the partition's ports, a first pair that comes one to three cycles after the
       last pair of a pass does not cancel that pass's search: the old last pair is
       still in the lane pipeline, so its search runs, xc_busy falls during the new
       pass and a result can mix the two passes. arx_sweep always waits for xc_busy
       to fall, so the top never does this.
     - minor
     - A first pair clears the last-pair flags still in the lane pipeline.
     - Partition bench, run adjacent.
     - Bench passes on the RTL.
   * - 28
     - The MBIST request level sits in the TAP, which rst_n does not reset. Every
       release of rst_n after an MBIST_RUN, with no Capture-IR or TAP reset since,
       starts a new BIST run and holds the datapath about 89 us longer.
     - moderate
     - The request synchronizer is no longer reset by rst_n, and the edge detector
       after it leaves reset with the level marked as seen, so rst_n cancels a request
       still held in the TAP and only a new Update-IR of MBIST_RUN starts a run.
     - Bench runs mbist_reload (rst_n after a run with MBIST_RUN still held) and
       mbist_fault (rst_n in mid-run, MBIST_RUN loaded while rst_n is low).
     - Closed on the RTL: no run follows the release of rst_n, and the status reads
       zero. The same bench fails on the RTL of run 10.
   * - 29
     - The BIST collars were planned as a third gated group of 385 registers. Flat
       synthesis merges the eleven collars' equal bus pipelines, so the netlist holds
       147 collar registers, under the plan's 200, worth about 1.3 mW. One gate would
       drive sinks beside all eleven macros and could not sit at the root of one branch.
     - moderate
     - The collars stay on the free-running tree. Groups are counted from release
       1.1's netlist.
     - The power breakdown record (register counts by unit).
     - Two groups are gated, the detector and the core copy.
   * - 30
     - The top's scan stitch traces each flop's clock to one of four roots and stops on
       any other, so every flop behind a new gate stops the placement stage. The plan
       did not say where gated flops go in the chain, and a chain that ends on a gated
       flop brings the gate into the port skew of the scan outputs.
     - moderate
     - Flops rooted at a gate form a group of their own. On each chain they follow the
       partition's segment, the free core flops come after them through one lockup, and
       every chain ends on a free core flop beside its output pad.
     - make place-chip; make scan-sim-chip on the final netlist; sign-off clocks.
     - Run 19: four chains of 2,399 flops with 34 lockups, each flushed on the final
       netlist, ending on the four host data registers. The lockups into the free core
       stood beside the capturing flop and read 327 ps of clock slew, so they now stand
       beside the launching flop (57.5 ps at the tree stage of a trial build).
   * - 31
     - The plan did not say how the gated branches are balanced against the free tree.
       Three paths of small margin change clock: the removal at the fast corner from
       soft_reset_reg (bit 0 of the core copy) into the datapath reset synchronizer
       (0.420 ns in release 1.1), the detector's request registers into the buffer
       macros' falling-edge input registers, and the read registers into the gated
       detector stages at the fast corner.
     - moderate
     - The plan states the acceptance: the core tree's skew within release 1.1's, port
       registers within the port skew window, hold met after repair, and the gating,
       removal and macro-path items of sign-off.
     - Sign-off slack (gating, removal, hold), clocks and make macro-slack on the gated
       build.
     - Run 19: slack 60 of 60 items (hold +0.023 ns), port skew 0.298 ns in func, 0.611
       ns in shift and 0.872 ns in capture. make macro-slack has one group under 0.4 ns
       (A_MEN of buffer macro 5, 0.352 ns), listed in signoff/pending.
   * - 32
     - Some enable terms are redundant and give mutants that survive by construction:
       the core copy loaded on copy behind a gate enabled by copy, and a collar enable
       term that is high only when the mode already opens the gate. strobe | window
       cannot be told from strobe ^ window, because a strobe never falls inside a
       window.
     - minor
     - The core copy's own load condition is removed, and the collar gate is dropped
       (case 29). Survivors that remain are argued in the plan, section Test.
     - Sign-off mutants on the gated RTL.
     - arx_chip 30 of 30 and 19 of 20; the one survivor is mutant 94 of release 1.1,
       and no gate pin survives.
   * - 33
     - The plan's saving of about 30 mW rested on RTL bit counts and had no record of
       the breakdown by unit behind it.
     - minor
     - The power breakdown record gives each unit's share of release 1.1's power from
       sign-off's instance table, with register counts and load duty. The detector
       draws 31.6 mW of the 102.9.
     - Sign-off power on the gated build.
     - Run 19: 67.42 mW, the detector's share 1.25 mW.
   * - 34
     - Three statements of the plan were wrong or ambiguous: every enable leaving from
       the gate's own unit (the strobe comes from arx_timing), the TAP listed on the
       core tree (it runs on tck), and count returning to 0 in cycle 73 (the edge at
       the end of cycle 73 must still pass, since it clears the last product valid).
     - minor
     - Reworded. The RTL keeps the window open through cycle 73.
     - make latency; bench workload.
     - 18 cycles for all 147 strobes, and the bench passes, on the RTL.
   * - 35
     - With the detector gated on strobe or window alone, bench run delays_edge failed
       at byte 9 of the host stream: the datapath reset was held from power-up with no
       falling edge, so in simulation the gated registers never took their reset values
       (idle came up 0) until the gate first opened, and the first strobe's reads went
       to address 0.
     - serious
     - Each gate is also open while its unit's reset is asserted, so every register
       sees clock edges in reset as before.
     - Bench, all runs; gate-level runs from random starts.
     - Bench 18 of 18 on the RTL; gate-level runs 24 of 24 on run 19's synthesized and
       final netlists, from three random starts and from all ones.
   * - 36
     - On the first clock tree of the gated design (run 19) each gate hung on a leaf
       of the register tree with its own branch below it, and the tree builder's latency
       balancing added no delay buffer. The detector's registers came 1.75 ns after the
       free ones at the slow corner, the core clock's skew read 3.9 ns, and repair after
       the tree left setup at -0.767 ns with 1,733 buffers, against -0.853 ns and 411 in
       release 1.1.
     - serious
     - After the tree is built, each gate's clock pin moves up to the net whose arrival
       brings its registers' mean latency nearest the free registers' (the root net of
       the register tree for both gates), before repair.
     - The tree stage's gate report (5_cts_gates.rpt); sign-off clocks and slack.
     - On that first tree the move left the detector 0.18 ns and the core copy 0.08 ns
       after the free registers. Run 19 is built with it.

   * - 37
     - A board that stops adc_clk low right after the edge that takes tag 15 of an
       instant whose sample completes a strobe got that strobe's symbol record only
       when adc_clk ran again, because the word waited in the pin registers for one
       more edge before the FIFO took it.
     - serious
     - The FIFO entry and its write pointer are written at the edge that takes the
       word from the pins. The ring and the TAP were read for the same cause and need
       no further edge for any transfer.
     - Bench run adc_slow, whose second part stops adc_clk for 40 us after such a word.
     - Fails on 675d0e5 (32 of 36 host bytes after 4,606 core cycles), passes on
       52eccc6 (record complete 262 core cycles after its last word).
   * - 38
     - At the partition's ports, a -32 pass whose search is cancelled before its first
       compare left the previous channel's best (or the power-up value after a reset)
       in the next result: channel B reported channel A's peak 16,384 instead of 1.
     - serious at the partition's ports, not reached from the top
     - The first pair of a -32 pass and a reset set a flag that makes the next compared
       metric replace the best.
     - Partition bench run fresh_start.
     - Fails on 675d0e5, passes on 4c00580, at LANES 6 to 10.
   * - 39
     - A first pair taken at edge 7 + LANES after a last pair, with xc_busy still high,
       let that pass's result through at the next edge.
     - moderate, not reached from the top
     - The result is gated by the pass start of its cycle.
     - Partition bench runs cancel_edges (every edge from 1 to 8 + LANES) and cancel.
     - Both fail on 675d0e5 and pass on 4c00580.
   * - 40
     - The partition's final timing views and the hand-off Liberty of both levels were
       written after an extraction that was never read into the timer, so their arcs
       had no wire parasitics. The hand-off SPEF carried the nominal capacitance at
       every corner.
     - serious
     - One step extracts, writes the SPEF with sign-off's capacitance scale for the
       corner (1.12, 1 and 0.88) and reads it back, for the views, the hand-off, the
       final reports and the flat checks.
     - Top sign-off with the partition's new views (levels, slack); make handoff.
     - Partition run 20 reads 2.213 ns of setup slack without wires and 1.091 ns with
       the unscaled extraction read back. Top results in the run 20 record.
   * - 41
     - A -32 first pair taken while the previous pass's search still runs: a compare of
       that search landing after the first pair could become the new channel's first
       best.
     - moderate
     - None needed. The compare at the edge that takes in the first pair goes before
       the flag is set, and that edge clears the search pipeline, so no later compare
       of the cancelled search exists.
     - Partition bench runs fresh_start (gaps of 1 to 6 edges) and cancel_edges.
     - Pass on 4c00580.
   * - 42
     - A sweep aborted in mid-pass leaves xc_busy high with no last pair to come, and a
       sweep aborted while its last result is due still gets that result.
     - serious if the sweep waited for xc_busy before a sweep's first pass
     - None needed. arx_sweep starts a sweep's first pass without waiting for xc_busy
       and takes results only while a sweep is running.
     - Bench runs workload and drift, which abort sweeps (sweeps_dropped).
     - Pass on 4c00580. Found by reading arx_sweep, no run aimed at the two edges.
   * - 43
     - With the pin registers gone, a FIFO entry changes at the same adc_clk edge as
       its pointer, so the entry's path into the core must settle before the core can
       see the pointer.
     - moderate
     - None needed. Entry and pointer already changed at one edge before, the pointer
       takes at least one core period through its synchronizer, and every adc_clk to
       core_clk path is bounded to 8.695 ns in the constraints.
     - Sign-off slack and crossings.
     - Results in the run 20 record.
   * - 44
     - Left open from the same review: the plan's sweep-length table gives fewer cycles
       a pass than xc_busy's fall and arx_sweep's drain allow (at least 277 cycles a
       pass at 6 lanes, 46,366 measured); a word that arrives in the last core cycles of
       a memory clear can be counted as dropped; after a full FIFO and a stopped
       adc_clk the write side sees the read pointer two edges late and loses the first
       two words.
     - minor
     - Not changed. The measured sweep_cycles (46,366) meets the apply point, and the
       other two need a malformed stream or a word inside the clear.
     - None.
     - Open.

   * - 45
     - Run 20's top placed detector cones in the band between buffer macro 7 and the
       SNR macro, with their neighbours north of the macro. The macro blocks Metal2 and
       Metal4 up to the east core edge, so each vertical wire went round its west end,
       and global route read -7.21 ns before repair.
     - serious
     - A hard placement blockage on the band.
     - Global route of the top.
     - A trial from placement on read -2.32 ns before repair and -1.48 ns after it
       (against -1.91 ns). No routed run yet.

   * - 46
     - With the band blocked, global placement still split the detector's two-level
       sums across the SNR macro and buffer macro 7 (weighted_im_low in the channel of
       pair 3, low_im above the SNR macro, -2.05 ns before repair), and it filled the gap
       between the pairs of each column, so that global routing overflowed at the west
       column gap's mouths (54, all there) and every incremental route of the repairs ran
       30 extra iterations (75 minutes of repair, antenna repair unfinished after an hour).
       Timing-driven global placement stopped with an assertion inside the resizer
       (Rebuffer, findRequireds) at 7 threads and at 1, and a first region was refused
       (GPL-0305), because the placer counts every placement blockage as fixed area
       inside a region.
     - serious
     - The detector's tail is held in a region above the SNR macro's west end during
       global placement only, with the blockages taken as row cuts meanwhile, and each
       column's gap between its pairs is a soft placement blockage (flow/detector_region.tcl,
       flow/place.tcl, flow/floorplan_chip.tcl).
     - Global route of the top.
     - Run 21 (from placement on): no overflow, -0.78 ns before repair (sum_weights to
       the nibble products); a trial of the region without the gap blockages read
       -2.31 ns on that stage. Run 21's top met setup (+0.067 ns) and hold at sign-off.
   * - 47
     - The kit's main and extra decks on a cut of run 22's pad ring find TopVia2 cuts of
       the wrong width and spacing (TV2.a, TV2.b) in the north and south VDD pads, for
       example at (1855.260, 283.240) um: the top laid its 5 um vias on the pads' VDD
       rail, over the field of TopVia2 cuts that each VDD pad already has there.
       Sign-off's DRC reads no cut inside a pad cell and passed.
     - serious
     - Over a VDD pad the top's VDD strap only overlaps the pad's TopMetal2 plate, which
       the pad's own cuts join to the rail; the rail cuts stay on the VSS pads
       (flow/pdn_chip.tcl). make pad-ring-drc runs the kit's run_drc.py, both decks, on
       a cut of the pad ring.
     - make pad-ring-drc on run 23; make pad-ring-drc-bad.
     - On a GDS of the top's power grid stage (run 23's floorplan, no cells placed), the
       check failed on the grid of ``f397b7d`` with 396 items (TV2.a 120, TV2.b 276), all
       in the north VDD pads near x = 475 and 2283 um and the south VDD pad near
       x = 1855 um, and passed on the new grid (0 items of 844 rules). On run 23's final GDS
       (``8066b49``) the check read 0 items in 845 rules, and make pad-ring-drc-bad failed
       on TV2.a.
   * - 48
     - The kit's antenna deck, in a copy that counts a driver or diode only from the metal
       that joins it, finds gates inside buffer macro 0 over the limit on run 22's GDS,
       B_ADDR[7] at 248 and A_ADDR[1] at 223 on Metal3 against 200. Neither the SRAMs'
       views nor the partition's abstract give the gates and wires inside them, and
       repair_antennas, which judged the nets by the views, left them.
     - serious
     - After the timing repairs at global route, ahead of antenna repair and detailed
       routing, the top puts a diode beside each input pin of every SRAM and of the
       partition, and beside each gate that their outputs drive (flow/block_diodes.tcl). make antenna-strict runs that copy of the deck on the
       top's GDS.
     - make antenna-strict on run 23; make antenna-strict-bad.
     - Run 23 (``8066b49``): 4,133 block diodes and 4,566 diodes in all; make antenna-strict
       on its final GDS read 0 items in its 31 rules, and make antenna-strict-bad failed on
       Ant.b_Metal1 (ratio 530).
   * - 49
     - Run 23's test clock stage left net18149 (the output of hold18150, which the ECO's
       hold repair put between u_ring.frame[40] and u_ring.shadow[40]'s scan input and two
       multiplexers) without wires, and sign-off's parasitics, routing and lvs checks
       failed on it. The stage read the guides of the ECO's chain-removal global route,
       which the ECO wrote before its repairs made 67 new nets. The net was wired after
       the stage's first routing and had none after its hold session, though none of its
       cells changed, and with no guides and its pins where they stood neither router
       drew it again.
     - serious
     - The ECO writes its global routes once its repairs are routed (7_eco.guide), and
       the test clock stage reads them. Both stages stop if a signal net with two pins or
       more has no guides in the file (flow/guide_check.tcl). A net still without wires
       after the test clock stage's routing is made again as a new net with the same pins
       and routed in a second round, and the stage stops if one is left.
     - The guide check on run 23's ECO database with the chain guides; the second round
       on the same database without the guide check; sign-off parasitics, routing and lvs
       on run 24.
     - On run 23's 7_eco.odb with the chain guides the test clock stage stopped at once on
       67 signal nets without guides; without the guide check its second round routed
       net18149 with 0 markers. Run 24 (``18f3416``): both stages' guide checks passed,
       the test clock stage found no net without wires, and sign-off's parasitics (3 of
       3), routing opens and lvs (28 of 28) passed.
   * - 50
     - On run 23 the slew at B_BIST_WEN of buffer macro 5 read 0.674 ns against the
       macro's 0.5952 ns at the slow corner in every mode. Its driver, the scan flop
       bist_b_wen_q_reg, was at drive 2 already (sg13g2_sdfrbpq_2), and also drove a wire
       buffer 340 um away on its scan path; the ECO upsizes a driver over its limit and
       had no stronger cell to take.
     - minor
     - A driver over its slew limit with no stronger cell keeps the pins over the limit
       and its antenna diodes, and its other loads move behind a buf_4 beside it
       (flow/eco.tcl).
     - Sign-off electrical on run 24.
     - Run 24's ECO split that one driver (eco_slew_split_0), and its final stage reads no
       pin over its slew limit but the 13 board-facing pads; sign-off's electrical check
       failed no slew item and stays open on tdo's capacitance row alone.
   * - 51
     - make flat-timing on run 24 reads six hold misses at the fast corner in func and
       shift, the worst -0.026 ns from u_sweep.xc_test[11] to u_xcorr/in_test[11]_reg,
       where the top with the partition's views reads +0.064 ns at u_xcorr/xc_test[11].
       The views give scalar hold constraints (0.445 and 0.454 ns at xc_test[11]) that are
       0.091 ns under the flat reading: in flat timing the top's leaf buffer
       clkbuf_leaf_3_clk drives the partition's clock through about 930 um of wire, and
       the partition's first clock buffer takes 0.218 ns with its input wire, against
       0.046 ns for each of the seven after it; the views were written with the clock
       port driven ideally.
     - serious
     - Open. The top's hold repair at the partition's inputs keeps a margin of 0.05 ns by
       the views, which does not cover that difference.
     - make flat-timing.
     - Run 24: func and shift at the fast corner each fail with 6 endpoints (TNS -0.093
       and -0.092 ns); setup at the slow corner passes in both modes.

RTL freeze
==========

The RTL is frozen at commit ``4b64a20``, the last commit that changed rtl/ or
design.json. The first full pass (runs 7 and 8) called for no RTL change that could be
made and tested within it: its misses in timing and structure come from the flow, the
constraints and case 23, and case 24 is not yet explained. Any later change to rtl/
needs a reason from a report, a review case or a failing test, and is recorded here.
Three changes followed: the align enable's copies in arx_detector (case 25), the
readback acknowledge in arx_ring (case 26) and the cancel of in-flight last pairs in
arx_xcorr (case 27). Run 11 takes three more: done after the memory clear in arx_mbist
(case 18), the MBIST request cancelled by rst_n in arx_chip (case 28), and, from run
10's slack, macro-slack and rtl reports, the kept BIST address and data registers in
the macro wrappers with port B's state taken from det_b_en in arx_bufbank (cases 23
and 24). Run 12 changes no RTL; its synthesis keeps the RTL's state encodings (case
24). Release 1.2 changes the RTL for power, from release 1.1's power report: the
detector and the ring's core copy get clock gates (cases 29 to 36), with no change at
any port. Run 20 takes the capture's write at the word's own adc_clk edge (case 37)
and the partition's restart and cancel (cases 38 and 39).

At 53% utilization the core is a square of 2,328.48 um and the die 3,054.24 um. The
placed top measures 53.5% (run 8), within the one point that the floorplan check allows.
