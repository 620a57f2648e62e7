# Promontory-ARX

Promontory-ARX is a 16-channel DPSK acoustic receiver chip for subsea modems in IHP
SG13G2 at a 115 MHz core clock. It takes the samples of four quad-channel hydrophone
ADCs, mixes each channel to baseband, decimates and matched-filters it into a 2 ms
buffer of eight two-port SRAMs, measures every channel's group delay with a systolic
correlator (the hardened partition arx_xcorr), and combines the 16 aligned channels
into 62.5 ksymbols/s of soft bits for a host. A register ring configures it, an IEEE
1149.1 TAP gives boundary scan and memory BIST over all 11 macros, and scan runs in four
chains. This repository holds the RTL, the bit-accurate reference model, the testbench,
the constraints and our own Yosys and OpenROAD flow, taken so far through placement at
full size on both levels.

![Placed arx_chip, run 4](runs/arx_chip_place.png)

## Targets and results

Figures are from commit `4b64a20`, reproduced from a clean clone of it (runs in [runs/runs.rst](runs/runs.rst)). Nothing is
signed off yet: the clock tree, routing, GDS and the full `signoff run` are still to come.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Symbol rate | 62.5 ksymbols/s | 62.5 | bench run workload | met (RTL) |
| Memory BIST | at most 12,000 core cycles | 10,271 | bench run mbist | met (RTL) |
| Strobe to timing-error update | at most 20 core cycles | 18 (designed schedule) | doc/plan.rst | met in RTL, own script not yet written |
| Core clock, setup at slow corner | 115 MHz, WNS 0 at sign-off | placed, ideal clocks: arx_chip -0.118 ns, arx_xcorr -0.322 ns | run 4 | trial target (-0.43 ns) met; sign-off open |
| Hold at fast corner | 50 ps uncertainty | partition after the tree and global route: +0.061 ns (setup +0.028 ns); top core_clk +0.04 ns (setup -0.38 ns), host ports not yet judged one corner at a time | runs 5 and 6, commit eea97b8 | open |
| Square core at 53% | 53% | 2,328.48 um core at 53.1%, die 3,054.24 um | run 4 | met at placement |
| North-east keep-out | no cells or signal wires | empty (placement and Metal1-5 blockages) | make check-floorplan | met at placement |
| 62 pads by side | 22 ADC west, 11 host east, 9 south, 4 north, 16 supply | as specified | make check-floorplan | met |
| Sizing | LANES 6 to 10 nearest 31,000 cells | LANES 6: 51,541 + 14,412 = 65,953 logic cells | synthesis | estimate exceeded, recorded in the plan |
| Macro-path setup slack | 0.4 ns | not measured | | open |
| Static IR drop | 3% per rail (2.4% top, 0.6% partition) | not run | | open |
| Supply pad currents, seal ring, fill, DRC, LVS | | not run | | open |
| Scan | four chains, balanced within ten flops | scan flops swapped in, chains not stitched | | open |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants | met, survivors listed below |
| No control output unknown after reset | four-state simulation | 800 checks, 0 unknown | make reset-sim | met (RTL) |
| Coverage | 90% lines and branches from RTL freeze | not run | | open |

## Running it

The sign-off command `signoff` (installed on the machine) is the project's sign-off and
is required; only SIGNOFF PASS signs off. The flow needs Yosys with read_slang,
OpenROAD, Verilator, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-check, the sign-off checks lock, design, bench and mutants on
arx_chip and lock, design and bench on arx_xcorr, the flow through placement on both
levels, the floorplan check, `signoff run --early` on both levels, and the four-state
Icarus reset simulation (with its run that must fail). From a clean checkout it took
13.5 minutes on 8 threads. Other targets:
`make place`, `make synth-chip`, `make place-xcorr`, `make check-floorplan`,
`make pictures`, `make reset-sim`. `build/` may be a link to a folder outside the checkout; each stage
reruns when the content of its inputs changes.

| Folder | Contents |
|---|---|
| rtl/ | the design, one module per file |
| tb/ | the top-level testbench and the bench's SRAM models |
| model/ | the reference model, its self-check and the case generator |
| tests/cases/ | bench cases written by model/gen_cases.py |
| flow/ | constraints and the flow scripts, one per stage |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | the plan (specification), the interface specification, the review table, the BSDL |
| runs/ | run table, run records, layout pictures |

## Open items

- Clock trees, scan stitching, routing, fill, seal ring, GDS and the full sign-off of
  both levels, with the project's own scripts for flat timing, macro-path slack, the
  detector latency, pad currents and the four-chip board simulation.
- Surviving mutants: the partition clock gate's test-enable pin (no port shows it in
  functional mode) and the capture unit's clear branch (redundant under every reachable
  state). Buffer macros 5 and 6 never serve as the sweep's reference in the cases.
- Findings 14 to 19 of the review table (doc/design_review.rst): the band between the
  spine and the partition, the capture FIFO under a stuck tag bit, the tdo budget in a
  JTAG chain, ring hold between chips, a BIST start during the memory clear, and the
  package lead numbering.
- The design is about twice the planned cell count, mostly the detector's 48
  multipliers; the core grew to 2,328.48 um to keep 53%.
