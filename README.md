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

![Routed arx_chip, run 9](runs/arx_chip_small.png)

## Targets and results

The RTL was frozen at commit `4b64a20` and changed since for review cases 25 to 27
(doc/design_review.rst, RTL freeze). Run 9 is the flow of commit `542bf37` with the
partition's global-route target of commit `4927a06`
([runs/05-closure-run9.rst](runs/05-closure-run9.rst)). **arx_xcorr is signed off:
SIGNOFF PASS in run 9.** arx_chip is not signed off: run 9 was routed (0 router markers, 0
antenna nets, Metal2 density 39.4%) and its whole sign-off run was still in the kit's DRC
deck when the session ended. Its finished checks: equiv, structure, antenna,
placement, bench, gatesim, grid, sdc, macros, power, ir, mutants and coverage pass; the
slack reports read func setup -1.980 ns, hold -0.256 ns. Figures below that name run 7 or
8 are older. Open items stand in
signoff/pending.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Symbol rate | 62.5 ksymbols/s | 62.5 | bench run workload | met (RTL) |
| Memory BIST | at most 12,000 core cycles | 10,271 (bench), 10,275 on run 8's final netlists, all 11 macros pass, 5 injected faults found at their addresses | bench run mbist, make bist-record | met (no delays) |
| Strobe to timing-error update | at most 20 core cycles | 18 for all 147 strobes | make latency | met (RTL) |
| arx_xcorr sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 9 | met |
| arx_xcorr setup and hold | WNS 0 at 115 MHz, 50 ps hold | +0.227 ns setup (slow), +0.099 ns hold (fast), every mode | run 9, signoff slack | met |
| arx_chip sign-off | SIGNOFF PASS | run 7: 18 checks pass, 13 fail; run 8 (part): 13 pass | runs 7 and 8 | open |
| arx_chip setup and hold | WNS 0 at 115 MHz, 50 ps hold | run 8: func setup -0.896 ns (detector enable, case 25), hold -0.075 ns, ring_dout -0.372 ns in shift; run 9 at the tree: setup -0.748 ns, hold -0.081 ns before routing | runs 8 and 9 | open |
| Macro-path setup slack | 0.4 ns | run 8: 31 of 201 pin groups under it, worst -0.479 ns (BIST enables, case 23, fixed in synthesis for run 9) | make macro-slack | open |
| Flat timing of both levels | no negative slack | run 8: func setup -0.479 ns, hold -0.311 ns; shift setup -0.134 ns, hold -0.311 ns | make flat-timing | open |
| Static IR drop | 2.4% top, 0.6% partition | partition 0.090% (run 9), top 0.829% (run 8) | signoff ir | met |
| Supply pad currents | within the LEF's DC limits | run 8: 6 north and south pads had no strap; run 9 straps all six (case 22), not yet measured | make pad-currents | open |
| DRC, LVS, antennas | clean | partition clean (run 9); top 283 DRC violations and 1 LVS fault in run 7, whose causes run 9 fixes (runs/05-closure-run9.rst), not yet measured | signoff drc, lvs, antenna | open |
| Square core at 53% | 53% placed | core 2,328.48 um (die 3,054.24 um), 53.0% placed | run 9, make check-floorplan | met |
| North-east keep-out | no cells or signal wires | empty on the routed top (run 8); edges now on the site and row grid | make check-routed | met |
| 62 pads by side | 22 ADC west, 11 host east, 9 south, 4 north, 16 supply | as specified, doc/pad_list.csv | make check-routed, pad-list-check | met |
| Scan | four chains, balanced within ten flops | run 8: 2,379/2,378/2,378/2,378 (partition 317/317/317/316), flushed in Icarus | make check-routed, scan-sim-chip | met |
| Sizing | LANES 6 to 10 nearest 31,000 cells | LANES 6: about 66,000 logic cells | synthesis | estimate exceeded, recorded in the plan |
| Mutants | 85% of 30, 70% of 20 | arx_chip 29 of 30, 19 of 20; arx_xcorr 28 of 30, 20 of 20 | signoff mutants (in CI) | met |
| Coverage | 90% lines and branches | arx_chip 99.9% and 99.6%, arx_xcorr 100% | signoff coverage (in CI) | met |
| No control output unknown after reset | four-state simulation | 800 checks, 0 unknown | make reset-sim | met (RTL) |
| Four-chip board | JTAG chain integrity, ring signature at 1,024 bits | 151 checks pass on the RTL; the JTAG part passes on run 8's final netlist (56 checks, one chip) | make board-sim | met |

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

- arx_chip: run 9 has to be routed and signed off. Its fixes for run 8's misses (review
  cases 22 to 27, runs/05-closure-run9.rst) are in the flow and RTL but not yet
  measured at sign-off: setup at the detector and the BIST enables, the rtl and equiv
  checks, crossings (entries for every interface; the ring readback now follows a
  scheme), DRC (Metal2 density, fill at the seal ring's corners, off-grid keep-out),
  LVS at the partition's edge, pad currents, clock slew and SRAM pin loads.
- arx_chip, not yet addressed: ring_dout setup in shift (-0.372 ns in run 8), the tdo
  pad's load (10 pF of board plus its bond pad, against the kit's tri-state pads'
  10 pF tables), the 46 pad nets that the routing check counts on TopMetal2, and the
  0.24 ns by which flat timing reads hold into the partition worse than the views do.
- Review cases 14 to 19 and 28 (doc/design_review.rst): 16 and 19 need the customer;
  17 (ring hold with board skew) and 18 and 28 (BIST done and restart) need their
  constraint or RTL change and a test; 15 is specified but not tested.
- Three branches of the RTL cannot be reached by any legal input: the SNR weight clamp
  and negative margin (arx_snr.v) and the sweep cycle counter's saturation
  (arx_sweep.v).
- Surviving mutants: arx_chip's partition clock gate test-enable pin and the capture
  unit's clear branch; arx_xcorr's lane 4 test-sample bit 15 during stalls and the
  partition's operand_valid reset, which no port shows.
- The design is about twice the planned cell count, mostly the detector's 48
  multipliers; the core grew to 2,328.48 um to keep 53%.
