# santee-rx

santee-rx is a three-phase narrowband power-line OFDM receiver block for a smart-meter modem chip, in IHP SG13G2 at
120 MHz. Each mains phase has its own front end (zero-crossing tracking, 32 noise slots, impulse clipping and
blanking) and symbol buffers. One FFT, one demapper, one deinterleaver, a soft-decision K=7 Viterbi decoder and an
RS(255,239) errors-and-erasures decoder serve the three phases in turn. Decoded bytes leave on an 8-bit AXI4-Stream,
configuration arrives on a second one, and an IEEE 1149.1 TAP opens an IEEE 1687 network of five memory BIST
controllers. The block holds fifteen SRAM macros.

![Routed layout of santee_rx](doc/layout.png)

## Targets and results

Release 1.6 repairs four faults of release 1.5 that showed at the ports (`runs/repair_1_6.rst`, findings R84 to
R88). STATUS[8] now stays set through the noise-map refill after memory BIST, `s_axis_tready` stays low until a
stalled read response's last byte is offered, sync search needs a floor on the symbol's energy so that a quiet line
gives no false syncs (weakness W1), and a frame that loses a symbol is dropped in every case, so no packet comes from
the wrong symbols. Each repair has a bench check that fails on release 1.5 and passes now (specification 10.2). The
global-route stage also repairs slew and capacitance, which the first layout of the new RTL failed.

The design is laid out once from synthesis, with the ZC_INVERT ECO redone on the new layout, and both levels are
signed off in the working checkout: `signoff run --record` gave SIGNOFF PASS for the frozen design (signoff-1.6) and
the ECO (signoff-eco-1.6) on commit 27ca0f3, and every own check passes on the same layout. Release 1.6 has no tag
yet, since the release runs from a fresh clone (`make signoff`, then `signoff run --release`) have not been made.
Release 1.5 (tag `v1.5`) is the last signed-off release. `signoff/pending` holds no sign-off row, only the own row of
the 17 gate enable faults that scan capture cannot detect (W14).

