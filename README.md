# santee-rx

santee-rx is a three-phase narrowband power-line OFDM receiver block for a smart-meter modem chip, in IHP SG13G2 at
120 MHz. Each mains phase has its own front end (zero-crossing tracking, 32 noise slots, impulse clipping and
blanking) and symbol buffers. One FFT, one demapper, one deinterleaver, a soft-decision K=7 Viterbi decoder and an
RS(255,239) errors-and-erasures decoder serve the three phases in turn. Decoded bytes leave on an 8-bit AXI4-Stream,
configuration arrives on a second one, and an IEEE 1149.1 TAP opens an IEEE 1687 network of five memory BIST
controllers. The block holds fifteen SRAM macros.

![Routed layout of santee_rx](doc/layout.png)

## Targets and results

The table gives each target of the specification against the last whole sign-off run (`signoff-53` in
`runs/runs.rst`: SIGNOFF PASS on the layout built by the scripts of commit e92ef2c, RTL frozen at 488a4dd) and the
project's own checks on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func and bist | 8.333 ns, 0.25 ns uncertainty, 5% OCV | +0.774 ns slack | sign-off `slack` |
| Scan shift, setup at the slow corner | 50 ns | +4.304 ns slack | sign-off `slack` |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.064 ns slack (fast corner) | sign-off `slack` |
| TCK | 50 ns, asynchronous to clk | met in every mode | sign-off `slack` |
| Port budgets: AFE, streams, TAP | 3.3 ns, 4.2 ns, 20 ns | met; port-register skew 0.103 ns | sign-off `sdc`, `clocks` |
| Latency, last sample to last byte | 24,000 cycles | 19,340 cycles | bench `latency` run |
| Overruns at the peak workload | 0 | 0 | bench `workload` run |
| Static IR drop, each rail | 1.6% at the workload's power | 0.22% VDD, 0.20% VSS (24.1 mW) | sign-off `power`, `ir` |
| Utilization, cells and macros over the core | 53% | 52.6% | sign-off `placement`, `make utilization` |
| Outline | 2:1 rectangle | die 2,819.88 x 1,409.94 um, core 2,759.04 x 1,304.10 um | sign-off `placement` |
| Size | about 31,000 instances, ceiling 62,000 | 38,223 synthesized cells (36,541 logic cells), 48,841 placed | sign-off `size`, `placement` |
| DRC with density, LVS, antennas | clean | 0 markers, clean, 0 | sign-off `drc`, `lvs`, `antenna` |
| Spare clusters | within 150 um of every cell | 140.7 um at most | `make spare-reach` |
| SRAM clock ahead of the register leaves | about 0.7 ns | 0.753 ns on the mean | `make clock-report` |
| Scan chains | 8, every chain shifts | 8 chains of 786 or 787 flops | `make scan-shift` |
| No control output unknown after reset | none | none | `make reset-check` |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 26 of 30 and 19 of 20; 97.0% lines, 94.6% branches | sign-off `mutants`, `coverage` |

## State

The frozen design is signed off: the whole run `signoff-53` ends in SIGNOFF PASS (`runs/signoff_53.rst`), and the
own checks pass. The figures above come from that run. RTL freeze was declared at commit 488a4dd; from then on an
RTL change needs a reason from a report, a review or a failing test. ACS_UNITS is 8 (`runs/acs_units.rst`).

The metal-only ECO that adds the zero-crossing polarity bit (CONTROL bit 3, ZC_INVERT) is built by `make eco`
from eight spare cells and ends in SIGNOFF PASS under its own configuration `signoff/santee_rx_eco.toml`, with its
GDS equal to the frozen GDS on every base layer (`runs/eco_zc_invert.rst`). `make signoff` rebuilds both from a
clean checkout and runs the sign-off command and the own checks; it was run here in parts, not end to end.

Open: the bench takes 29 to 46 s in all depending on machine load, against a 40 s aim. Equivalence of the placed
netlist treats unknown RTL values as free and leaves glitches and the clk/tck crossings unchecked. The block is
38,223 cells against the planned 31,000. Known weaknesses of the design are listed in `doc/design_review.rst`,
section 2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `santee_rx` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model, transmitter, channel and case generator |
| `tests/cases/` | generated test inputs with their expected output (see `tests/cases/README.rst`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `bist.sdc`) and interface |
| `flow/` | layout stages in OpenROAD Tcl, from floorplan to GDS and views |
| `scripts/` | own checks (floorplan, scan, reset, utilization, clock tree, spare reach) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `eco/` | the metal-only ECO: RTL patch, layout script and base-layer comparison |
| `runs/` | table of runs and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, Python 3 with NumPy and the
IHP SG13G2 PDK in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench, synthesis, the flow through global placement, equivalence of its netlist, the early sign-off run and the floorplan check |
| `make place` | synthesis and the layout stages through detailed placement, timing and picture |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make gds views` | the back end through the filled GDS, and the hand-off views in `build/flow/final/` |
| `make checks` | the own checks: four-state reset, scan shift, utilization, clock report, spare reach |
| `make eco` | the ZC_INVERT metal-only ECO on the frozen layout, in `build/eco/` |
| `make signoff` | everything from a clean checkout, then the sign-off command, the own checks and the ECO's sign-off |
| `python3 model/check.py` | runs the reference model on every case |
