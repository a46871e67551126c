# santee-rx

santee-rx is a three-phase narrowband power-line OFDM receiver block for a smart-meter modem chip, in IHP SG13G2 at
120 MHz. Each mains phase has its own front end (zero-crossing tracking, 32 noise slots, impulse clipping and
blanking) and symbol buffers. One FFT, one demapper, one deinterleaver, a soft-decision K=7 Viterbi decoder and an
RS(255,239) errors-and-erasures decoder serve the three phases in turn. Decoded bytes leave on an 8-bit AXI4-Stream,
configuration arrives on a second one, and an IEEE 1149.1 TAP opens an IEEE 1687 network of five memory BIST
controllers. The block holds fifteen SRAM macros.

![Routed layout of santee_rx](doc/layout.png)

## Targets and results

Release 1.4 keeps the design of release 1.3 and makes its testbench strong enough to sign it off. The RTL,
constraints and flow are those of tag `v1.3`. The bench now holds the last byte of every codeword in every run to an
earliest and a latest cycle derived from the specification's schedule (specification 4.1). A new run, `crossings`,
plays case crossing_reject, in which cyclic impulses learned by the profile are blanked on every phase and decide the
bytes, and frames cross a rejected late crossing, a late pulse after a flywheel restart and an early pulse
(`runs/bench_1_4.rst`). Release 1.3 had cut power from 24.1 mW to 9.46 mW with every register of release 1.2
unchanged on every cycle.

Release 1.4 is tag `v1.4`. Its commit adds only documents and run records to commit 1f6478d, from which the release
runs were made (`make signoff` in a fresh clone with an empty build folder, then `signoff run --release` on both
configurations, `runs/release_1_4.rst`). Release 1.4 is **signed off**: `make signoff` gave SIGNOFF PASS at both
levels with every own check passing, and `signoff run --release` gave SIGNOFF PASS for the frozen design and the ECO.
The pending list is empty. Release 1.3 (tag `v1.3`) is superseded.

The table gives each target of the specification against the release run release-signoff-1.4 on commit 1f6478d
(the ECO gives the same slacks within 1 ps), with the project's own checks on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func and bist | 8.333 ns, 0.25 ns uncertainty, 5% OCV; at least +0.40 ns kept | +1.029 ns slack | sign-off `slack` |
| Clock-gate enables, setup and hold | as the core clock | +1.998 ns setup (slow), +0.332 ns hold (fast) | `make worst-paths` |
| Scan shift, setup at the slow corner | 50 ns | +4.336 ns slack | sign-off `slack` |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.078 ns slack (fast corner) | sign-off `slack` |
| TCK | 50 ns, asynchronous to clk | met in every mode | sign-off `slack` |
| Port budgets: AFE, streams, TAP | 3.3 ns, 4.2 ns, 20 ns | met; port-register skew 0.058 ns | sign-off `sdc`, `clocks` |
| Latency, last sample to last byte | 24,000 cycles | 19,340 cycles | bench `latency` run |
| Overruns at the peak workload | 0 | 0 | bench `workload` run |
| Output time of every codeword | bounds of specification 4.1 | every codeword of all runs with frames within its bounds, earliest margins 15 to 947 cycles | bench, all runs with frames |
| Power at the peak workload | at most 20.5 mW for this release, 19.3 mW aimed | 9.46 mW (about 11.6 mW with the macros counted cycle by cycle) | sign-off `power`, `runs/power_recovery.rst` |
| Idle power, all phases tracking | none | 8.52 mW (22.79 mW in 1.2) | `make idle-power` |
| Static IR drop, each rail | 1.6% at the workload's power | 0.12% VDD, 0.13% VSS | sign-off `ir` |
| Static IR drop in memory BIST | 1.6% at the same check | 0.34% VDD, 0.34% VSS (37.5 mW by the engine; about 58 mW with the macros of 1.2, specification 9.7) | `make bist-power` |
| Utilization, cells and macros over the core | 53% +/- 1 | 53.30%, 53.06% without tap and antenna cells | sign-off `placement`, `make utilization` |
| Outline | 2:1 rectangle, die at most 3,829,000 um2 | die 2,766.96 x 1,383.48 um (3,828,034 um2), core 2,706.24 x 1,277.64 um | sign-off `placement`, `goals` |
| Size | planned 35,000 cells (specification 9.1), ceiling 62,000 | 33,392 synthesized cells (32,160 logic cells), 46,325 placed | sign-off `size`, `placement` |
| DRC with density, LVS, antennas | clean | 0 markers, clean, 0 | sign-off `drc`, `lvs`, `antenna` |
| Spare clusters | within 150 um of every cell | 126.5 um at most, 116 clusters | `make spare-reach` |
| SRAM clock ahead of the register leaves | 0.70 +/- 0.15 ns on the mean | 0.712 ns on the mean (0.460 to 1.155 ns by pin) | `make clock-report` |
| Scan chains | 8, every chain shifts with every gate open | 8 chains of 705 or 706 flops | `make scan-shift` |
| No control output unknown after reset | none | none | `make reset-check` |
| Timing models against the layout | within 5% of each port budget, 10 ps optimism | within 0.10% of each budget | `make check-models` |
| RTL, constraints and flow against release 1.3 | unchanged | equal to tag `v1.3`; layouts equal byte for byte (GDS up to header dates) | `git diff v1.3`, release run 1f6478d |
| FFT schedule, impulse profile update, SRAM enables and read gates | specification 3.1, 3.3, 4, 6.1, 6.2 | no failure in all nine runs; five planted survivors each fail their rule | `make rules`, `make rules-bad` |
| Coverage | 90% of lines and branches; 97% and 94% aimed | 97.5% lines, 95.3% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | sign-off `mutants` |
| Bench time | 40 s for all runs | **73 s** alone for nine runs of 21.2 million cycles (54.7 s for the eight runs of 1.3); 83 and 84 s in `make signoff`, 72 and 78 s in the `--release` runs (open) | sign-off `bench` (runs bench-alone-1.4, release-signoff-1.4) |

