# santee-rx

santee-rx is a three-phase narrowband power-line OFDM receiver block for a smart-meter modem chip, in IHP SG13G2 at
120 MHz. Each mains phase has its own front end (zero-crossing tracking, 32 noise slots, impulse clipping and
blanking) and symbol buffers. One FFT, one demapper, one deinterleaver, a soft-decision K=7 Viterbi decoder and an
RS(255,239) errors-and-erasures decoder serve the three phases in turn. Decoded bytes leave on an 8-bit AXI4-Stream,
configuration arrives on a second one, and an IEEE 1149.1 TAP opens an IEEE 1687 network of five memory BIST
controllers. The block holds fifteen SRAM macros.

![Routed layout of santee_rx](doc/layout.png)

## Targets and results

Release 1.1 is **signed off**. It is the commit that adds `runs/release_1_1.rst`, tagged `v1.1` in this
repository. Its flow, bench and sign-off inputs are those of commit 89c3033, from which the release runs were made
in a fresh clone with an empty build folder. Both configurations, the frozen design and the ZC_INVERT ECO, ended in
SIGNOFF PASS in `make signoff` and again in `signoff run --release` (runs release-signoff-1.1, release-frozen-1.1
and release-eco-1.1), and every own check passed.

Release 1.1 recovers standard-cell area from release 1.0 with the function unchanged, and rebuilds the layout on a
smaller outline at 53% utilization (`runs/area_recovery.rst`, `runs/rebuild_1_1.rst`). Release 1.0 stays as tagged
(`v1.0`, the commit that adds `runs/release_1_0.rst`); it was not signed off, since its mutants check stayed open.
The table gives each target of the specification against the release run `release-frozen-1.1`
(`runs/release_1_1.rst`), with the project's own checks from `release-signoff-1.1` on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func and bist | 8.333 ns, 0.25 ns uncertainty, 5% OCV | +0.773 ns slack | sign-off `slack` |
| Scan shift, setup at the slow corner | 50 ns | +4.326 ns slack | sign-off `slack` |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.060 ns slack (fast corner) | sign-off `slack` |
| TCK | 50 ns, asynchronous to clk | met in every mode | sign-off `slack` |
| Port budgets: AFE, streams, TAP | 3.3 ns, 4.2 ns, 20 ns | met; port-register skew 0.116 ns | sign-off `sdc`, `clocks` |
| Latency, last sample to last byte | 24,000 cycles | 19,340 cycles | bench `latency` run |
| Overruns at the peak workload | 0 | 0 | bench `workload` run |
| Static IR drop, each rail | 1.6% at the workload's power | 0.21% VDD, 0.18% VSS (23.2 mW) | sign-off `power`, `ir` |
| Static IR drop in memory BIST | 1.6% at the same check | 0.51% VDD, 0.48% VSS (66.8 mW) | `make bist-power` |
| Utilization, cells and macros over the core | 53% | 53.20%, 52.97% without tap and antenna cells | sign-off `placement`, `make utilization` |
| Outline | 2:1 rectangle, die at most 3,976,000 um2 | die 2,766.96 x 1,383.48 um (3,828,034 um2), core 2,706.24 x 1,277.64 um | sign-off `placement`, `goals` |
| Size | about 31,000 instances, ceiling 62,000 | 34,901 synthesized cells (33,438 logic cells), 46,937 placed | sign-off `size`, `placement` |
| DRC with density, LVS, antennas | clean | 0 markers, clean, 0 | sign-off `drc`, `lvs`, `antenna` |
| Spare clusters | within 150 um of every cell | 146.9 um at most, 111 clusters | `make spare-reach` |
| SRAM clock ahead of the register leaves | about 0.7 ns | 0.742 ns on the mean | `make clock-report` |
| Scan chains | 8, every chain shifts | 8 chains of 703 or 704 flops | `make scan-shift` |
| No control output unknown after reset | none | none | `make reset-check` |
| Timing models against the layout | within 5% of each port budget | within 0.14%, at most 8 ps apart | `make check-models` |
| Outputs against release 1.0 | every bench run cycle for cycle | same in all 8 runs | `make port-trace` (run port-trace-1.1) |
| Coverage | 90% of lines and branches | 97.1% lines, 94.9% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | sign-off `mutants` |
| Bench time | 40 s for all runs | 48 s; 55 and 63 s beside a second sign-off run (open) | sign-off `bench` |

The table below compares release 1.1 (run release-frozen-1.1) with release 1.0 (run release-signoff of
`runs/release_1_0.rst`). Cells and registers are those of the flat synthesis, area is the placed standard-cell area
without fill and decap, and power is the sign-off's figure at the peak workload at the typical corner.

