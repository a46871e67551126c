# santee-rx

santee-rx is a three-phase narrowband power-line OFDM receiver block for a smart-meter modem chip, in IHP SG13G2 at
120 MHz. Each mains phase has its own front end (zero-crossing tracking, 32 noise slots, impulse clipping and
blanking) and symbol buffers. One FFT, one demapper, one deinterleaver, a soft-decision K=7 Viterbi decoder and an
RS(255,239) errors-and-erasures decoder serve the three phases in turn. Decoded bytes leave on an 8-bit AXI4-Stream,
configuration arrives on a second one, and an IEEE 1149.1 TAP opens an IEEE 1687 network of five memory BIST
controllers. The block holds fifteen SRAM macros.

![Routed layout of santee_rx](doc/layout.png)

## Targets and results

The table gives each target of the specification against the last whole sign-off run (`signoff-record` in
`runs/runs.rst`, layout of commit 7679638, RTL frozen at 488a4dd) and the project's own checks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func and bist | 8.333 ns, 0.25 ns uncertainty, 5% OCV | +0.406 ns slack | sign-off `slack` |
| Scan shift, setup at the slow corner | 50 ns | +4.306 ns slack | sign-off `slack` |
| Hold, every mode and corner | 0.05 ns uncertainty | +0.092 ns slack (fast corner) | sign-off `slack` |
| TCK | 50 ns, asynchronous | met in every mode | sign-off `slack` |
| Port budgets: AFE, streams, TAP | 3.3 ns, 4.2 ns, 20 ns | met; port skew 0.351 ns | sign-off `sdc`, `clocks` |
| Latency, last sample to last byte | 24,000 cycles | 19,340 cycles | bench `latency` run |
| Overruns at the peak workload | 0 | 0 | bench `workload` run |
| Static IR drop, each rail | 1.6% at the workload's power | 0.25% VDD, 0.20% VSS | sign-off `ir` |
| Utilization, cells and macros over the core | 53% | 51.6% (miss, see below) | sign-off `placement`, `make utilization` |
| Outline | 2:1 rectangle | 2,857.68 x 1,428.84 um die | sign-off `placement` |
| Size | about 31,000 instances, ceiling 62,000 | 38,223 synthesized cells (36,541 logic cells), 50,363 placed | sign-off `size`, `placement` |
| DRC with density, LVS, antennas | clean | 0, clean, 0 | sign-off `drc`, `lvs`, `antenna` |
| Spare clusters | within 150 um of every cell | 140.2 um at most | floorplan stage |
| SRAM clock ahead of register leaves | about 0.7 ns | 0.754 ns on the mean | `make clock-report` |
| Scan chains | 8, every chain shifts | 8 chains of 786 or 787 flops, all shift | `make scan-shift` |
| No control output unknown after reset | none | none | `make reset-check` |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 26 of 30, 19 of 20; 96.9% lines, 94.5% branches | sign-off `mutants`, `coverage` |


## State

The frozen design is signed off: the whole run `signoff-record` ends in SIGNOFF PASS (`runs/signoff_full.rst`),
and the own checks pass. One target of the specification that the sign-off command does not measure is missed:
the layout's utilization is 51.6% against 53%, because the floorplan sized the core for 10% of repair growth and
3.5% was used. The setting now carries the measured growth; a layout at 53% is being rebuilt and signed off.

RTL freeze was declared at commit 488a4dd. From then on an RTL change needs a reason from a report, a review or a
failing test. ACS_UNITS is 8 (`runs/acs_units.rst`). The metal-only ECO that adds the zero-crossing polarity bit is
in `eco/` with its own sign-off configuration (`runs/eco_zc_invert.rst`).

Known weaknesses of the design are listed in `doc/design_review.rst`, section 2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file; top `santee_rx` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate reference model, transmitter, channel and case generator |
| `tests/cases/` | generated test inputs with their expected output (see `tests/cases/README.rst`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `bist.sdc`) and interface |
| `flow/` | layout stages in OpenROAD Tcl, from floorplan to placement |
| `scripts/` | own checks (floorplan and scan targets) and utilities |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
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
| `python3 model/check.py` | runs the reference model on every case |
