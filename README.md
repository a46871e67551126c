# santee-rx

santee-rx is a three-phase narrowband power-line OFDM receiver block for a smart-meter modem chip, in IHP SG13G2 at
120 MHz. Each mains phase has its own front end (zero-crossing tracking, 32 noise slots, impulse clipping and
blanking) and symbol buffers. One FFT, one demapper, one deinterleaver, a soft-decision K=7 Viterbi decoder and an
RS(255,239) errors-and-erasures decoder serve the three phases in turn. Decoded bytes leave on an 8-bit AXI4-Stream,
configuration arrives on a second one, and an IEEE 1149.1 TAP opens an IEEE 1687 network of five memory BIST
controllers. The block holds fifteen SRAM macros.

![Routed layout of santee_rx](doc/layout.png)

## Targets and results

Release 1.5 is a test change at unchanged function. Every clock gate's test enable is now driven by `scan_en`
alone, where release 1.4 used `scan_en` or `test_mode`, so a scan capture sets and observes the enables of all 74
gates (weakness W14), and `test_mode` keeps only the bypass of the reset synchronizer (specification 8.1). The shift
mode no longer holds `scan_en` at 1: it times `scan_en` as a `clk` input with a 20 ns budget, so both of its edges
reach every SE pin, TE pin and scan output, and the capture paths are timed in the same mode. A new own check, `make
scan-capture`, simulates the final netlist through the tester's sequence with each gate's enable stuck at 0 and at
1. Every register and output equals release 1.4 on every cycle of the nine bench runs (`make side-by-side`, `make
port-trace`), and the testbench and its cases are those of release 1.4.

Release 1.5 is tag `v1.5`. Its commit adds only documents, run records and one own row of `signoff/pending` to commit 8ba5965, from which the release
runs were made (`make signoff` in a fresh clone with an empty build folder, then `signoff run --release` on both
configurations, `runs/release_1_5.rst`). Release 1.5 is **signed off**: `make signoff` gave SIGNOFF PASS at
both levels with every own check passing, scan capture included, and `signoff run --release` gave SIGNOFF PASS for
the frozen design and the ECO. The ECO's `--release` run was made in a second fresh clone of 8ba5965 on a new
machine, after its first run was cut off by a machine shutdown; both DEFs were rebuilt there byte for byte. `signoff/pending` holds no sign-off row. Its one own row lists the 17 gate enable faults
that scan capture cannot detect, with its figure (W14), and the sign-off's lock check passes with it. Release 1.4
(tag `v1.4`) is superseded.

