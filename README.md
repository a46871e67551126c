# santee-rx

santee-rx is a three-phase narrowband power-line OFDM receiver block for a smart-meter modem chip, in IHP SG13G2 at
120 MHz. Each mains phase has its own front end (zero-crossing tracking, 32 noise slots, impulse clipping and
blanking) and symbol buffers. One FFT, one demapper, one deinterleaver, a soft-decision K=7 Viterbi decoder and an
RS(255,239) errors-and-erasures decoder serve the three phases in turn. Decoded bytes leave on an 8-bit AXI4-Stream,
configuration arrives on a second one, and an IEEE 1149.1 TAP opens an IEEE 1687 network of five memory BIST
controllers. The block holds fifteen SRAM macros.

![Routed layout of santee_rx](doc/layout.png)

## Targets and results

Release 1.3 recovers power with the function of release 1.2 unchanged. 64 bank clock gates with a test enable stop
registers that hold (the SRAM wrappers' read registers, the BIST controllers, configuration, frame control,
deinterleaver, output stream, front ends and FFT), each macro's write and read enables are driven only with its macro
enable, and the noise-map request that release 1.2 repeated while the demapper stood still (weakness W13) is masked
(specification 6 to 6.2, `runs/power_recovery.rst`). Every register of release 1.2 keeps its value on every clk
and tck cycle of all eight bench runs (`make side-by-side`), so in every bench run a MAC sees exactly the outputs
of 1.2. The block
draws 9.46 mW at the peak workload in place of 24.1 mW, and about 8.5 mW idle in place of 22.8 mW.

Release 1.3 is tag `v1.3`. Its commit adds only documents and run records to commit 2cd4689, from which the
release run release-signoff-1.3 was made (`make signoff` in a fresh clone with an empty build folder,
`runs/release_1_3.rst`). Release 1.3 is **not signed off**: both configurations end in SIGNOFF OPEN, passing every
check but mutants. The bench, locked as released in 1.2 for this release, catches 25 of 30 mutants against a bar of
26, because the new RTL draws mutants that no bench check looks at (`runs/mutants.rst`). The miss stands in
`signoff/pending`, and no `--release` run was made. Outside the locked bench, the own rule check `make rules` catches
survivors 9 and 14 of that draw and 104 and 105 of the control draw, planted one at a time. Release 1.2 (tag `v1.2`) stays the last signed-off
release.

The table gives each target of the specification against the release run release-signoff-1.3 on commit 2cd4689
(the ECO gives the same slacks within 1 ps), with the project's own checks on the same layout. Its figures equal
those of the whole sign-off runs signoff-1.3 and signoff-eco-1.3b (`runs/rebuild_1_3.rst`), whose layouts the
release run rebuilt byte for byte.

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
| Registers and outputs against release 1.2 | equal on every cycle | equal in all eight runs, 747 registers | `make side-by-side`, `make port-trace` (runs side-by-side-1.3, port-trace-1.3) |
| FFT schedule, impulse profile update, SRAM enables and read gates | specification 2.2, 3.3, 4, 6.1, 6.2 | no failure in all eight runs | `make rules` |
| Coverage | 90% of lines and branches | 97.2% lines, 94.9% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | **25 of 30** and 17 of 20 (pending) | sign-off `mutants` |
| Bench time | 40 s for all runs | 83.2 s alone (33.5 s for 1.2 on the same machine); 60 and 61 s in the release run, beside the other sign-off | sign-off `bench` (runs bench-alone-1.3, release-signoff-1.3) |

