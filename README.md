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
the sign-off command on each. The design is not signed off.

![Routed arx_chip, run 7](runs/arx_chip_final.png)

## Targets and results

The RTL is frozen at commit `4b64a20` (doc/design_review.rst, RTL freeze). Run 8 was
made by the flow of commit `01e3ebf` on both levels: arx_xcorr has a whole sign-off run,
arx_chip one without drc, lvs, rtl and the simulations, which its whole run 7 (flow of
commit `22bb0bb`) supplies ([runs/04-first-full-pass.rst](runs/04-first-full-pass.rst)).
Open items stand in signoff/pending.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Symbol rate | 62.5 ksymbols/s | 62.5 | bench run workload | met (RTL) |
| Memory BIST | at most 12,000 core cycles | 10,271 | bench run mbist | met (RTL) |
| Strobe to timing-error update | at most 20 core cycles | 18 for all 147 strobes | make latency | met (RTL) |
| arx_xcorr sign-off | SIGNOFF PASS | 26 checks pass, mutants fail (70% against 85%) | run 8 | open |
| arx_xcorr setup and hold | WNS 0 at 115 MHz, 50 ps hold | +0.051 ns setup (slow), +0.109 ns hold (fast), every mode | run 8, signoff slack | met |
| arx_chip sign-off | SIGNOFF PASS | run 7: 18 checks pass, 13 fail; run 8 (part): sdc, macros, power, ir pass, 6 checks open | runs 7 and 8 | open |
| arx_chip setup and hold | WNS 0 at 115 MHz, 50 ps hold | func setup -0.896 ns (detector), func hold -0.075 ns, shift ring_dout output -0.372 ns; shift hold and capture recovery met | run 8, signoff slack | open |
| Macro-path setup slack | 0.4 ns | 31 of 201 pin groups under it, worst -0.479 ns (BIST, case 23); functional worst -0.038 ns; all reads meet it | run 8, make macro-slack | open |
| Flat timing of both levels | no negative slack | func setup -0.479 ns, hold -0.311 ns; shift setup -0.134 ns, hold -0.311 ns | run 8, make flat-timing | open |
| Static IR drop | 2.4% top, 0.6% partition | partition 0.057%, top 0.829% | run 8, signoff ir | met |
| Supply pad currents | within the LEF's DC limits | 4 of 10 pads at most 3.9%; 6 north and south pads have no strap | run 8, make pad-currents | open |
| DRC, LVS, antennas | clean | partition clean (run 8); top 283 DRC violations (Metal2 density and fill, fill at the seal ring's corners, Metal1 off grid), 1 LVS fault at the partition's edge, antennas clean (run 7) | signoff drc, lvs, antenna | open |
| Square core at 53% | 53% | core 2,328.48 um (die 3,054.24 um), 53.5% placed, 55.3% routed | run 8, make check-floorplan, check-routed | met at placement |
| North-east keep-out | no cells or signal wires | empty on the routed top | make check-routed | met |
| 62 pads by side | 22 ADC west, 11 host east, 9 south, 4 north, 16 supply | as specified, doc/pad_list.csv | make check-routed, pad-list-check | met |
| Scan | four chains, balanced within ten flops | 2,379/2,378/2,378/2,378 (partition 317/317/317/316), flushed in Icarus | make check-routed, scan-sim-chip | met |
| Sizing | LANES 6 to 10 nearest 31,000 cells | LANES 6: 51,541 + 14,412 = 65,953 logic cells | synthesis | estimate exceeded, recorded in the plan |
| Mutants | 85% of 30, 70% of 20 | arx_chip 29 of 30, 19 of 20; arx_xcorr 21 of 30 | signoff mutants | open at arx_xcorr |
| Coverage | 90% lines and branches from RTL freeze | arx_chip 99.9% and 99.6%, arx_xcorr 100% | signoff coverage (in CI) | met |
| No control output unknown after reset | four-state simulation | 800 checks, 0 unknown | make reset-sim | met (RTL) |
| Four-chip board | JTAG chain integrity, ring signature at 1,024 bits | 55 checks pass | make board-sim | met (RTL) |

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
passed and failed. From a clean clone of commit `bb52c93` it printed `ci: 19 passed, 0
failed` after 25 minutes on 4 threads, while a place-and-route run used 10 more.

    make signoff

builds both levels from a clean checkout to their GDS, runs `signoff run --record` on
arx_xcorr and then arx_chip, and then the project's own checks: the floorplan check on
the placed levels and `make flat-timing macro-slack pad-currents check-routed
pad-list-check scan-sim-xcorr scan-sim-chip latency board-sim reset-sim` on the final
databases. A whole sign-off run took 6 minutes on arx_xcorr and 85 minutes on arx_chip
(run 7), most of it the kit's DRC deck. Each own check has a `-bad` target that must
fail. The stages are `synth-`, `floorplan-`, `pdn-`, `place-`, `cts-`, `groute-`,
`route-` and `final-` followed by `xcorr` or `chip`; `make pictures` draws the routed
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

- arx_chip timing: detector paths in func setup, hold into the partition's inputs,
  ring_dout in shift, and the BIST enables of the eight buffer macros, which come from
  one register that synthesis merges (review case 23).
- arx_chip sign-off: 7,638 crossings still to list, 1,013 registers that the rtl check
  finds different from the RTL (review case 24), electrical limits at SRAM pins and the
  tdo pad, clock slew on two pins, the pad nets on TopMetal2, Metal2 density and the pad
  ring and off-grid markers of the DRC deck, and one LVS fault at the partition's edge.
- arx_xcorr: 21 of 30 mutants caught, since the partition is tested only through the
  top's bench.
- The north and south supply pads have no strap to the core ring (review case 22).
- Flat timing and the macro-path margin fail on run 8 (see the table).
- Three branches of the RTL cannot be reached by any legal input: the SNR weight clamp
  and negative margin (arx_snr.v, lines 159 and 160) and the sweep cycle counter's
  saturation (arx_sweep.v, line 279).
- Surviving mutants of arx_chip: the partition clock gate's test-enable pin (no port
  shows it in functional mode) and the capture unit's clear branch (redundant under
  every reachable state).
- Findings 14 to 19 of the review table (doc/design_review.rst).
- The design is about twice the planned cell count, mostly the detector's 48
  multipliers; the core grew to 2,328.48 um to keep 53%.