The table gives each target of the specification against signoff-1.6, with the project's own checks on the same
layout. The ECO's run signoff-eco-1.6 gives the same figures but for setup, +0.334 ns on its new CONTROL read path
through the spare cells (u_config.port_data[3] to response_value[3]).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func and bist | 8.333 ns, 0.25 ns uncertainty, 5% OCV; at least +0.40 ns kept | +0.557 ns slack; the ECO +0.334 ns, below the 0.40 ns kept | sign-off `slack` |
| Clock-gate enables, setup and hold | as the core clock | +1.662 ns setup (slow), +0.295 ns hold (fast) | `make worst-paths` |
| Scan shift and capture, setup at the slow corner | 50 ns; `scan_en` and `scan_in` 20 and 25 ns outside | met; `scan_en` to `scan_out` +2.887 ns, to SE pins +23.294 ns, to TE pins +24.072 ns | sign-off `slack`, `make worst-paths` |
| `scan_en` hold at the fast corner | 0 ns outside | +0.247 ns to SE pins, +0.585 ns to TE pins, +0.287 ns to `scan_out` | `make worst-paths` |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.050 ns slack (fast corner) | sign-off `slack` |
| TCK | 50 ns, asynchronous to clk | met in every mode | sign-off `slack` |
| Port budgets: AFE, streams, TAP, scan | 3.3 ns, 4.2 ns, 20 ns, 20 and 25 ns | met | sign-off `sdc`, `clocks` |
| Gate enables stuck at 0 and 1, by scan capture | all 148 detected | 131 detected (74 stuck at 0, 57 stuck at 1) with 160 patterns and no unknown bit; the 17 others are enables stuck at 1 whose registers keep their hold condition, excited without a changed bit (open, W14) | `make scan-capture` |
| Stuck-at coverage of the whole netlist | none | not measured, no ATPG tool | - |
| Latency, last sample to last byte | 24,000 cycles | 19,340 cycles | bench `latency` run |
| Overruns at the peak workload | 0 | 0 | bench `workload` run |
| Output time of every codeword | bounds of specification 4.1 | every codeword of all runs with frames within its bounds | bench, all runs with frames |
| Power at the peak workload | at most 20.5 mW, 19.3 mW aimed | 9.97 mW | sign-off `power` |
| Idle power, all phases tracking | none | 9.01 mW (8.80 mW in 1.5) | `make idle-power` |
| Static IR drop, each rail | 1.6% at the workload's power | 0.11% VDD, 0.10% VSS | sign-off `ir` |
| Static IR drop in memory BIST | 1.6% at the same check | 0.33% VDD, 0.32% VSS (37.9 mW by the engine) | `make bist-power` |
| Utilization, cells and macros over the core | 53% +/- 1 | 53.23% without tap and antenna cells | `make utilization` |
| Outline | 2:1 rectangle, die at most 3,829,000 um2 | die 2,766.96 x 1,383.48 um (3,828,034 um2), core 2,706.24 x 1,277.64 um | sign-off `placement`, `goals` |
| Size | planned 35,000 cells (specification 9.1), ceiling 62,000 | 33,428 synthesized cells, 46,697 placed | sign-off `size`, `placement` |
| DRC with density, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| Slew, capacitance and fanout | Liberty limits | met | sign-off `electrical` |
| ZC_INVERT ECO | metal only | base layers equal to the frozen GDS on all 12 layers; SIGNOFF PASS | `make eco`, sign-off of `santee_rx_eco.toml` |
| Spare clusters | within 150 um of every cell | 128.1 um at most, 116 clusters | `make spare-reach` |
| SRAM clock ahead of the register leaves | 0.70 +/- 0.15 ns on the mean | 0.708 ns on the mean (0.449 to 1.148 ns by pin) | `make clock-report` |
| Scan chains | 8, every chain shifts with every gate open | 8 chains of 706 or 707 flops | `make scan-shift` |
| No control output unknown after reset | none | none | `make reset-check`, `make fourstate` |
| Timing models against the layout | within 5% of each port budget, 10 ps optimism | passes | `make check-models` |
| FFT schedule, impulse profile update, SRAM enables and read gates | specification 3.1, 3.3, 4, 6.1, 6.2 | no failure in all nine runs | `make rules` |
| Coverage | 90% of lines and branches; 97% and 94% aimed | 97.7% lines, 95.6% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20, the survivors of 1.4 | sign-off `mutants` |
| Bench time | 40 s for all runs | **113 s** in signoff-1.6, beside the ECO's sign-off (85 s for the bench of 1.5 in the same conditions) | sign-off `bench` |
| CI time | 20 minutes aimed | 12 min 37 s in a fresh clone with HOME unset, the function checks beside the layout part (run ci-1.6) | `.ci/run` |

The table below compares the current design with release 1.5 (runs signoff-1.5, worst-paths-1.5 and
scan-capture-1.5). `runs/repair_1_6.rst` gives the cause of each change.

| Figure | Release 1.5 | Current (1.6) |
|---|---|---|
| STATUS[8] after BIST done | cleared about 10 cycles after done | cleared 517 cycles after done, after the refill |
| `s_axis_tready` with a stalled read response | high while the last byte waits | low until the last byte is offered |
| Sync search | 4C > 3E | 4C > 3E and E >= 128 |
| A frame that loses POSITIONS windows | goes on from the wrong symbols | dropped |
| Bench cycles, all runs | 17.2 million | 23.2 million |
| Outputs against 1.5 with the bench of 1.6 | - | equal in modulations, workload and crossings; resets sends one more read response (3 bytes) and every codeword at the same cycle; the five runs with new checks fail on 1.5 |
| Setup and hold slack | +0.668 ns, +0.079 ns | +0.557 ns, +0.050 ns |
| Clock-gating setup and hold | +1.882 ns, +0.259 ns | +1.662 ns, +0.295 ns |
| Power at the peak workload | 9.75 mW | 9.97 mW |
| Synthesized cells, standard-cell area | 33,362, 749,933 um2 | 33,428, 755,320 um2 |
| Placed cells, utilization | 46,581, 53.07% | 46,697, 53.23% |
| Scan flops, SE pins that `scan_en` reaches | 5,642 | 5,652 |
| Timed endpoints, exceptions | 57,044, 13 | 57,141, 13 |
| Coverage | 97.5%, 95.3% | 97.7%, 95.6% |

## State

