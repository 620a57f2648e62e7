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

![Routed arx_chip, run 11](runs/arx_chip_small.png)

## Targets and results

The RTL was frozen at commit `4b64a20` and changed since for review cases 18 and 23 to
28 (doc/design_review.rst, RTL freeze). Run 11 is a new synthesis and layout of the top
with the partition of run 10 ([runs/07-closure-run11.rst](runs/07-closure-run11.rst)).
Its figures come from one `make signoff` on a clean checkout of commit `ff3df57` (flow
of `636f54e`, RTL of `cf61c5b`). **arx_xcorr is signed off: SIGNOFF PASS**, 27 checks.
arx_chip is not signed off: run 11 ends **SIGNOFF FAIL**, with 25 checks passed (DRC and
LVS clean, hold, clocks, crossings, equiv, levels among them), sdc failed and four open
on the pending list: setup (-0.352 ns functional, -0.605 ns at the test-mode outputs),
electrical (tdo only), rtl and the routing check's pad ports. The sdc failure is the
ring inputs' 1 ns minimum delay of run 11's constraints, which the specification's
ring budget does not allow; the constraints after run 11 hold them at 0, and `signoff
run --early` passes sdc on them, but the layout was not built again with them. Every
open item stands with its figure in signoff/pending. Figures below that name an earlier
run were not measured again.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Symbol rate | 62.5 ksymbols/s | 62.5 | bench run workload | met (RTL) |
| Memory BIST | at most 12,000 core cycles | 10,836 (bench), 10,793 on run 11's final netlists, all 11 macros pass, 5 injected faults found at their addresses | bench run mbist, make bist-record | met (no delays) |
| Strobe to timing-error update | at most 20 core cycles | 18 for all 147 strobes | make latency | met (RTL) |
| arx_xcorr sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 11 release run (run 10's layout) | met |
| arx_xcorr setup and hold | WNS 0 at 115 MHz, 50 ps hold | +0.207 ns setup (slow), +0.099 ns hold (fast), every mode | run 10, signoff slack | met |
| arx_chip sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass, sdc fails, 4 open (rtl, routing, slack, electrical) | run 11 | open |
| arx_chip setup | WNS 0 at 115 MHz | func -0.352 ns on 6 endpoints (detector, group_err to err_sum); shift and capture -0.605 ns on 4 test-mode outputs | run 11, signoff slack | open |
| arx_chip hold | 50 ps | met at every corner and mode (worst +0.064 ns, fast corner) | run 11, signoff slack | met |
| Clock tree | 150 ps clock slew at typical, port skew | met | run 11, signoff clocks | met |
| Crossings | every crossing listed by scheme | 22 of 22 items pass | run 11, signoff crossings | met |
| Macro-path setup slack | 0.4 ns | 2 of 201 pin groups under it, worst +0.297 ns (A_WEN of buffer macro 4); every BIST group holds it | run 11, make macro-slack | open |
| Flat timing of both levels | no negative slack | hold passes in func and shift; setup func -0.501 ns, shift -0.639 ns | run 11, make flat-timing | open |
| Static IR drop | 2.4% top, 0.6% partition | partition 0.090% (run 10), top 0.93% (11.1 mV) | run 11, signoff ir | met |
| Supply pad currents | within the LEF's DC limits | 10 pads pass | run 11, make pad-currents | met |
| DRC, LVS, antennas | clean | clean on both levels (0 DRC violations, LVS 28 of 28 items, 0 antenna nets) | run 11, signoff drc, lvs, antenna | met |
| Square core at 53% | 53% placed | core 2,328.48 um (die 3,054.24 um), 53.5% placed | run 11, make check-floorplan | met |
| North-east keep-out | no cells or signal wires | empty on the routed top | run 11, make check-routed | met |
| 62 pads by side | 22 ADC west, 11 host east, 9 south, 4 north, 16 supply | as specified, doc/pad_list.csv | make check-routed, pad-list-check | met |
| Scan | four chains, balanced within ten flops | 2,400/2,399/2,399/2,399 (partition 317/317/317/316), flushed in Icarus on run 11's final netlists | make check-routed, scan-sim-chip | met |
| Sizing | LANES 6 to 10 nearest 31,000 cells | LANES 6: about 66,000 logic cells | synthesis | estimate exceeded, recorded in the plan |
| Mutants | 85% of 30, 70% of 20 | arx_chip 29 of 30, 19 of 20 (run 11); arx_xcorr 28 of 30, 20 of 20 | signoff mutants (in CI) | met |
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
passed and failed. From a clean clone of commit `0ed4c20` it printed `ci: 19 passed, 0
failed` after 18 minutes with an empty HOME, while other runs shared the machine. A
clean clone of `ff3df57` failed two steps (early-chip on the ring inputs' minimum delay,
check-routed on the chain tracer), both fixed in the following commit, and a clean clone
of `0f7129a` (later commits change only documents and pictures) printed `ci: 19 passed,
0 failed` after 35 minutes with an empty HOME.

    make signoff

builds both levels from a clean checkout to their GDS, runs `signoff run --record` on
arx_xcorr and then arx_chip, and then the project's own checks: the floorplan check on
the placed levels and `make flat-timing macro-slack pad-currents check-routed
pad-list-check scan-sim-xcorr scan-sim-chip latency board-sim reset-sim` on the final
databases. The release run of run 11 took 82 minutes on 10 threads for both levels
and the own checks, most of it the kit's DRC deck on arx_chip. Each own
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

- arx_chip setup, functional: -0.352 ns on 6 endpoints of the detector's adder tree
  (group_err to err_sum), which the ECO's resizing did not close (run 11).
- Test-mode outputs in shift and capture: -0.605 ns at host_data[3] and three more.
  The pad into 10 pF takes 4.5 ns and the core_clk tree 3.7 ns through the ring clock
  mux of the 10 ns budget. The ECO times these outputs in a round of its own but could
  only resize. Ending each chain beside its output pad is the next step.
- sdc (run 11 only): the ring inputs' 1 ns minimum delay; the constraints now hold it at
  0 ns and ring_dout's at 2 ns (review case 17), not yet built into a layout.
- rtl (review case 24): 822 of 9,025 registers apart (run 11). Removing port_b_busy and
  keeping the wrappers' registers took it only from 832; the cause is not found.
- Electrical: the tdo pad's 10.25 pF against the kit's tri-state pads' 10 pF tables, a
  limit of the kit's characterization.
- The routing check counts the 46 pad ports on their bond pads' TopMetal2; no routed
  wire lies above Metal5.
- Two functional macro pin groups under the 0.4 ns margin (A_WEN of buffer macros 0 and
  4, at 0.317 and 0.297 ns).
- The ECO of run 11 lost some of the constraints' exceptions after its test-mode round,
  so its hold repair and closing report ran on them (its summary reads -36.7 ns at the
  tck paths). It now reads the constraints again after the round; this was checked in a
  scratch session on run 11's route, not in a whole run.
- Review cases 16 and 19 need the customer. Case 14 is unchanged.
- The flow's clock tree and global-route stages estimate wires at nominal capacitance,
  where sign-off scales it by 1.12 at the slow corner; the partition's Liberty views
  are extracted at nominal too.
- Release 1.0 is not tagged: the release run ended SIGNOFF FAIL on arx_chip, and `make
  handoff` was not run on run 11.
- Three branches of the RTL cannot be reached by any legal input: the SNR weight clamp
  and negative margin (arx_snr.v) and the sweep cycle counter's saturation
  (arx_sweep.v).
- Surviving mutants: arx_chip's partition clock gate test-enable pin and the capture
  unit's accept condition; arx_xcorr's lane 4 test-sample bit 15 during stalls and the
  partition's operand_valid reset, which no port shows.
- The design is about twice the planned cell count, mostly the detector's 48
  multipliers; the core grew to 2,328.48 um to keep 53%.