The table below compares release 1.4 (runs release-signoff-1.4, signoff-1.4 and function-1.4a) with release 1.3
(runs release-signoff-1.3 and bench-alone-1.4v13). The layout figures are those of the same layouts.

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Mutants over all modules | 25 of 30 (survivors 9, 14, 16, 22, 27) | 26 of 30 (14, 16, 22, 27) |
| Mutants in control logic | 17 of 20 (97, 104, 105) | 18 of 20 (97, 104) |
| Coverage, lines and branches | 97.2%, 94.9% | 97.5%, 95.3% |
| Bench runs and cases | 8 runs, 13 cases, 3 of them in no run | 9 runs, 11 cases, every one in a run |
| Codewords whose output time is checked | 2 (latency run) | 47, in every run with frames |
| Simulated cycles of the bench | 17,172,821 | 21,194,570 |
| Bench time alone, quiet machine | 54.7 s | 73 s |
| Power at the peak workload | 9.46 mW | 9.46 mW |
| Setup and hold slack | +1.029 ns, +0.078 ns | the same |
| Synthesized cells, standard-cell area | 33,392, 749,705 um2 | the same |
| Final DEF | MD5 b368383b... | the same |

## State

Release 1.4 (tag `v1.4`) is built on the layouts of release 1.3. Its release runs from a fresh clone of commit 1f6478d (release-signoff-1.4, release-frozen-1.4,
release-eco-1.4, `runs/release_1_4.rst`) ended in SIGNOFF PASS for the frozen design and the ECO, and rebuilt the
DEFs of release 1.3 byte for byte (GDS up to header dates). The ZC_INVERT ECO keeps its base layers equal to the
frozen GDS on all 12 layers. The own checks pass on the same
layout: reset, scan shift through all eight chains, utilization, clock report, spare reach, timing models, the
specification rules, BIST-mode power, and, in the working checkout, the four-state runs of all nine bench runs on
the RTL and the netlist and idle power (8.52 mW, run idle-1.4).

The bench plan (specification 10.1) was reviewed before the bench changed, and its findings R64 to R72 stand in
`doc/design_review.rst` with their fixes. The survivors of the sign-off's draw are argued in `runs/mutants.rst`:
14, 97 and 104 change no port and fail `make rules` when planted, 16 needs 2,048 uncorrectable codewords of one
phase, and 22 and 27 are those of release 1.2. The rule checkers stay outside the sign-off's bench, because its
design check refuses a bench that binds into the block and its mutants run on a flat netlist.

Open:

- the bench time against 40 s: 73 s alone for the nine runs. The 74 bank gates cost 2.1 times the
  simulator time of release 1.2 a cycle, through the simulator's trigger list and the kit gate cell's model, which
  the sign-off generates (`runs/bench_time.rst`, section 8). Two attempts, a folded bench process and a gate
  described as a latch and an AND, missed, and no third change within the rules reaches the cause;
- equivalence of the placed netlist treats unknown RTL values as free and leaves glitches and the clk/tck crossings
  unchecked (`runs/equivalence.rst`), the sign-off's rtl check rests some compare points of the demapper's
  multipliers on random cycles, and release 1.3 against 1.2 rests on the side-by-side simulation of the bench runs,
  not a proof;
- the known weaknesses W1, W2, W4 to W7, W12, W14 and W15 (narrowed) of `doc/design_review.rst`, section 2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `santee_rx` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model, transmitter, channel and case generator |
| `tests/cases/` | generated test inputs with their expected output (see `tests/cases/README.rst`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `bist.sdc`) and interface |
| `flow/` | layout stages in OpenROAD Tcl, from floorplan to GDS and views |
| `scripts/` | own checks (floorplan, scan, reset, four-state bench, port trace, side-by-side registers, specification rules, idle power and power by class, utilization, clock tree, spare reach, timing models, worst paths, integration tables), area by unit and the outline |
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
| `make checks` | the own checks: four-state reset, scan shift, utilization, clock report, spare reach, timing models, specification rules |
| `make area` | cells, registers and area by unit, from a synthesis that keeps every module |
| `make port-trace` | every bench run on the RTL of v1.2 and of the work tree, with the outputs compared cycle for cycle |
| `make side-by-side` | every bench run on the work tree's RTL with the RTL of v1.2 beside it, every register compared on every cycle |
| `make rules rules-bad` | every bench run on the RTL with own checkers bound in for the FFT schedule, the impulse profile update and the SRAM wrappers' enables and read gates, then five planted faults that each must fail their rule |
| `make idle-power` | power of the final layout with the block idle and every phase tracking, from an own bench on the netlist |
| `make fourstate` | every bench run in four states on the RTL and the final netlist |
| `make worst-paths` | the ten worst setup, hold and clock-gating endpoints, and the worst endpoint of each class |
| `make bist-power` | power and static IR drop with all five BIST controllers running |
| `make integration-tables` | the layout tables of the integration notes, from the final DEF |
| `make signoff` | everything from a clean checkout: both layouts, both whole sign-offs side by side, the own checks, the worst paths and BIST-mode power |
| `python3 model/check.py` | runs the reference model on every case |
| `python3 model/gen_cases.py`, `python3 model/gen_timing.py` | writes the test cases and their output time bounds |