The table below compares release 1.3 (runs release-signoff-1.3 and signoff-1.3) with release 1.2 (run
release-frozen-1.2 of `runs/release_1_2.rst`). Power is the sign-off's figure at the typical corner.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Power at the peak workload | 24.11 mW | 9.46 mW |
| Registers, power | 12.38 mW | 4.25 mW |
| Clock tree, power | 7.55 mW | 4.04 mW |
| Clock gates, power | 0.03 mW (10 gates) | 0.16 mW (74 gates) |
| Combinational logic and other buffers, power | 0.79 mW | 0.74 mW |
| Macros, power (engine) | 3.28 mW | 0.19 mW (2.35 mW counted cycle by cycle) |
| Idle power, all phases tracking | 22.79 mW | 8.52 mW |
| Synthesized cells | 35,027 | 33,392 |
| Registers | 5,804 | 5,805 |
| Standard-cell area, placed | 759,306 um2 | 749,705 um2 |
| Die | 2,766.96 x 1,383.48 um | the same |
| Utilization, sign-off and own check | 53.58%, 53.34% | 53.30%, 53.06% |
| Setup slack, slow corner | +0.769 ns | +1.029 ns |
| Hold slack, fast corner | +0.055 ns | +0.078 ns |
| Clock-gating slack, setup and hold | not measured | +1.998 ns, +0.332 ns |
| Static IR drop, VDD and VSS | 0.20%, 0.23% | 0.12%, 0.13% |
| Latency, latency run | 19,340 cycles | 19,340 cycles |
| Mutants, all and control | 26 of 30, 18 of 20 | 25 of 30, 17 of 20 (another draw) |
| Bench time, alone on the same machine | 33.5 s | 83.2 s |

## State

Release 1.3 (tag `v1.3`) is built, and its release run from a fresh clone of commit 2cd4689 (release-signoff-1.3,
`runs/release_1_3.rst`) ended in SIGNOFF OPEN for the frozen design and the ECO, with mutants the only open item.
It rebuilt the layouts of the whole sign-off runs signoff-1.3 and signoff-eco-1.3b byte for byte. The ZC_INVERT ECO
keeps its base layers equal to the frozen GDS on all 12 layers, and its frozen comparison, equivalence and gatesim
pass. The own checks pass on the same layout: reset, scan shift through all eight chains, utilization, clock
report, spare reach, timing models, the specification rules, BIST-mode power, and, in the working checkout, the
four-state runs and idle power. `make side-by-side` shows every register of release 1.2 unchanged on every cycle of
every bench run, and `make port-trace` gives 1.2's outputs in all eight runs.

The layout was rebuilt on 1.2's outline. The SRAM clock branch now takes the weakest buffers that keep its lead, with
its root sized in the tree stage, spare clusters also fill rows that placement left empty, and the ZC_INVERT ECO
finds its spare XORs and CONTROL's write enable more robustly (`runs/rebuild_1_3.rst`).

Traces of the survivors 9, 104 and 105 showed that 9 and 105 move output cycles in bench runs that pass, since the
bench times outputs only in its latency run (weakness W15, run mutant-traces-1.3). The own check `make rules`,
written from the specification's rules for the FFT schedule, the impulse profile and the SRAM wrappers, passes on
the RTL and fails on survivors 9, 105, 104 and 14 planted one at a time (run rules-1.3). It runs in `make checks`,
`make signoff` and CI, outside the locked bench, so the sign-off's count is unchanged.

Open:

- the mutants bar: 25 of 30 against 26, on the bench locked as released in 1.2 (`signoff/pending`,
  `runs/mutants.rst`);
- the bench time against 40 s: 83.2 s alone against 33.5 s for 1.2 on the same machine, with 74 clock
  gates in place of 10 (`runs/bench_time.rst`);
- equivalence of the placed netlist treats unknown RTL values as free and leaves glitches and the clk/tck crossings
  unchecked (`runs/equivalence.rst`), the sign-off's rtl check rests some compare points of the demapper's
  multipliers on random cycles, and 1.3 against 1.2 rests on the side-by-side simulation of the bench runs, not a
  proof;
- the known weaknesses W1, W2, W4 to W7, W12, W14 and W15 of `doc/design_review.rst`, section 2.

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
| `make rules rules-bad` | every bench run on the RTL with own checkers bound in for the FFT schedule, the impulse profile update and the SRAM wrappers' enables and read gates, then four planted faults that each must fail their rule |
| `make idle-power` | power of the final layout with the block idle and every phase tracking, from an own bench on the netlist |
| `make fourstate` | every bench run in four states on the RTL and the final netlist |
| `make worst-paths` | the ten worst setup and hold endpoints with their class |
| `make bist-power` | power and static IR drop with all five BIST controllers running |
| `make integration-tables` | the layout tables of the integration notes, from the final DEF |
| `make signoff` | everything from a clean checkout: both layouts, both whole sign-offs side by side, the own checks, the worst paths and BIST-mode power |
| `python3 model/check.py` | runs the reference model on every case |