The working checkout holds release 1.5 with the four function repairs and a new layout. Both sign-off levels pass
on it (signoff-1.6 and signoff-eco-1.6 with `--record`, `runs/repair_1_6.rst`), and so do the own checks: reset,
scan shift through all eight chains, scan capture, utilization, clock report, spare reach, timing models, the
specification rules, the worst paths, BIST-mode power, idle power and the four-state runs. Release runs from a fresh
clone have not been made for it, so release 1.5 (tag `v1.5`) stays the last signed-off release.

Open:

- 17 of the 148 gate enable faults, stuck at 1 on gates whose registers all keep their hold condition, change no
  register and pass every test (W14, `runs/scan_capture.rst`). The capture check lists them and shows each excited
  without a changed bit, and no proof covers every state;
- stuck-at coverage of the whole netlist is not measured, since no ATPG tool is available, and no at-speed test is
  made (W17). The cells that feed only the macros' functional inputs are tested by neither scan nor memory BIST
  (W16, specification 8.1);
- the bench time against 40 s: 113 s in signoff-1.6. The cause is the 74 bank gates in the simulator
  (`runs/bench_time.rst`, section 8) and the cases added in 1.6 (6.1 million cycles);
- the ECO's setup slack of +0.334 ns is below the 0.40 ns that the frozen design keeps. Its worst path is the new
  CONTROL read bit, from u_config.port_data[3] through spare cluster 84, 85 um from the CONTROL logic, to
  response_value[3] (signoff-eco-1.6). Gates from the cluster nearest the load gate gave +0.552 ns in a trial
  (eco-slack-1.6c, `runs/repair_1_6.rst`), whose whole sign-off has not been run;
- equivalence of the placed netlist treats unknown RTL values as free and leaves glitches and the clk/tck crossings
  unchecked (`runs/equivalence.rst`), and the sign-off's rtl check rests 112 compare points of the demapper's
  multipliers on random cycles;
- the frame drop on values that the deinterleaver dropped cannot be reached from the ports and was seen to act only
  with a planted fault (W18), and its check has no spare cycle (W19);
- the known weaknesses W1 (restated), W2, W4 to W7, W12, W14 (narrowed), W15 (narrowed), W16 to W20 of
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
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, and beside it the specification rules, synthesis, the flow through detailed placement, equivalence of its netlist, the early sign-off run and the floorplan check |
| `make place` | synthesis and the layout stages through detailed placement, timing and picture |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets and the fixed outline |
| `make gds views` | the back end through the filled GDS, and the hand-off views in `build/flow/final/` |
| `make eco eco-views` | the ZC_INVERT metal-only ECO on the frozen layout and its views, in `build/eco/` |
| `make update-views update-eco-views` | copies the abstracts and timing models into `views/` |
| `make checks` | the own checks: four-state reset, scan shift, scan capture, utilization, clock report, spare reach, timing models, specification rules |
| `make scan-capture scan-capture-bad` | gate-level scan capture of the final netlist with every gate enable stuck at 0 and at 1, then the same on release 1.4's netlist, which must fail |
| `make macro-shadow` | counts the logic around the macros that scan capture neither observes nor controls |
| `make area` | cells, registers and area by unit, from a synthesis that keeps every module |
| `make port-trace` | every bench run on the RTL of v1.5 and of the work tree, with the outputs compared cycle for cycle |
| `make side-by-side` | every bench run on the work tree's RTL with the RTL of v1.5 beside it, every register compared on every cycle |
| `make rules rules-bad` | every bench run on the RTL with own checkers bound in for the FFT schedule, the impulse profile update and the SRAM wrappers' enables and read gates, then five planted faults that each must fail their rule |
| `make idle-power` | power of the final layout with the block idle and every phase tracking, from an own bench on the netlist |
| `make fourstate` | every bench run in four states on the RTL and the final netlist |
| `make worst-paths` | the ten worst setup, hold and clock-gating endpoints, the worst endpoint of each class, and `scan_en`'s paths in shift mode |
| `make bist-power` | power and static IR drop with all five BIST controllers running |
| `make integration-tables` | the layout tables of the integration notes, from the final DEF |
| `make signoff` | everything from a clean checkout: both layouts, both whole sign-offs side by side, the own checks, the worst paths and BIST-mode power |
| `python3 model/check.py` | runs the reference model on every case |
| `python3 model/gen_cases.py`, `python3 model/gen_timing.py` | writes the test cases and their output time bounds |
