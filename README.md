# santee-rx

santee-rx is a three-phase narrowband power-line OFDM receiver block for a smart-meter modem chip, in IHP SG13G2 at
120 MHz. Each mains phase has its own front end (zero-crossing tracking, 32 noise slots, impulse clipping and
blanking) and symbol buffers. One FFT, one demapper, one deinterleaver, a soft-decision K=7 Viterbi decoder and an
RS(255,239) errors-and-erasures decoder serve the three phases in turn. Decoded bytes leave on an 8-bit AXI4-Stream,
configuration arrives on a second one, and an IEEE 1149.1 TAP opens an IEEE 1687 network of five memory BIST
controllers. The block holds fifteen SRAM macros.

![Routed layout of santee_rx](doc/layout.png)

## Targets and results

Release 1.2 is **signed off**. It is the commit that adds `runs/release_1_2.rst`, tagged `v1.2` in this
repository. Its flow, bench and sign-off inputs are those of commit 82b7822, from which the release runs were made
in a fresh clone with an empty build folder (runs release-signoff-1.2, release-frozen-1.2 and release-eco-1.2).

Release 1.2 fixes weakness W11. Through the first frame after a fill of the noise maps, the noise estimates stayed
near NOISE_INIT, weak carriers gave soft values of mostly 0 and -1, and a DQPSK frame at 0.85 of CLIP_LEVEL 480
decoded with 114 wrong bytes although every hard decision was right. The first noise update of each slot after a
fill now takes the level of the symbol's own errors, averaged across its carriers, where that is lower than the
normal step (specification 3.4, `runs/w11_levels.rst`). For a MAC this means:

- the first frame after a reset, a BIST run or a NOISE_INIT write decodes at every carrier level of specification
  9.9 with the reset NOISE_INIT of 64, for DQPSK from 0.33 of CLIP_LEVEL 480 up, the lowest level covered;
- release 1.1's advice to write NOISE_INIT 16 for DQPSK below CLIP_LEVEL 560 is withdrawn, since a low NOISE_INIT
  only gives poor symbols more weight after a fill;
- frames whose grid lies outside the cyclic prefix lose a few more codewords than in 1.1 (weakness W12).

The table gives each target of the specification against the release run `release-frozen-1.2`
(`runs/release_1_2.rst`), with the project's own checks from `release-signoff-1.2` on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func and bist | 8.333 ns, 0.25 ns uncertainty, 5% OCV; at least +0.40 ns kept | +0.769 ns slack | sign-off `slack` |
| Scan shift, setup at the slow corner | 50 ns | +4.320 ns slack | sign-off `slack` |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.055 ns slack (fast corner) | sign-off `slack` |
| TCK | 50 ns, asynchronous to clk | met in every mode | sign-off `slack` |
| Port budgets: AFE, streams, TAP | 3.3 ns, 4.2 ns, 20 ns | met; port-register skew 0.045 ns | sign-off `sdc`, `clocks` |
| Latency, last sample to last byte | 24,000 cycles | 19,340 cycles | bench `latency` run |
| Overruns at the peak workload | 0 | 0 | bench `workload` run |
| Static IR drop, each rail | 1.6% at the workload's power | 0.20% VDD, 0.23% VSS (24.1 mW) | sign-off `power`, `ir` |
| Static IR drop in memory BIST | 1.6% at the same check | 0.49% VDD, 0.52% VSS (67.7 mW) | `make bist-power` |
| Utilization, cells and macros over the core | 53% | 53.58%, 53.34% without tap and antenna cells | sign-off `placement`, `make utilization` |
| Outline | 2:1 rectangle, die at most 3,829,000 um2 | die 2,766.96 x 1,383.48 um (3,828,034 um2), core 2,706.24 x 1,277.64 um | sign-off `placement`, `goals` |
| Size | planned 35,000 cells (specification 9.1), ceiling 62,000 | 35,027 synthesized cells (33,614 logic cells), 47,752 placed | sign-off `size`, `placement` |
| DRC with density, LVS, antennas | clean | 0 markers, clean, 0 | sign-off `drc`, `lvs`, `antenna` |
| Spare clusters | within 150 um of every cell | 123.1 um at most, 113 clusters | `make spare-reach` |
| SRAM clock ahead of the register leaves | 0.70 +/- 0.15 ns on the mean | 0.610 ns on the mean | `make clock-report` |
| Scan chains | 8, every chain shifts | 8 chains of 705 or 706 flops | `make scan-shift` |
| No control output unknown after reset | none | none | `make reset-check` |
| Timing models against the layout | within 5% of each port budget, 10 ps optimism | within 0.10%, at most 12 ps apart, 9.6 ps optimistic | `make check-models` |
| Outputs against release 1.1 | every run equal except where the fix acts | 6 of 8 runs equal cycle for cycle; rslimits and mains differ by the fix alone | `make port-trace` (runs/w11_levels.rst) |
| Coverage | 90% of lines and branches | 97.1% lines, 95.0% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | sign-off `mutants` |
| Bench time | 40 s for all runs | 36.6 s (38.8 s in release-eco-1.2); 50 to 65 s beside a whole second sign-off | sign-off `bench` |

The table below compares release 1.2 (run release-frozen-1.2) with release 1.1 (run release-frozen-1.1 of
`runs/release_1_1.rst`). Cells and registers are those of the flat synthesis, area is the placed standard-cell area
without fill and decap, and power is the sign-off's figure at the peak workload at the typical corner.

