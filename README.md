# santee-rx

santee-rx is a three-phase narrowband power-line OFDM receiver block for a smart-meter modem chip, in IHP SG13G2 at
120 MHz. Each mains phase has its own front end (zero-crossing tracking, 32 noise slots, impulse clipping and
blanking) and symbol buffers. One FFT, one demapper, one deinterleaver, a soft-decision K=7 Viterbi decoder and an
RS(255,239) errors-and-erasures decoder serve the three phases in turn. Decoded bytes leave on an 8-bit AXI4-Stream,
configuration arrives on a second one, and an IEEE 1149.1 TAP opens an IEEE 1687 network of five memory BIST
controllers. The block holds fifteen SRAM macros.

![Routed layout of santee_rx](doc/layout.png)

## Targets and results

Release 1.0 is the commit that adds `runs/release_1_0.rst`, tagged `v1.0` in this repository. Its flow, bench and
sign-off inputs are those of commit 9888110, from which the release runs were made in a fresh clone. The table
gives each target of the specification against the release run `release-signoff` (`make signoff` end to end,
`runs/release_1_0.rst`), on the layout that the scripts of commit 14fc665 build from the RTL of commit f9f749f,
with the project's own checks on the same layout. The figures equal those of the earlier run `signoff-final`. Both
whole sign-offs end in SIGNOFF OPEN: every check passes except mutants, whose miss is listed in `signoff/pending`
(see State).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func and bist | 8.333 ns, 0.25 ns uncertainty, 5% OCV | +0.782 ns slack | sign-off `slack` |
| Scan shift, setup at the slow corner | 50 ns | +4.323 ns slack | sign-off `slack` |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.060 ns slack (fast corner) | sign-off `slack` |
| TCK | 50 ns, asynchronous to clk | met in every mode | sign-off `slack` |
| Port budgets: AFE, streams, TAP | 3.3 ns, 4.2 ns, 20 ns | met; port-register skew 0.078 ns | sign-off `sdc`, `clocks` |
| Latency, last sample to last byte | 24,000 cycles | 19,340 cycles | bench `latency` run |
| Overruns at the peak workload | 0 | 0 | bench `workload` run |
| Static IR drop, each rail | 1.6% at the workload's power | 0.27% VDD, 0.25% VSS (25.6 mW) | sign-off `power`, `ir` |
| Static IR drop in memory BIST | 1.6% at the same check | 0.56% VDD, 0.49% VSS (68.7 mW) | `make bist-power` (`runs/bist_power.rst`) |
| Utilization, cells and macros over the core | 53% | 52.95%, 52.73% without tap and antenna cells | sign-off `placement`, `make utilization` |
| Outline | 2:1 rectangle, die at most 3,976,000 um2 | die 2,819.88 x 1,409.94 um (3,975,862 um2), core 2,759.04 x 1,304.10 um | sign-off `placement`, `goals` |
| Size | about 31,000 instances, ceiling 62,000 | 38,554 synthesized cells (36,773 logic cells), 49,450 placed | sign-off `size`, `placement` |
| DRC with density, LVS, antennas | clean | 0 markers, clean, 0 | sign-off `drc`, `lvs`, `antenna` |
| Spare clusters | within 150 um of every cell | 125.7 um at most, 123 clusters | `make spare-reach` |
| SRAM clock ahead of the register leaves | about 0.7 ns | 0.741 ns on the mean | `make clock-report` |
| Scan chains | 8, every chain shifts | 8 chains of 789 or 790 flops | `make scan-shift` |
| No control output unknown after reset | none | none | `make reset-check` |
| Timing models against the layout | within 5% of each port budget | within 0.2%, at most 5.1 ps optimistic at slow | `make check-models` |
| Coverage | 90% of lines and branches | 97.1% lines, 94.7% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30 (open) and 19 of 20 | sign-off `mutants` |
| Bench time | 40 s for all runs | 58 to 66 s beside a second sign-off run, about 45 s unloaded (open) | sign-off `bench` |

## State

The block is **not signed off**. Release 1.0 is handed over from the best routed database with one check open: the
mutants check catches 25 of 30 mutants of its draw over all modules against a bar of 26, for the frozen design and
the ZC_INVERT ECO alike. Of the five survivors, one needs 65,503 header errors to show and four change no port for
any input that the specification allows (`runs/mutants.rst`). Three attempts are on record there: new checks, the
analysis of each survivor, and longer proofs that decided none. The miss stands in `signoff/pending` for both
configurations, and neither the design nor the draw was changed for it.

The release runs (`runs/release_1_0.rst`) were made from a fresh clone with an empty build folder. `make signoff`
took 94 minutes and gave SIGNOFF OPEN for both configurations (30 and 31 checks passed, record check passing). Every
own check passed, the worst paths were those of `runs/worst_paths.rst`, and the IR drop in BIST mode stayed within
its limit. `signoff run --release`, which allows no open item, ended in SIGNOFF FAIL on mutants alone for both
configurations, and no other check or release bar failed.

Closed since RTL freeze, each with its review finding (`doc/design_review.rst`): the RS decoder drops more than 14
erasure flags and decodes errors-only (R24), accepts a flagged decoding only with 2e + f <= 14 and otherwise
repeats it errors-only (R26), and the memory BIST runs a second March C- pass with column stripes (R25). The
layout was rebuilt from synthesis on the fixed outline (`runs/rebuild.rst`), the metal-only ECO was made again on
it (`runs/eco_zc_invert.rst`), and BIST-mode power and IR drop were measured (`runs/bist_power.rst`). The cause of
weakness W11 was found (`runs/w11_levels.rst`): through the first frame after a noise-map fill, weak carriers give
soft values of mostly 0, so a DQPSK frame below CLIP_LEVEL 480 does not decode at the reset NOISE_INIT of 64. The
specification (section 9.9) now gives the carrier levels and the CLIP_LEVEL and NOISE_INIT settings under which
each modulation decodes, and the review table names the fix for the next release. Release 1.0 has no RTL change
for it.

Open:

- the mutants bar, above (`signoff/pending`, rows `santee_rx:mutants:all` and `santee_rx-eco:mutants:all`);
- the bench time, 58 to 66 s in the release runs against 40 s (`runs/bench_time.rst`);
- equivalence of the placed netlist treats unknown RTL values as free and leaves glitches and the clk/tck
  crossings unchecked (`runs/equivalence.rst`), and the sign-off's equivalence check rests 120 of 22,145 compare
  points (demapper multiplier partial products) on 20,000 random cycles instead of a proof;
- the block is 38,554 cells against the planned 31,000 (W9);
- the known weaknesses W1, W2, W4 to W7 and W9 to W11 of `doc/design_review.rst`, section 2, with W11's cause and
  its fix candidate there.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `santee_rx` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model, transmitter, channel and case generator |
| `tests/cases/` | generated test inputs with their expected output (see `tests/cases/README.rst`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `bist.sdc`) and interface |
| `flow/` | layout stages in OpenROAD Tcl, from floorplan to GDS and views |
| `scripts/` | own checks (floorplan, scan, reset, four-state bench, utilization, clock tree, spare reach, timing models, worst paths, integration tables) |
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
| `make fourstate` | every bench run in four states on the RTL and the final netlist |
| `make worst-paths` | the ten worst setup and hold endpoints with their class |
| `make bist-power` | power and static IR drop with all five BIST controllers running |
| `make integration-tables` | the layout tables of the integration notes, from the final DEF |
| `make signoff` | everything from a clean checkout: both layouts, both whole sign-offs side by side, the own checks, the worst paths and BIST-mode power |
| `python3 model/check.py` | runs the reference model on every case |
