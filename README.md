# Promontory-ARX

Promontory-ARX is a 16-channel DPSK acoustic receiver chip for subsea modems in IHP
SG13G2 at a 115 MHz core clock. It takes the samples of four quad-channel hydrophone
ADCs, mixes each channel to baseband, decimates and matched-filters it into a 2 ms
buffer of eight two-port SRAMs, measures every channel's group delay with a systolic
correlator (the hardened partition arx_xcorr), and combines the 16 aligned channels
into 62.5 ksymbols/s of soft bits for a host. A register ring configures it, an IEEE
1149.1 TAP gives boundary scan and memory BIST over all 11 macros, and scan runs in four
chains. This repository holds the RTL, the bit-accurate reference model, the testbench,
the constraints and the Yosys and OpenROAD flow that takes both levels at full size
through scan, clock trees, routing and a filled GDS with its seal ring, and the
sign-off configuration of each level.

![Routed arx_chip, run 24](runs/arx_chip_small.png)

## Targets and results

Release 1.1 (`e6af239`) is the signed state, and the table below gives its figures.
Main holds the design of release 1.2, which gates the clocks of the detector and of the
ring's core copy to bring the power from 102.9 mW to at most 82 mW. Its first build, run
19, drew 67.42 mW and is not yet released; its verdicts follow the table. After run 19
main took three repairs at the ports (the ADC word taken at the last adc_clk edge before
the clock stops, and the partition's restart and cancel, review cases 37 to 39) and
views that time the partition's wires (case 40). Run 20 builds them
([runs/17-run20.rst](runs/17-run20.rst)), and run 21 lays out its top again with a
placement that holds the detector's tail together and keeps the gaps between the buffer
pairs free, and with a scripted ECO stage for the ring's test-mode clock
([runs/18-run21.rst](runs/18-run21.rst)). Run 22 takes run 21's routed top through an
ECO that gives the registers of the slowest macro input paths drive 2
([runs/19-run22.rst](runs/19-run22.rst)), run 23 builds both levels again with the
pad straps and block diodes of review cases 47 and 48
([runs/20-run23.rst](runs/20-run23.rst)), and run 24 takes run 23's routed top through
the ECO, test clock and final stages again with the repairs of cases 49 and 50
([runs/21-run24.rst](runs/21-run24.rst)); their verdicts follow the table.

In release 1.1 the partition arx_xcorr is signed off (SIGNOFF PASS). The top arx_chip is not: its
sign-off is SIGNOFF OPEN, with 28 checks passed, none failed, and two open on their
pending rows (the tdo pad's load, a listed miss, and the routing check's reading of the
pad ports, a tool row). Run 18 is the landed layout. Its top is run 14's placement,
clock tree and routing, taken through the ECO and final stages by the flow of commit
`47202a9` ([runs/12-closure-run18.rst](runs/12-closure-run18.rst)), and its partition is
that of run 10. The release run of 1.1 rebuilt it byte for byte from a clean clone of
`e6af239` ([runs/13-release-1.1.rst](runs/13-release-1.1.rst)) and gave the same
figures, which are those below unless they name another run. Every open item stands
with its figure in signoff/pending.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Symbol rate | 62.5 ksymbols/s | 62.5 | bench run workload | met (RTL) |
| Memory BIST | at most 12,000 core cycles | 10,836 (bench), 10,793 on run 18's final netlists, all 11 macros pass, 5 injected faults found at their addresses | bench run mbist, make bist-record | met (no delays) |
| Strobe to timing-error update | at most 20 core cycles | 18 for all 147 strobes | make latency | met (RTL) |
| arx_xcorr sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | release run of 1.1 (run 10's layout, rebuilt; runs 10 and 13a gave the same) | met |
| arx_xcorr setup and hold | WNS 0 at 115 MHz, 50 ps hold | +0.207 ns setup (slow), +0.099 ns hold (fast), every mode | release run of 1.1, runs 10 and 13a, signoff slack | met |
| arx_chip sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, none fail, electrical and routing (a tool row) open | run 18, signoff run --record | open |
| arx_chip setup | WNS 0 at 115 MHz | func +0.179 ns (slow, u_host.byte_index[0] to host_data[6]'s boundary register; run 17 +0.149 ns at A_WEN of buffer macro 0); test-mode outputs +0.708 ns in shift and capture (host_data[1]) | run 18, signoff slack (60 of 60 items) | met |
| arx_chip hold | 50 ps | met at every corner and mode (worst +0.063 ns, fast corner, u_xcorr/scan_out[1] to scan_lockup_5; run 17 +0.028 ns) | run 18, signoff slack | met |
| Clock tree | 150 ps clock slew at typical, port skew | slew 119 ps; port skew in func 0.332 ns against 0.5 ns (run 14: 0.5015 ns), shift 0.864 ns and capture 1.139 ns against 1.2 ns | run 18, signoff clocks (30 of 30 items) | met |
| Crossings | every crossing listed by scheme | 22 of 22 items pass | run 18, signoff crossings | met |
| RTL against netlist | every register equal | 9116 of 9117 registers' next states proved equal to the RTL (the last, u_detector.low_re[16], equal over 64 random runs of 20,000 cycles); 7 of 7 items pass | run 18, signoff rtl | met |
| Macro-path setup slack | 0.4 ns | 0 of 201 pin groups under it, worst +0.447 ns (B_MEN of buffer macro 1); A_WEN of buffer macro 0 +0.559 ns (run 17: 1 group, +0.149 ns; run 14: 3; run 13a: 33) | run 18, make macro-slack | met |
| Flat timing of both levels | no negative slack | met in func and shift, setup at the slow corner and hold at the fast one, with sign-off's standard-cell Liberty | run 18, make flat-timing | met |
| Static IR drop | 2.4% top, 0.6% partition | partition 0.090% (run 10), top 0.96% (11.5 mV) | run 18 (partition: run 10), signoff --only power,ir | met |
| Supply pad currents | within the LEF's DC limits | 10 pads pass, the worst strap at 8.4% of its limit | run 18, make pad-currents on the --only power,ir run | met |
| DRC, LVS, antennas | clean | sign-off's checks clean on both levels (0 DRC violations, LVS 28 of 28 items, 0 antenna nets); run 18's power grid is that of review case 47, whose north and south VDD pads break TopVia2 rules TV2.a and TV2.b inside the pad cells, where sign-off does not look, and the strict antenna reading of review case 48 was not made on it | run 18 (partition: run 13a), signoff drc, antenna, --only lvs | met by sign-off; not met in the pad ring (review case 47) |
| Square core at 53% | 53% placed | core 2,328.48 um (die 3,054.24 um), 53.5% placed (run 14's placement), 55.9% routed | run 18, make check-floorplan (run 17), check-routed | met |
| North-east keep-out | no cells or signal wires | empty on the routed top | run 18, make check-routed | met |
| 62 pads by side | 22 ADC west, 11 host east, 9 south, 4 north, 16 supply | as specified, doc/pad_list.csv | make check-routed, pad-list-check | met |
| Scan | four chains, balanced within ten flops | 2,399/2,399/2,399/2,398 (partition 317/317/317/316), flushed in Icarus on the final netlists of run 18 | make check-routed, scan-sim-chip | met |
| Sizing | LANES 6 to 10 nearest 31,000 cells | LANES 6: about 66,000 logic cells | synthesis | estimate exceeded, recorded in the plan |
| Mutants | 85% of 30, 70% of 20 | arx_chip 29 of 30, 19 of 20; arx_xcorr 28 of 30, 20 of 20; the four survivors cannot change a port or readable register in functional mode (the plan, section Test) | signoff mutants (in CI) | met |
| Coverage | 90% lines and branches | arx_chip 99.9% and 99.6%, arx_xcorr 100% | signoff coverage (in CI) | met |
| No control output unknown after reset | four-state simulation | 800 checks, 0 unknown | make reset-sim | met (RTL) |
| Four-chip board | JTAG chain integrity, ring signature at 1,024 bits | 151 checks pass on the RTL, and on four chips of run 18's final netlists (JTAG part 128 checks in 80 minutes, ring part 23 checks in 100 minutes, side by side; run 13a's passed the same) | make board-sim, BOARD_NETLIST=final | met (no delays, run 18) |
| Power | at most 82 mW over the workload at the typical corner (release 1.2) | release 1.1: 102.9 mW (run 18); release 1.2: 67.42 mW (run 19) | signoff power and goals | met on run 19, not yet released |

### Release 1.2 on main (runs 19 to 24)

Run 19 built both levels of commit `1bd695a` from an empty build folder, with the flow
on sign-off's standard-cell Liberty and clock gates on the detector (3,464 registers,
enabled in 3.5% of the workload's cycles) and the core copy (238 registers, 0.014%)
([runs/16-closure-run19.rst](runs/16-closure-run19.rst), the plan, section Clock
gating), and drew 67.42 mW. Run 20 built both levels of `cdcabf3`, with the repairs of
review cases 37 to 40 ([runs/17-run20.rst](runs/17-run20.rst)): its partition is
SIGNOFF PASS with 28 checks once its record figures were written (+0.816 ns setup,
+0.095 ns hold, 19.57 mW), and its top did not finish global route.

Run 21 lays out the top of run 20's RTL again on partition run 20, with the flow of
`e585e79` (review case 46, [runs/18-run21.rst](runs/18-run21.rst)): the detector's tail
is held in a region above the SNR macro during global placement, the gaps between the
buffer pairs are soft placement blockages, the final global-route session removes the
delay chains that repair left, and a scripted ECO stage after the top's ECO moves the
ring clock mux's test input to the top of the core tree and repairs the test-mode hold
that this opens. Global route had no overflow, and route, ECO and the test clock stage
left no marker and no antenna net; make macro-slack failed one group on it.

Run 22 takes run 21's routed top through the ECO, test clock and final stages with the
ECO of `029544a` ([runs/19-run22.rst](runs/19-run22.rst)): a register at drive 1 that
launches the worst path into an SRAM input under 0.7 ns takes drive 2 (three
registers). Nothing before the ECO changed. Its figures, from sign-off's whole run
unless the row names another check:

| Item | Run 22 |
|---|---|
| arx_chip sign-off | Whole run (`signoff run --record`, 10 threads, 99 minutes beside CI, the own checks, the BIST runs and the board bench): SIGNOFF OPEN, 28 checks passed (lock, design, size, structure, equiv, placement, antenna, bench, crossings, coverage, grid, power, parasitics, slack, corners, ir, rtl, constrained, clocks, exceptions, sdc, macros, gatesim, mutants, lvs, drc, levels, goals), electrical and routing open on their rows; record wrote its 17 figures to runs/signoff.csv. `signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,record` (10 threads, 17 minutes) then passed record (18 of 18) against those figures, with the other seven checks passing again and routing open on its row |
| Setup and hold | func +0.086 ns (slow, u_bufbank.g_macro[0].det_a_reg to g_macro[6].a_men_q_reg), hold +0.054 ns (fast, u_ring.frame[181] to frame[180]) and +0.051 ns in capture (slow, u_ring.shadow[83] to config_bits[83]), test-mode outputs +0.451 ns (ring_dout, slow); 60 of 60 items |
| Clock tree | slew 110.5 ps at the typical corner (at most 150 ps); core_clk's port skew 0.336 ns in func (at most 0.5 ns), 0.806 ns in shift and 0.883 ns in capture (at most 1.2 ns); 30 of 30 items |
| Crossings, equivalence, LVS, antennas | 22 of 22; 6 of 6; 28 of 28; pass |
| DRC | pass: 863 KLayout rules and density, every shape and cell of the database in the GDS |
| Power, IR drop | 66.23 mW at the typical corner over the workload (goal: at most 82 mW); IR drop 0.745% on VSS and 0.699% on VDD (at most 2.4%) |
| Bench, gate-level bench, mutants, coverage | 18 of 18; 24 of 24; pass (survivor 94 alone); pass |
| Flat timing (make flat-timing) | met in func and shift, setup at the slow corner (func +0.086 ns, shift +0.451 ns) and hold at the fast one (+0.054 ns) |
| Macro-path slack (make macro-slack) | 0 of 201 pin groups under 0.4 ns, the worst +0.468 ns (A_WEN of buffer macro 6); A_MEN of buffer macro 3 +0.796 ns (run 21: +0.340 ns) |
| Supply pad currents (make pad-currents) | 10 pads pass, worst strap 6.0% of its limit |
| Floorplan and scan (make check-routed, pad-list-check, scan-sim-xcorr, scan-sim-chip) | pass: chains of 2,394, 2,393, 2,393 and 2,393 flops, 0 signal shapes above Metal5, keep-out empty; 55.5% routed |
| Memory BIST (make bist-record, final netlists) | 10,793 core cycles, every macro passes, 5 injected faults found at their addresses; make bist-record-bad fails its three bad runs |
| Four-chip board bench (final netlists) | BOARD PASS in both parts, run side by side: JTAG chain integrity 128 checks (47 minutes), ring signature 23 checks (58 minutes) |
| Hand-off views (make handoff) | written from run 22's top and run 20's partition, SPEF at C_UNIT 1.12, 1 and 0.88 pF |
| Strobe to update, BIST, rate | 18 cycles, 10,836 cycles, 62.5 ksymbols/s (RTL bench) |

Run 22's GDS has two faults that sign-off does not show. The grid laid TopVia2 cuts over
the north and south VDD pads' own cut field, which breaks TopVia2 rules TV2.a and TV2.b
inside the pads (review case 47), and nets into buffer macro 0's address pins break the
antenna limit once the gates inside the macro are counted (B_ADDR[7] 248 and A_ADDR[1]
223 on Metal3, against 200; review case 48). Run 23 builds both levels of `8066b49`
from an empty build folder with both repairs ([runs/20-run23.rst](runs/20-run23.rst)):
over a VDD pad the VDD strap only overlaps the pad's TopMetal2 plate, and after the
timing repairs at global route a diode stands beside each input pin of every SRAM and
of the partition and beside each gate that they drive (4,133). Its partition gave run
20's sign-off figures again (SIGNOFF PASS, 27 checks), and make pad-ring-drc and make
antenna-strict passed on its top's GDS. Its top failed sign-off on two faults of its
own: the test clock stage left net18149, the output of a hold cell that the ECO put in,
without wires (parasitics, routing and lvs failed on it; review case 49), and the slew
at B_BIST_WEN of buffer macro 5 read 0.674 ns against 0.5952 ns (electrical; case 50).

Run 24 takes run 23's routed top through the ECO, test clock and final stages of
`18f3416` ([runs/21-run24.rst](runs/21-run24.rst)). The ECO writes its global routes
once its repairs are routed, and the test clock stage reads them: the stage had read
the guides of the ECO's chain-removal global route, which predate the 67 nets that the
ECO's repairs made, and so had no route for net18149 once its wires were gone. Both
stages stop if a signal net has no guides, and the test clock stage makes a net that is
still without wires after its routing again and routes it in a second round. A driver
over its slew limit with no stronger cell keeps the pins over the limit, and its other
loads move behind a buffer. The partition is run 23's. Its figures, from sign-off's
whole run unless the row names another check:

| Item | Run 24 |
|---|---|
| arx_chip sign-off | Whole run (`signoff run --record`, 10 threads, 141 minutes, 8,440 s of them in drc, beside the own checks, the BIST runs and the board bench): SIGNOFF OPEN, 28 checks passed (lock, design, size, structure, equiv, crossings, bench, antenna, placement, coverage, parasitics, slack, corners, grid, rtl, power, constrained, clocks, exceptions, sdc, lvs, macros, gatesim, ir, mutants, drc, levels, goals), electrical and routing open on their pending rows; record wrote its 17 figures to runs/signoff.csv. `signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,record` (8 threads, 26 minutes, beside CI) then passed record (18 of 18) against those figures, with the other seven checks passing again and routing open on its row |
| Setup and hold | 60 of 60 slack items pass, corners 15 of 15: func setup +0.040 ns (slow, u_bufbank.g_macro[2].det_a_reg to g_macro[6].a_men_q_reg), hold +0.059 ns in func (fast, u_ring.frame[181] to frame[180]) and +0.034 ns in shift and capture (fast, u_ring.shadow[97] to config_bits[97]), test-mode outputs +0.441 ns (ring_dout, slow); read from the slack check's reports |
| Parasitics, LVS, electrical | parasitics 3 of 3; lvs 28 of 28; electrical 19 of 28, the nine that fail being tdo's capacitance on its pending row, and no pin over its slew limit |
| Antennas, pad ring (make pad-ring-drc), strict antenna reading (make antenna-strict) | sign-off antenna passes; pad-ring-drc 0 items in 845 rules (24 minutes at 2 threads); antenna-strict 0 items in 31 rules (41 minutes at 3 threads) |
| DRC | drc 3 of 3 items; the 735 markers where a bond pad meets its I/O cell lie inside black boxes and are not counted, as before |
| Power, IR drop, pad currents | 66.35 mW at the typical corner over the workload (goals 4 of 4; at most 82 mW); IR drop 0.75% on VSS and 0.70% on VDD (at most 2.4%); make pad-currents: 10 pads pass, the worst strap at 6.0% of its limit |
| Flat timing (make flat-timing) | fails: hold at the fast corner, 6 endpoints in func and in shift, worst -0.026 ns (u_sweep.xc_test[11] to u_xcorr/in_test[11]_reg), where the top with the partition's views reads +0.064 ns at u_xcorr/xc_test[11] (review case 51); setup at the slow corner passes in both modes |
| Macro-path slack (make macro-slack) | 0 of 201 pin groups under 0.4 ns, the worst +0.556 ns (A_WEN of buffer macro 6) |
| Floorplan and scan (make check-routed, pad-list-check, scan-sim-xcorr, scan-sim-chip) | pass: chains of 2,393 to 2,394 flops flushed, keep-out and layers pass; 56.0% routed |
| Memory BIST (make bist-record, final netlists) | 10,793 core cycles, every macro passes, 5 injected faults found at their addresses; make bist-record-bad fails its three bad runs |
| Four-chip board bench (final netlists) | BOARD PASS in both parts, run side by side: JTAG chain integrity 128 checks (59 minutes), ring signature 23 checks (72 minutes) |
| Hand-off views (make handoff) | written from run 24's top and run 23's partition, SPEF at C_UNIT 1.12, 1 and 0.88 pF |

## Running it

The sign-off command `signoff` (installed on the machine) is the project's sign-off and
is required; only SIGNOFF PASS signs off. The flow needs Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`. `.ci/run` installs from Debian what is missing and Debian has
(make, Python 3 and NumPy, Icarus), and stops with a message for the rest.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-check, the sign-off checks lock, design, bench, coverage and
mutants on both levels, the flow through placement on both levels (scan stitched), the
floorplan check (placed utilization 53 +/- 1) and the chain, keep-out, pad and layer
check on the placed levels with its run that must fail, `signoff run --early` on both
levels, the pad list check, the strict antenna check's run that must fail, and the RTL
simulations: the four-state reset simulation,
the strobe-to-update latency, the four-chip board and the scan flush of a small
stitched netlist, each with its run that must fail. Its last line counts the steps that
passed and failed. A clean clone of `ccd7d77` (run 24's flow and record) printed `ci: 20
passed, 0 failed` after 61 minutes with an empty HOME, beside sign-off's record run on
run 24; the commit after it changes only documents.
The earlier clean clones are listed in [runs/ci-runs.rst](runs/ci-runs.rst).

    make signoff

builds both levels from a clean checkout to their GDS, runs `signoff run --record` on
arx_xcorr and then arx_chip, and then the project's own checks: the floorplan check on
the placed levels and `make flat-timing macro-slack pad-currents check-routed
pad-list-check pad-ring-drc antenna-strict scan-sim-xcorr scan-sim-chip latency
board-sim reset-sim` on the final databases. Release 1.1's run, from a clean clone with an empty build folder at the
default 6 threads, took 245 minutes beside other runs (the top's build about 125 and its
sign-off 86). Each own check has a `-bad` target that must fail.

Two own checks read the top's final GDS with the kit's KLayout decks where sign-off
does not look. Sign-off's DRC reads no cut inside a pad cell, and its antenna check
judges a net by the views of the SRAMs and the partition, which give none of the gates
and wires inside them. `make pad-ring-drc` cuts the pad ring out of the GDS (every cell, via and shape that
reaches into four bands from the die edge to 5 um inside the pad cells, taken whole, so
that the cut splits nothing) and runs the kit's run_drc.py on the cut, with both its main and its extra rules; density is left out, since the cut holds
no fill, and so are the recommended rules (names ending in R), three of which the kit's
own pad cells and the platform's bond pad break. `make antenna-strict` runs a copy of
the kit's antenna deck, written into the build folder at run time, that counts a driver
or a diode only on the layers from the metal that joins it; an item over a ratio of 220
fails, and one from 200 to 220 is listed as standing. It takes over half an hour on the
top. The
stages are `synth-`, `floorplan-`, `pdn-`, `place-`, `cts-`, `groute-`, `route-`,
`eco-` and `final-` followed by `xcorr` or `chip`, and `test-clock-chip` (the partition's
final stage reads its routed database, the top's that of its test clock stage, a scripted
ECO after the top's ECO), and `make pictures` draws the routed
levels. `build/` may be a link to a folder outside the checkout, and each stage reruns
when the content of its inputs changes. NUM_THREADS (6 by default) sets the thread count
of every tool, and a run repeats exactly at a fixed count.

The four-chip board bench on the final netlists (`make board-sim BOARD_NETLIST=final`)
takes hours in Icarus. Its two parts, `BOARD_ARGS=+jtag_only` and `BOARD_ARGS=+ring_only`,
each with its own `BOARD_LOG`, can run side by side (80 and 100 minutes on run 18).

    make handoff

writes the hand-off views of both levels from their final databases into
`build/handoff/` (GDS, LEF, Liberty at three corners, netlists with and without supply
pins, SPEF at three corners, SDC of each mode; doc/handoff_views.rst). `make
bist-record` runs the memory BIST through the TAP on the final netlists
([runs/bist-record.rst](runs/bist-record.rst)).

| Folder | Contents |
|---|---|
| rtl/ | the design, one module per file |
| tb/ | the top-level and partition testbenches, the SRAM models, and the reset, latency, board, BIST and scan simulations |
| model/ | the reference model, its self-check and the case generator |
| tests/cases/ | bench cases written by model/gen_cases.py, and the inputs on which the own checks must fail |
| flow/ | constraints and the flow scripts, one per stage |
| signoff/ | sign-off configurations, the specification's limits and the pending rows |
| doc/ | the plan (specification), the interface specification, the integration notes, the review table, the BSDL, the pad list |
| runs/ | run table, run records, CI runs, layout pictures |

## Open items

Two rows stand in signoff/pending:

- arx_chip electrical (a listed miss, since release 1.1): u_pad_tdo/pad reads 10.25 pF at
  the slow corner and 10.24 pF at the typical and fast corners against 10 pF (runs 21,
  22 and 24 read the same). That is the board's 10 pF plus the pad pin of sg13g2_IOPadTriOut16mA
  itself (rise capacitance 0.2505 pF slow, 0.2430 pF typical, 0.2369 pF fast), and the
  bond pad adds nothing. The kit characterizes every tri-state and bidirectional pad to
  10 pF, and tdo must be high impedance outside the shift states (IEEE 1149.1), so no
  pad of the kit meets the 10 pF board load on tdo. No other pin is over its limit.
- arx_chip routing, top_layer (a tool row, since release 1.1, tried again on runs 21,
  22, 23 and 24 with the same reading): the check counts ports toward top_layer, and the 46 pad ports of
  this padded chip lie on their bond pads' TopMetal2 (adc_clk at 105.000, 1270.000 um,
  and 45 more). No routed signal wire lies above Metal5. The own check that stands in is
  `make check-routed`, whose signal_layers item counts every signal wire and via above
  Metal5 and every pin that is not on a bond pad (0 on run 22), and whose `-bad` run
  catches a signal wire placed on TopMetal1.

No other row stands. Run 24's top, the current layout of main, is SIGNOFF OPEN on those
two rows, as release 1.1 and run 22 were. An own check fails on it with no row (a
listed miss of run 24):

- make flat-timing: hold at the fast corner misses at 6 endpoints in func and in shift,
  the worst -0.026 ns (u_sweep.xc_test[11] to u_xcorr/in_test[11]_reg, TNS -0.093 ns);
  the five that its report names run from u_sweep into the partition's input registers.
  Sign-off, which times the partition by its views, reads +0.064 ns at the partition's
  pin on the worst. The views' scalar hold constraints are 0.091 ns under the flat
  reading there. They were written with the partition's clock port driven ideally; in
  flat timing the top's leaf buffer drives that port through about 930 um of wire, and
  the partition's first clock buffer takes 0.218 ns with its input wire, against 0.046
  ns for each of the seven after it (review case 51). The top repairs hold at the
  partition's inputs to 0.05 ns by the views, which does not cover the difference.

The next work is that miss, then release 1.2's run (`make signoff` from a clean clone).

Known weaknesses that no check fails on:

- Four mutants survived on release 1.1: arx_chip's lane clock gate test-enable pin and
  the capture unit's accept condition, and arx_xcorr's lane 4 test sample bit 15 while
  it holds and the operand_valid reset. None can change a port or a readable register in
  functional mode (the plan, section Test, Mutants without an observable effect), and
  differential runs of every output against the mutated RTL found no difference. On
  main's gated RTL arx_chip's draw numbers another mutant 24 (at the detector gate's
  clock pin), which the bench catches, so the capture unit's accept condition is the
  top's one survivor.
- Every stage of the flow reads sign-off's standard-cell Liberty (release 0.1.3) from
  commit `b747ebf` on. On it the partition's lane multipliers read 0.69 ns slower at
  sign-off than at global route (run 19a), so the partition repairs to 0.75 ns there.
  The partition has no ECO stage, because flow/eco.tcl names the top's clocks.
- The ECO routes only the nets that its repair touched, but a round that removes delay
  chains routes every net again from a new global route, as run 19's did (85 chains).
  With both corners in one session the ECO reads host_clk's latency from the fast
  corner, so its setup round leaves host_clk out and its own summary keeps a setup
  figure near -0.9 ns that sign-off does not see.
- The clock tree and global-route stages estimate wires at nominal capacitance, where
  sign-off scales it by 1.12 at the slow corner, and detailed routing, the ECO and the
  final stage of the top time the partition by its placed views (run 13).
- Up to run 19 the partition's final timing views and the hand-off Liberty were written
  without wire parasitics (review case 40), so the top's sign-offs of runs 18 and 19
  timed the partition's boundary arcs optimistically; make flat-timing, which reads both
  levels' extracted netlists, passed on run 18. Main writes them from the scaled
  extraction.
- The SNR macro stands against the east core edge and blocks Metal2 and Metal4 over its
  785 um width, so logic cones that the placer splits across it detour round its west
  end. The flow blocks placement in the band below the macro and holds the detector's
  tail in a region above it during global placement (run 21). The region is a placement
  aid only: the registers of the nibble products and of sum_weights stay free, and with
  the region alone one trial split that stage instead (-2.31 ns at global route).
- Timing-driven global placement stops with an assertion inside the resizer's
  rebuffering (OpenROAD's Rebuffer::fullyRebuffer) on this design at 7 threads and at
  1, so placement is wirelength-driven with the region and blockages above.
- Setup repair at global route strings single-load buffers in series on one
  matched-filter path (u_mfilter.q_low[1] to sum_q[4], about 60 on run 21). The final
  global-route session and the ECO each remove them, and the ECO then routes every net
  again.
- The macro paths' least margin over 0.4 ns is A_WEN of buffer macro 6 at +0.468 ns
  (run 22; +0.556 ns on run 23): its register is at drive 2 already, and the ECO found no tree buffer within
  its 150 um reach to clock it earlier, so it split a side load off the register's
  output instead.
- In the test clock stage, repair_timing -hold stopped after 9 buffers (RSZ-0064) on
  the ring's shadow-to-config paths; the stage's own delay cells close the rest
  (run 22: +0.051 ns and +0.054 ns at the slow and fast corners by its own extraction).
- Three branches of the RTL cannot be reached by any legal input: the SNR weight clamp
  and negative margin (arx_snr.v) and the sweep cycle counter's saturation
  (arx_sweep.v).
- Review cases 16 and 19 need the customer.
- make pad-ring-drc judges the pad ring only: the kit's decks were not run on the rest of
  the top's GDS outside sign-off. Its cut keeps shapes that reach past the bands at full
  length without their neighbours there, which can hide a spacing fault beyond the
  bands.
- flow/eco.tcl checks that its global routes cover every signal net, but does not look
  for nets without wires after its detailed route; the test clock stage, which follows
  it, looks at every signal net of the top after its own routing.
- The design is about twice the planned cell count, mostly the detector's 48
  multipliers, so the core grew to 2,328.48 um to keep 53%.

## Releases

Each release is named by the commit on which its release run of `make signoff` was
made, from a clean clone with an empty build folder unless the row says otherwise.

| Version | Commit | Layout | arx_xcorr | arx_chip | Open at release |
|---|---|---|---|---|---|
| 1.0 | `b7b2a1a` (layouts already built; record in `bba61b2`) | run 12 | SIGNOFF PASS, 27 checks | SIGNOFF FAIL, 26 checks passed, rtl failed on its stale pending row | slack (test-mode output host_data[3], -0.203 ns), electrical (tdo), routing (pad ports), 34 macro pin groups under 0.4 ns, flat setup, review cases 14, 16 and 19 |
| 1.1 | `e6af239` | run 18 | SIGNOFF PASS, 27 checks | SIGNOFF OPEN, 28 checks passed, none failed | electrical (tdo, a listed miss), routing top_layer (a tool row) |
| 1.2 | not yet made | runs 19 to 24 on main are its builds | run 20: SIGNOFF PASS, 28 checks (record written); run 23: SIGNOFF PASS, 27 checks | run 22: SIGNOFF OPEN, 28 checks passed, electrical and routing open on their rows (see Release 1.2 on main); run 23: not signed off, parasitics, routing (opens), lvs (opens) and electrical fail on one unrouted net and one macro pin's slew; run 24: SIGNOFF OPEN, 28 checks passed, electrical and routing open on their rows, make flat-timing fails on 6 hold endpoints | electrical (tdo, a listed miss), routing top_layer (a tool row), flat hold at the partition's inputs (review case 51) |

Release 1.0's run was made with the layouts already built (108 minutes on 10 threads
for both levels' sign-off and the own checks). Its hand-off views were written from run
12's final databases. Run 13a later rebuilt its layout from an empty build folder and
repeated it in every figure read again, and the four-chip board bench then passed on
run 13a's final netlists. Release 1.1's run was made on `e6af239` from a clean clone
with an empty build folder (6 threads, 245 minutes) and rebuilt run 18 byte for byte,
the GDS date records apart. Its hand-off views were written from run 18's final
databases, and the BIST record is on run 18's final netlists
([runs/13-release-1.1.rst](runs/13-release-1.1.rst)). The commits after `e6af239`
change only documents.