The table gives each target of the specification against the release run release-signoff-1.5 on commit 8ba5965 (the ECO gives the same slacks within 2 ps), with the project's own checks
on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func and bist | 8.333 ns, 0.25 ns uncertainty, 5% OCV; at least +0.40 ns kept | +0.668 ns slack | sign-off `slack` |
| Clock-gate enables, setup and hold | as the core clock | +1.882 ns setup (slow), +0.259 ns hold (fast) | `make worst-paths` |
| Scan shift and capture, setup at the slow corner | 50 ns; `scan_en` and `scan_in` 20 and 25 ns outside | met; `scan_en` to `scan_out` +2.010 ns, to SE pins +24.022 ns, to TE pins +24.263 ns | sign-off `slack`, `make worst-paths` |
| `scan_en` hold at the fast corner | 0 ns outside | +0.245 ns to SE pins, +0.435 ns to TE pins, +0.577 ns to `scan_out` | `make worst-paths` |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.079 ns slack (fast corner) | sign-off `slack` |
| TCK | 50 ns, asynchronous to clk | met in every mode | sign-off `slack` |
| Port budgets: AFE, streams, TAP, scan | 3.3 ns, 4.2 ns, 20 ns, 20 and 25 ns | met | sign-off `sdc`, `clocks` |
| Gate enables stuck at 0 and 1, by scan capture | all 148 detected | 131 detected (74 stuck at 0, 57 stuck at 1) with 160 patterns and no unknown bit; the 17 others are enables stuck at 1 whose registers keep their hold condition, excited without a changed bit (open, W14) | `make scan-capture` |
| Stuck-at coverage of the whole netlist | none | not measured, no ATPG tool | - |
| Latency, last sample to last byte | 24,000 cycles | 19,340 cycles | bench `latency` run |
| Overruns at the peak workload | 0 | 0 | bench `workload` run |
| Output time of every codeword | bounds of specification 4.1 | every codeword of all runs with frames within its bounds | bench, all runs with frames |
| Power at the peak workload | at most 20.5 mW, 19.3 mW aimed | 9.75 mW | sign-off `power` |
| Idle power, all phases tracking | none | 8.80 mW (8.52 mW in 1.4) | `make idle-power` |
| Static IR drop, each rail | 1.6% at the workload's power | 0.10% VDD, 0.13% VSS | sign-off `ir` |
| Static IR drop in memory BIST | 1.6% at the same check | 0.35% VDD, 0.34% VSS (37.7 mW by the engine) | `make bist-power` |
| Utilization, cells and macros over the core | 53% +/- 1 | 53.07% without tap and antenna cells | `make utilization` |
| Outline | 2:1 rectangle, die at most 3,829,000 um2 | die 2,766.96 x 1,383.48 um (3,828,034 um2), core 2,706.24 x 1,277.64 um | sign-off `placement`, `goals` |
| Size | planned 35,000 cells (specification 9.1), ceiling 62,000 | 33,362 synthesized cells, 46,581 placed | sign-off `size`, `placement` |
| DRC with density, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| ZC_INVERT ECO | metal only | base layers equal to the frozen GDS on all 12 layers; SIGNOFF PASS | `make eco`, sign-off of `santee_rx_eco.toml` |
| Spare clusters | within 150 um of every cell | 143.9 um at most (126.5 um in 1.4), 115 clusters | `make spare-reach` |
| SRAM clock ahead of the register leaves | 0.70 +/- 0.15 ns on the mean | 0.761 ns on the mean (0.506 to 1.209 ns by pin) | `make clock-report` |
| Scan chains | 8, every chain shifts with every gate open | 8 chains of 705 or 706 flops | `make scan-shift` |
| No control output unknown after reset | none | none | `make reset-check`, `make fourstate` |
| Timing models against the layout | within 5% of each port budget, 10 ps optimism | passes | `make check-models` |
| Function against release 1.4 | unchanged | every register (748) and every output equal on every cycle of all nine runs | `make side-by-side`, `make port-trace` |
| FFT schedule, impulse profile update, SRAM enables and read gates | specification 3.1, 3.3, 4, 6.1, 6.2 | no failure in all nine runs | `make rules` |
| Coverage | 90% of lines and branches; 97% and 94% aimed | 97.5% lines, 95.3% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | sign-off `mutants` |
| Bench time | 40 s for all runs | **83 to 111 s** in the sign-off runs of 1.5, each beside other runs; 73 s alone in 1.4. Alone on a slower machine, 136 to 178 s for 1.5 and 148 to 173 s for 1.4, no change beyond the spread (run bench-alone-1.5; open, the bench is locked as released in 1.4) | sign-off `bench` |

The table below compares release 1.5 (runs signoff-1.5, worst-paths-1.5 and scan-capture-1.5) with release 1.4
(runs release-signoff-1.4 and worst-paths-1.4). `runs/rebuild_1_5.rst` gives the cause of each change.

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Gate test enable | `scan_en` or `test_mode` | `scan_en` |
| Gate enable faults detected by scan capture | 0 of 148 (`make scan-capture-bad`) | 131 of 148, 17 hold-only |
| `scan_en` timed | no (held at 1 in shift mode) | to 5,642 SE pins, 74 TE pins and 8 scan outputs |
| `scan_en` to `scan_out`, setup and hold | not timed | +2.010 ns, +0.577 ns |
| Setup and hold slack | +1.029 ns, +0.078 ns | +0.668 ns, +0.079 ns |
| Clock-gating setup and hold | +1.998 ns, +0.332 ns | +1.882 ns, +0.259 ns |
| Power at the peak workload | 9.46 mW | 9.75 mW |
| Synthesized cells, standard-cell area | 33,392, 749,705 um2 | 33,362, 749,933 um2 |
| Placed cells, utilization | 46,325, 53.06% | 46,581, 53.07% |
| Timed endpoints, exceptions | 51,328, 14 | 57,044, 13 |
| Mutants, coverage | 26 of 30, 18 of 20; 97.5%, 95.3% | the same |

## State

Release 1.5 (tag `v1.5`) is a new layout of the same function: every register and output equals release 1.4 on
every cycle of all nine bench runs. Its release runs from a fresh clone of commit 8ba5965 (release-signoff-1.5,
release-frozen-1.5, release-eco-1.5, `runs/release_1_5.rst`) ended in SIGNOFF PASS for the frozen design and the
ECO, and rebuilt the DEFs of the working checkout byte for byte. The ZC_INVERT ECO was redone on the new frozen
layout and keeps its base layers equal to the frozen GDS on all 12 layers. The own checks pass on the same layout:
reset, scan shift through all eight chains, scan capture, utilization, clock report, spare reach, timing models,
the specification rules, BIST-mode power, and, in the working checkout, the four-state runs of all nine bench runs
on the RTL and the netlist and idle power (8.80 mW, run idle-1.5).