| Figure | Release 1.1 | Release 1.2 | Change |
|---|---|---|---|
| Synthesized cells | 34,901 | 35,027 | +0.4% |
| Registers | 5,790 | 5,804 | +14 |
| Standard-cell area, placed | 746,363 um2 | 759,306 um2 | +1.7% |
| Die | 2,766.96 x 1,383.48 um, 3,828,034 um2 | the same | |
| Utilization | 53.20% | 53.58% | |
| Setup slack, slow corner | +0.773 ns | +0.769 ns | |
| Hold slack, fast corner | +0.060 ns | +0.055 ns | |
| Power at the peak workload | 23.2 mW (12.3 sequential, 6.8 clock) | 24.1 mW (12.4 sequential, 7.6 clock) | +3.9% |
| Static IR drop, VDD and VSS | 0.21%, 0.18% | 0.20%, 0.23% | |
| Latency, latency run | 19,340 cycles | 19,340 cycles | |
| Mutants, all and control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 (the same draw) | |
| Bench time, release run of the frozen design | 48 s | 36.6 s | |
| W11 frame (DQPSK at 0.85 of CLIP_LEVEL 480, first frame after a fill) | uncorrectable, 114 wrong bytes | decoded, no wrong byte | |

## State

Release 1.2 is signed off (`runs/release_1_2.rst`). From a fresh clone of commit 82b7822 with an empty build
folder, `make signoff` took 75 minutes and exited 0: santee_rx and santee_rx-eco both ended in SIGNOFF PASS with
the record check passing, and the own checks, the worst paths and BIST-mode power passed. `signoff run --release`
then gave SIGNOFF PASS on both configurations (31 and 32 minutes). `signoff/pending` is empty. The clone's final
and ECO DEFs are byte for byte those of the working checkout, and the GDS files differ only in their header dates.

Release 1.2 changes the demapper alone. `make port-trace` against v1.1 gives six of the eight bench runs cycle for
cycle, and the rslimits and mains runs differ only where the rule acts: with the rule switched off they give 1.1's
trace (`runs/w11_levels.rst`). The layout was rebuilt on 1.1's outline. Routed repair now reads parasitics scaled
as sign-off reads them, the channels between macros route more nets, and the SRAM clock branch was rebuilt to keep the
SRAM clock ahead of the register leaves (`runs/rebuild_1_2.rst`). The planned size is now 35,000 cells, with its reasons by unit in specification
9.1, in place of weakness W9.

Open, none of them a sign-off item:

- the bench time follows the load: 36.6 and 38.8 s in the release runs, but 50 to 65 s in runs made beside a whole
  second sign-off, against 40 s (`runs/bench_time.rst`);
- equivalence of the placed netlist treats unknown RTL values as free and leaves glitches and the clk/tck
  crossings unchecked (`runs/equivalence.rst`), and the sign-off's rtl check rests 111 of 20,124 compare points
  (demapper multiplier partial products) on random cycles instead of a proof;
- no equivalence proof against release 1.0 exists for the front end, FFT, demapper, Viterbi decoder or the RS
  decoder as a whole; port traces and side-by-side simulations stand in (`runs/area_recovery.rst`);
- the release runs skip the kit's extra DRC rules for a design of over 10,000 cells; they ran and passed in the
  `make signoff` run on the same GDS;
- the surviving mutants 20, 21, 22, 27, 93 and 110: no test at the ports killed one, and each is argued in
  `runs/mutants.rst` (mutant 20 shows only after 65,503 header errors, far beyond any bench run);
- the known weaknesses W1, W2, W4 to W7, W12 and W13 of `doc/design_review.rst`, section 2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `santee_rx` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model, transmitter, channel and case generator |
| `tests/cases/` | generated test inputs with their expected output (see `tests/cases/README.rst`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `bist.sdc`) and interface |
| `flow/` | layout stages in OpenROAD Tcl, from floorplan to GDS and views |
| `scripts/` | own checks (floorplan, scan, reset, four-state bench, port trace, utilization, clock tree, spare reach, timing models, worst paths, integration tables), area by unit and the outline |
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
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, synthesis, the flow through detailed placement, equivalence of its netlist, the early sign-off run and the floorplan check |
| `make place` | synthesis and the layout stages through detailed placement, timing and picture |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets and the fixed outline |
| `make gds views` | the back end through the filled GDS, and the hand-off views in `build/flow/final/` |
| `make eco eco-views` | the ZC_INVERT metal-only ECO on the frozen layout and its views, in `build/eco/` |
| `make update-views update-eco-views` | copies the abstracts and timing models into `views/` |
| `make checks` | the own checks: four-state reset, scan shift, utilization, clock report, spare reach, timing models |
| `make area` | cells, registers and area by unit, from a synthesis that keeps every module |
| `make port-trace` | every bench run on the RTL of v1.1 and of the work tree, with the outputs compared cycle for cycle |
| `make fourstate` | every bench run in four states on the RTL and the final netlist |
| `make worst-paths` | the ten worst setup and hold endpoints with their class |
| `make bist-power` | power and static IR drop with all five BIST controllers running |
| `make integration-tables` | the layout tables of the integration notes, from the final DEF |
| `make signoff` | everything from a clean checkout: both layouts, both whole sign-offs side by side, the own checks, the worst paths and BIST-mode power |
| `python3 model/check.py` | runs the reference model on every case |
