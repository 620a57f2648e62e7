# Promontory-ARX

Promontory-ARX is a 16-channel DPSK acoustic receiver chip for subsea modems in IHP
SG13G2 at a 115 MHz core clock. It takes the samples of four quad-channel hydrophone
ADCs, mixes each channel to baseband, decimates and matched-filters it into a 2 ms
buffer of eight two-port SRAMs, measures every channel's group delay with a systolic
correlator (the hardened partition arx_xcorr), and combines the 16 aligned channels
into 62.5 ksymbols/s of soft bits for a host. A register ring configures it, an IEEE
1149.1 TAP gives boundary scan and memory BIST over all 11 macros, and scan runs in four
chains. This repository holds the RTL, the bit-accurate reference model, the testbench,
the constraints and our own Yosys and OpenROAD flow, taken at full size through scan,
clock trees, routing and a filled GDS with its seal ring on both levels, and through
the sign-off command on each. The partition arx_xcorr is signed off; the top arx_chip
is not.

![Routed arx_chip, run 18](runs/arx_chip_small.png)

## Targets and results

The RTL was frozen at commit `4b64a20` and changed since for review cases 18 and 23 to
28 (doc/design_review.rst, RTL freeze). Run 18 is the landed layout of the top: run
14's placement, clock tree and routing (run 13a's synthesis, floorplan and partition;
the partition is that of run 10), taken through the ECO and final stages by the flow
of commit `47202a9` ([runs/12-closure-run18.rst](runs/12-closure-run18.rst); runs 15 to
17: [runs/11-closure-run15.rst](runs/11-closure-run15.rst)). A clean clone of
`47202a9`, built from an empty build folder, gave the same databases byte for byte (the
GDS files apart from their date records). The figures below come from run 18 unless
they name another run. **arx_xcorr is signed off: SIGNOFF PASS**, 27 checks (runs 10 and
13a, the same layout). arx_chip is not signed off. Run 18's `signoff run --record` on
the top (7 threads, 111 minutes) passed 26 checks and failed lvs and levels, since its
build folder did not hold the partition's own sign-off run, from which both checks
(and the partition's share of power) are read; with that run of record put back (the
same GDS and database), `signoff run --only lvs,levels` passed both (lvs 28 of 28) and
`--only power,ir --record` gave 102.9 mW and 0.96% IR drop. Routing and electrical stand
open on their pending rows: electrical on the tdo pad's 10.25 pF (a limit of the kit's
tri-state pad tables) and routing on the 46 pad ports on TopMetal2. Every timing item
passes (func setup +0.179 ns, hold +0.063 ns), and make macro-slack passes for the
first time (every SRAM pin group at 0.4 ns or more). Run 17's single whole run gave
SIGNOFF OPEN with 28 checks passed and none failed. A second whole `signoff run
--record` on run 18 with the partition's run in place (10 threads, 96 minutes) gave
**SIGNOFF OPEN**: 28 checks passed, none failed, routing and electrical open on their
pending rows.
Every open item stands with its figure in signoff/pending. Figures below that name an
earlier run were not measured again.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Symbol rate | 62.5 ksymbols/s | 62.5 | bench run workload | met (RTL) |
| Memory BIST | at most 12,000 core cycles | 10,836 (bench), 10,793 on run 12's final netlists, all 11 macros pass, 5 injected faults found at their addresses | bench run mbist, make bist-record | met (no delays) |
| Strobe to timing-error update | at most 20 core cycles | 18 for all 147 strobes | make latency | met (RTL) |
| arx_xcorr sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 13a (run 10's layout, rebuilt) | met |
| arx_xcorr setup and hold | WNS 0 at 115 MHz, 50 ps hold | +0.207 ns setup (slow), +0.099 ns hold (fast), every mode | runs 10 and 13a, signoff slack | met |
| arx_chip sign-off | SIGNOFF PASS | OPEN: 28 checks pass, 0 fail, 2 open (routing, electrical) in one run (the first whole run of run 18 failed lvs and levels without the partition's run in its build folder) | run 18, signoff run --record | open |
| arx_chip setup | WNS 0 at 115 MHz | func +0.179 ns (slow, u_host.byte_index[0] to host_data[6]'s boundary register; run 17 +0.149 ns at A_WEN of buffer macro 0); test-mode outputs +0.708 ns in shift and capture (host_data[1]) | run 18, signoff slack (60 of 60 items) | met |
| arx_chip hold | 50 ps | met at every corner and mode (worst +0.063 ns, fast corner, u_xcorr/scan_out[1] to scan_lockup_5; run 17 +0.028 ns) | run 18, signoff slack | met |
| Clock tree | 150 ps clock slew at typical, port skew | slew 119 ps; port skew in func 0.332 ns against 0.5 ns (run 14: 0.5015 ns), shift 0.864 ns and capture 1.139 ns against 1.2 ns | run 18, signoff clocks (30 of 30 items) | met |
| Crossings | every crossing listed by scheme | 22 of 22 items pass | run 18, signoff crossings | met |
| RTL against netlist | every register equal | 9116 of 9117 registers' next states proved equal to the RTL (the last, u_detector.low_re[16], equal over 64 random runs of 20,000 cycles); 7 of 7 items pass | run 18, signoff rtl | met |
| Macro-path setup slack | 0.4 ns | 0 of 201 pin groups under it, worst +0.447 ns (B_MEN of buffer macro 1); A_WEN of buffer macro 0 +0.559 ns (run 17: 1 group, +0.149 ns; run 14: 3; run 13a: 33) | run 18, make macro-slack | met |
| Flat timing of both levels | no negative slack | met in func and shift, setup at the slow corner and hold at the fast one, with sign-off's standard-cell Liberty | run 18, make flat-timing | met |
| Static IR drop | 2.4% top, 0.6% partition | partition 0.090% (run 10), top 0.96% (11.5 mV) | run 18 (partition: run 10), signoff --only power,ir | met |
| Supply pad currents | within the LEF's DC limits | 10 pads pass, the worst strap at 8.4% of its limit | run 18, make pad-currents on the --only power,ir run | met |
| DRC, LVS, antennas | clean | clean on both levels (0 DRC violations, LVS 28 of 28 items, 0 antenna nets) | run 18 (partition: run 13a), signoff drc, antenna, --only lvs | met |
| Square core at 53% | 53% placed | core 2,328.48 um (die 3,054.24 um), 53.5% placed (run 14's placement), 55.9% routed | run 18, make check-floorplan (run 17), check-routed | met |
| North-east keep-out | no cells or signal wires | empty on the routed top | run 18, make check-routed | met |
| 62 pads by side | 22 ADC west, 11 host east, 9 south, 4 north, 16 supply | as specified, doc/pad_list.csv | make check-routed, pad-list-check | met |
| Scan | four chains, balanced within ten flops | 2,399/2,399/2,399/2,398 (partition 317/317/317/316), flushed in Icarus on the final netlists of run 18 | make check-routed, scan-sim-chip | met |
| Sizing | LANES 6 to 10 nearest 31,000 cells | LANES 6: about 66,000 logic cells | synthesis | estimate exceeded, recorded in the plan |
| Mutants | 85% of 30, 70% of 20 | arx_chip 29 of 30, 19 of 20 (run 12); arx_xcorr 28 of 30, 20 of 20 | signoff mutants (in CI) | met |
| Coverage | 90% lines and branches | arx_chip 99.9% and 99.6%, arx_xcorr 100% | signoff coverage (in CI) | met |
| No control output unknown after reset | four-state simulation | 800 checks, 0 unknown | make reset-sim | met (RTL) |
| Four-chip board | JTAG chain integrity, ring signature at 1,024 bits | 151 checks pass on the RTL, and on four chips of run 18's final netlists (JTAG part 128 checks in 80 minutes, ring part 23 checks in 100 minutes, side by side; run 13a's passed the same) | make board-sim, BOARD_NETLIST=final | met (no delays, run 18) |
| Power | (reported) | 102.9 mW over the workload at the typical corner | run 18, signoff --only power,ir | reported |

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
levels, the pad list check, and the RTL simulations: the four-state reset simulation,
the strobe-to-update latency, the four-chip board and the scan flush of a small
stitched netlist, each with its run that must fail. Its last line counts the steps that
passed and failed. From a clean clone of commit `0ed4c20` it printed `ci: 19 passed, 0
failed` after 18 minutes with an empty HOME, while other runs shared the machine. A
clean clone of `ff3df57` failed two steps (early-chip on the ring inputs' minimum delay,
check-routed on the chain tracer), both fixed in the following commit, and a clean clone
of `0f7129a` printed `ci: 19 passed, 0 failed` after 35 minutes with an empty HOME. A
clean clone of `b7b2a1a` (later commits change only documents, pictures and the pending
rows) printed `ci: 19 passed, 0 failed` after 41 minutes with an empty HOME, beside
other runs on the machine; the top's mutants took 25 of them. A clean clone of
`84a3420` on a new machine printed `ci: 19 passed, 0 failed` after 46 minutes with an
empty HOME, while both levels were being built beside it, and one of `1e836b8` (the
run 13 record) the same after 40 minutes beside another build and its sign-off. A clean
clone of `4ac46f2` (the run 14 record, whose placement changes CI runs) printed `ci: 19
passed, 0 failed` after 45 minutes with an empty HOME, beside an ECO run of the top. A
clean clone of `544431e` (the ECO flow of run 17; later commits change only documents,
pending rows, pictures and the sign-off record) printed `ci: 19 passed, 0 failed` after
44 minutes with an empty HOME, beside an ECO run and a sign-off run of the top. A
clean clone of `c2823e5` (the run 17 record) printed `ci: 19 passed, 0 failed` after 40
minutes with an empty HOME. A clean clone of `761e2c5` (the ECO flow of run 18 and its
pending rows; the later commits change only documents, pictures and the sign-off record)
printed `ci: 19 passed, 0 failed` after 38 minutes with an empty HOME, beside sign-off
runs of the top.

    make signoff

builds both levels from a clean checkout to their GDS, runs `signoff run --record` on
arx_xcorr and then arx_chip, and then the project's own checks: the floorplan check on
the placed levels and `make flat-timing macro-slack pad-currents check-routed
pad-list-check scan-sim-xcorr scan-sim-chip latency board-sim reset-sim` on the final
databases. The release run of run 12 took 108 minutes on 10 threads for both levels'
sign-off and the own checks with the layouts already built, most of it the kit's DRC
deck on arx_chip; building the top from synthesis to its GDS took another 123 minutes on
8 threads. In run 13, from an empty build folder on 8 threads, the partition took 7
minutes from synthesis to its views and the top 2 hours 19 minutes from the tree to its
GDS, while other builds shared the machine. The four-chip board bench on the final
netlists (`make board-sim BOARD_NETLIST=final`) takes hours in Icarus; its two parts,
`BOARD_ARGS=+jtag_only` and `BOARD_ARGS=+ring_only`, each with its own `BOARD_LOG`, run
side by side in 70 and 96 minutes. Each own
check has a `-bad` target that must fail. The stages are `synth-`, `floorplan-`,
`pdn-`, `place-`, `cts-`, `groute-`, `route-`, `eco-` and `final-` followed by `xcorr`
or `chip` (the partition's final stage reads its routed database, the top's its ECO
database); `make pictures` draws the routed
levels. `build/` may be a link to a folder outside the checkout; each stage reruns when
the content of its inputs changes.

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
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | the plan (specification), the interface specification, the integration notes, the review table, the BSDL, the pad list |
| runs/ | run table, run records, layout pictures |

## Open items

Every miss stands with its figure in signoff/pending. In short:

- Electrical: the tdo pad's 10.25 pF against the kit's tri-state pads' 10 pF tables, a
  limit of the kit's characterization (every tri-state and bidirectional pad of the kit
  stops its tables at 10 pF, and tdo drives the board only while the TAP shifts, so it
  takes a tri-state pad). The ECO upsizes the read registers near their limits, and
  no other pin is over its limit (run 18).
- The routing check counts the 46 pad ports on their bond pads' TopMetal2; no routed
  wire lies above Metal5.
- Macro-path margin, closed in run 18: the ECO clocks a register that launches into an
  SRAM input under 0.7 ns from a tree buffer further up its branch
  ([runs/12-closure-run18.rst](runs/12-closure-run18.rst)). The registers left are
  those whose reset recovery or data input has under 0.6 ns; the worst group is B_MEN
  of buffer macro 1 at +0.447 ns. The three attempts before it (run 13's variant c,
  runs/13c-flow.patch; run 14's variant d, runs/14d-cts.patch; the ECO's macro-path
  round of runs 15 to 17) are recorded in runs/.
- The flow reads the kit's standard-cell Liberty (release 0.1.4), sign-off the copy in
  the kit's OpenROAD platform (release 0.1.3); 0.1.4's pin capacitance ranges read late
  paths about 3% slower. The flat checks read sign-off's, so that they compare with it;
  the partition's timing views and the ECO still use the flow's (run 16: the ECO read
  -0.19 ns on a path that sign-off read at -0.047 ns).
- The ECO draws every signal wire of the top again after its repair, which moves
  slack: its worst repaired path in run 16 went from +0.062 ns to -0.19 ns in its own
  figures. The top's ECO repairs to 0.3 ns for that (run 17); the redraw itself stays.
- With both corners in one session the ECO reads host_clk's latency from the fast
  corner (-0.84 ns on the host outputs, which sign-off passes); its setup round leaves
  host_clk out, and its summary's setup figure still carries that reading.
- Review cases 16 and 19 need the customer. Case 14 is closed on run 13a: the band
  between the buffer columns and the partition costs nothing.
- The flow's clock tree and global-route stages estimate wires at nominal capacitance,
  where sign-off scales it by 1.12 at the slow corner. The partition's Liberty views are
  timed in the session that extracts them, which gave a slow clock insertion of 1.27 ns
  where the same extraction read back from its SPEF gives 1.40 ns (1.42 ns scaled), and
  detailed routing, the ECO and the final stage of the top time the partition by its
  placed views (run 13). Variants b, c and d correct both; they are not in the landed
  flow.
- Three branches of the RTL cannot be reached by any legal input: the SNR weight clamp
  and negative margin (arx_snr.v) and the sweep cycle counter's saturation
  (arx_sweep.v).
- Surviving mutants: arx_chip's partition clock gate test-enable pin and the capture
  unit's accept condition; arx_xcorr's lane 4 test-sample bit 15 during stalls and the
  partition's operand_valid reset, which no port shows.
- The design is about twice the planned cell count, mostly the detector's 48
  multipliers; the core grew to 2,328.48 um to keep 53%.

## Release 1.0

Version 1.0 is tagged `v1.0` on the commit that records run 12. Its flow, constraints
and RTL are those of `b7b2a1a`, on which the release run of `make signoff` was made from
a clean checkout; the tagged commit adds this record, the pictures and the pending rows
(the rtl row removed). Verdicts of the release run: **arx_xcorr SIGNOFF PASS** (27
checks); **arx_chip SIGNOFF FAIL**, 26 checks passed, rtl failed on its stale pending
row (`signoff run --only rtl` passes without it), and slack, electrical and routing open
with the figures above. The hand-off views of both levels (`make handoff`) were written
from run 12's final databases. Open at release: the test-mode output host_data[3]
(-0.203 ns), the tdo pad's 10.25 pF, the 46 pad ports on TopMetal2, 34 macro pin groups
under the 0.4 ns margin, flat setup (-0.050 ns func, -0.252 ns shift), the four-chip
board bench on the final netlists, and review cases 14, 16 and 19.

After the release, run 13a rebuilt the tagged flow's layout from an empty build folder
and repeated it in every figure that was read again. Its sign-off of the top, without
the rtl row, passed rtl and 24 other checks; with drc and lvs run apart (see Targets and
results), the tagged state's verdict is OPEN (27 checks pass; slack,
electrical and routing open). The four-chip board bench then
passed on run 13a's final netlists (151 checks, no delays), which closes the last item of
the release that was open on the final netlists.