The scan test plan (specification 8.1) was reviewed before the RTL changed, and its findings R73 to R83 stand in
`doc/design_review.rst` with their fixes and runs. The scan budgets are in `doc/interface.rst` and the tester's
sequence and ATPG settings in `doc/integration.rst`, section 8.3.

Open:

- 17 of the 148 gate enable faults, stuck at 1 on gates whose registers all keep their hold condition, change no
  register and pass every test (W14, `runs/scan_capture.rst`). The capture check lists them and shows each excited
  without a changed bit; no proof covers every state;
- stuck-at coverage of the whole netlist is not measured, since no ATPG tool is available, and no at-speed test is
  made (W17). The cells that feed only the macros' functional inputs are tested by neither scan nor memory BIST
  (W16, specification 8.1);
- the bench time against 40 s: 83 to 111 s in this release's sign-off runs, each beside other runs, and 73 s alone for the same bench in 1.4 (on a slower machine, 136 to 178 s for 1.5 and 148 to 173 s for 1.4 alone, run bench-alone-1.5). The bench is locked as released in 1.4, and the cause is the 74 bank
  gates in the simulator (`runs/bench_time.rst`, section 8);
- equivalence of the placed netlist treats unknown RTL values as free and leaves glitches and the clk/tck crossings
  unchecked (`runs/equivalence.rst`), the sign-off's rtl check rests 112 compare points of the demapper's
  multipliers on random cycles, and release 1.5 against 1.4 rests on the side-by-side simulation of the bench runs,
  not a proof;
- the known weaknesses W1, W2, W4 to W7, W12, W14 (narrowed), W15 (narrowed), W16 and W17 of
  `doc/design_review.rst`, section 2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `santee_rx` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model, transmitter, channel and case generator |
| `tests/cases/` | generated test inputs with their expected output (see `tests/cases/README.rst`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `bist.sdc`) and interface |
| `flow/` | layout stages in OpenROAD Tcl, from floorplan to GDS and views |
| `scripts/` | own checks (floorplan, scan shift and capture, macro shadow, reset, four-state bench, port trace, side-by-side registers, specification rules, idle power and power by class, utilization, clock tree, spare reach, timing models, worst paths, integration tables), area by unit and the outline |
| `signoff/` | sign-off configurations (block, ECO, BIST power), the locked limits and the pending list |
| `views/` | committed LEF abstracts and Liberty models of the frozen design and the ECO |
| `doc/` | specification, interface, integration notes, design review |
| `eco/` | the metal-only ECO: RTL patch, layout script and base-layer comparison |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, KLayout, ImageMagick (for the
README picture only), Verilator, Python 3 with NumPy and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the specification rules, synthesis, the flow through detailed placement, equivalence of its netlist, the early sign-off run and the floorplan check |
| `make place` | synthesis and the layout stages through detailed placement, timing and picture |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets and the fixed outline |
| `make gds views` | the back end through the filled GDS, and the hand-off views in `build/flow/final/` |
| `make eco eco-views` | the ZC_INVERT metal-only ECO on the frozen layout and its views, in `build/eco/` |
| `make update-views update-eco-views` | copies the abstracts and timing models into `views/` |
| `make checks` | the own checks: four-state reset, scan shift, scan capture, utilization, clock report, spare reach, timing models, specification rules |
| `make scan-capture scan-capture-bad` | gate-level scan capture of the final netlist with every gate enable stuck at 0 and at 1, then the same on release 1.4's netlist, which must fail |
| `make macro-shadow` | counts the logic around the macros that scan capture neither observes nor controls |
| `make area` | cells, registers and area by unit, from a synthesis that keeps every module |
| `make port-trace` | every bench run on the RTL of v1.4 and of the work tree, with the outputs compared cycle for cycle |
| `make side-by-side` | every bench run on the work tree's RTL with the RTL of v1.4 beside it, every register compared on every cycle |
| `make rules rules-bad` | every bench run on the RTL with own checkers bound in for the FFT schedule, the impulse profile update and the SRAM wrappers' enables and read gates, then five planted faults that each must fail their rule |
| `make idle-power` | power of the final layout with the block idle and every phase tracking, from an own bench on the netlist |
| `make fourstate` | every bench run in four states on the RTL and the final netlist |
| `make worst-paths` | the ten worst setup, hold and clock-gating endpoints, the worst endpoint of each class, and `scan_en`'s paths in shift mode |
| `make bist-power` | power and static IR drop with all five BIST controllers running |
| `make integration-tables` | the layout tables of the integration notes, from the final DEF |
| `make signoff` | everything from a clean checkout: both layouts, both whole sign-offs side by side, the own checks, the worst paths and BIST-mode power |
| `python3 model/check.py` | runs the reference model on every case |
| `python3 model/gen_cases.py`, `python3 model/gen_timing.py` | writes the test cases and their output time bounds |