| Figure | Release 1.0 | Release 1.1 | Change |
|---|---|---|---|
| Synthesized cells | 38,554 | 34,901 | -9.5% |
| Registers | 6,480 | 5,790 | -10.6% |
| Standard-cell area, placed | 812,176 um2 | 746,363 um2 | -8.1% |
| Die | 2,819.88 x 1,409.94 um, 3,975,862 um2 | 2,766.96 x 1,383.48 um, 3,828,034 um2 | -3.7% |
| Utilization | 52.95% | 53.20% | |
| Setup slack, slow corner | +0.782 ns | +0.773 ns | |
| Hold slack, fast corner | +0.060 ns | +0.060 ns | |
| Power at the peak workload | 25.6 mW (13.5 sequential, 7.9 clock) | 23.2 mW (12.3 sequential, 6.8 clock) | -9.4% |
| Static IR drop, VDD | 0.27% | 0.21% | |
| Wire length | 3,332,817 um | 3,081,819 um | -7.5% |
| Latency, latency run | 19,340 cycles | 19,340 cycles | |
| Mutants, all and control | 25 of 30, 19 of 20 | 26 of 30, 18 of 20 | |
| Verdict of the release runs | SIGNOFF FAIL on mutants alone, both levels | SIGNOFF PASS, both levels | |

## State

Release 1.1 is signed off (`runs/release_1_1.rst`). From a fresh clone of commit 89c3033 with an empty build
folder, `make signoff` took 94 minutes and exited 0: santee_rx and santee_rx-eco both ended in SIGNOFF PASS with
the record check passing, and the own checks, the worst paths and BIST-mode power passed. `signoff run --release`
then gave SIGNOFF PASS on both configurations (47 and 57 minutes). `signoff/pending` is empty. The clone's final
and ECO DEFs are byte for byte those of the working checkout.

Release 1.1 changes no function (`runs/area_recovery.rst`). Every bench run gives the outputs of release 1.0 cycle
for cycle (`make port-trace`), and each changed unit was compared with its 1.0 form on random inputs and, where the
equivalence checker found a register mapping, proved equal. The RS solver no longer holds locator coefficients 15
and 16, which no accepted decoding uses (W10, now closed); only decodings that reach L >= 15, all of them rejected,
end 2 to 31 cycles sooner. The outline was derived again at 53% (specification 9.2), the ZC_INVERT ECO was made
again on the new layout (`runs/rebuild_1_1.rst`), and the SRAM clock branch was resized to keep its 0.7 ns lead.
The mutants draw on the new RTL catches 26 of 30 and 18 of 20; its survivors are analysed in `runs/mutants.rst`.

Open, none of them a sign-off item:

- the bench time, 48 s in run release-frozen-1.1 and up to 63 s beside a second sign-off run, against 40 s
  (`runs/bench_time.rst`);
- equivalence of the placed netlist treats unknown RTL values as free and leaves glitches and the clk/tck
  crossings unchecked (`runs/equivalence.rst`), and the sign-off's rtl check rests 114 of 20,082 compare points
  (demapper multiplier partial products) on random cycles instead of a proof;
- no equivalence proof against release 1.0 exists for the front end, FFT, demapper, Viterbi decoder or the RS
  decoder as a whole; port traces and side-by-side simulations stand in (`runs/area_recovery.rst`);
- the release runs skip the kit's extra DRC rules for a design of over 10,000 cells; they ran and passed in the
  `make signoff` run on the same GDS;
- the block is 34,901 cells against the planned 31,000 (W9);
- the surviving mutants 20, 21, 22, 27, 93 and 110 (`runs/mutants.rst`); a better test for any of them waits until
  the bench is unlocked;
- the known weaknesses W1, W2, W4 to W7, W9 and W11 of `doc/design_review.rst`, section 2, with W11's cause and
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
| `make port-trace` | every bench run on the RTL of v1.0 and of the work tree, with the outputs compared cycle for cycle |
| `make fourstate` | every bench run in four states on the RTL and the final netlist |
| `make worst-paths` | the ten worst setup and hold endpoints with their class |
| `make bist-power` | power and static IR drop with all five BIST controllers running |
| `make integration-tables` | the layout tables of the integration notes, from the final DEF |
| `make signoff` | everything from a clean checkout: both layouts, both whole sign-offs side by side, the own checks, the worst paths and BIST-mode power |
| `python3 model/check.py` | runs the reference model on every case |
