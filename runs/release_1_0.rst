.. ------------------------------------------------------------------
.. release_1_0.rst
.. Release 1.0 runs from a fresh clone
.. ------------------------------------------------------------------

=====================================
Release 1.0
=====================================

1 Release and runs
==================

Release 1.0 hands over the frozen design and the ZC_INVERT ECO as the layout scripts of commit 14fc665 build them
from the RTL of commit f9f749f. It is not signed off: the mutants check misses its bar, as section 3 shows, and no
other check or release bar fails. The release runs were made from commit 9888110. The release commit adds to it
only documents, run records and the model script of weakness W11 (``git diff --stat 9888110`` lists doc/,
runs/, model/levels.py and README.md), so every input of the flow, the bench and the sign-off is that of 9888110.

Commit 9888110 was cloned into a new folder with an empty build folder, and three runs were made there at eight
jobs each:

.. list-table:: Release runs
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Command
     - Time
     - Verdict
   * - release-signoff
     - ``make signoff`` (both layouts and their views, both whole sign-offs side by side, the own checks, the
       worst paths and BIST-mode power)
     - 94 min, 03:30 to 05:04 UTC
     - OPEN, OPEN, exit 0
   * - release-frozen
     - ``signoff run signoff/santee_rx.toml --release --out build/signoff/release-frozen -j 8``, beside the end
       of release-signoff and then beside release-eco
     - 42 min
     - FAIL, mutants alone
   * - release-eco
     - ``signoff run signoff/santee_rx_eco.toml --release --out build/signoff/release-eco -j 8``
     - 36 min
     - FAIL, mutants alone

The final DEF of the clone equals that of the working checkout byte for byte (MD5 00e2d139...), and so does the
ECO's DEF (0ab13fff...). The GDS files differ in their bytes, which was not analysed further, and the DRC and LVS
checks of all three runs read the clone's own GDS. The clone's working tree was unchanged after the runs.

2 make signoff
==============

Both whole sign-offs ended in SIGNOFF OPEN, with every check passed but mutants, which the rows of signoff/pending
keep open, and the record check passing against runs/signoff.csv:

.. code-block:: text

   santee_rx
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        12 of 12 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 614 s
   OPEN  mutants      1 of 2 items passed, 3691 s
   PASS  drc          3 of 3 items passed, 3620 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN santee_rx (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

   santee_rx-eco
   PASS  frozen       9 of 9 items passed, 375 s
   OPEN  mutants      1 of 2 items passed, 4601 s
   PASS  drc          3 of 3 items passed, 4424 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN santee_rx-eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults

   figures: setup_slack_ns=0.7822 hold_slack_ns=0.060233 power_mw=25.608 synth_cells=38554
            cell_area_um2=8.1218e+05 wire_length_um=3.3328e+06 bench_latency_cycles=19340

The own checks and the ECO's base-layer comparison passed:

.. code-block:: text

   base layers: PASS, 12 layers equal
   reset check: pass
   scan shift: chain 0 returns 512 bits after 789 cycles     (8 chains, 789 or 790 cycles)
   scan shift: pass
   utilization: 52.73% (target 53.0% +/- 1.0)
   utilization: pass
   clock report: SRAM advance 0.741 ns on the mean, 0.546 to 1.067 ns by pin (target 0.70 +/- 0.15 ns)
   clock report: pass
   spare_reach: pass, 123 clusters, 46223 cells, farthest 125.7 um (rebuffer2354), limit 150.0 um
   check_models: pass

The worst paths were those of runs/worst_paths.rst: setup +0.782 ns at the ACS recursion in func and bist mode,
hold +0.060 ns at SRAM inputs at the fast corner. BIST-mode power gave 68.75 mW with the IR check passing, as in
runs/bist_power.rst (SIGNOFF PARTIAL, since that run is limited to power and ir).

3 Release runs
==============

With ``--release`` an open item fails. Both configurations failed on mutants alone, on the same draw and the same
five survivors as before (runs/mutants.rst). Every other check passed, record included, and no release bar failed
besides:

.. code-block:: text

   santee_rx, run release-frozen
   FAIL  mutants      1 of 2 items passed, 2507 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: 25
           of 30 caught against a bar of 26: mutant 20 shows only after 65,503 header errors, and mutants 21, 22,
           24 and 25 change no port for any input that the specification allows (runs/mutants.rst); no test can
           catch them]
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL santee_rx (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

.. code-block:: text

   santee_rx-eco, run release-eco
   PASS  frozen       9 of 9 items passed, 321 s
   FAIL  mutants      1 of 2 items passed, 2157 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside) [open: 25
           of 30 caught against a bar of 26, the same draw and survivors as the frozen design (mutants 20, 21, 22,
           24 and 25, runs/mutants.rst); the ECO adds no mutant that survives]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL santee_rx-eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The N/A lines are those of every earlier whole run: the block has no hardened partition and lists no fault of its
own. Mutants is therefore the one item that stands between release 1.0 and SIGNOFF PASS, and it is kept open with
its cause rather than mended by a change to the design or the draw.

4 Not run or not checked
========================

The bench runs took 58 to 66 s in these runs (the sign-off's note), over the 40 s that the bench aims at, which
stays open (runs/bench_time.rst). Equivalence compares only with scan_en and test_mode at 0 and leaves the scan
outputs out, and the crossing check takes rst_n and trst_n as listed, not verified. The SRAMs are black boxes to
DRC and LVS. The sign-off's equivalence check proves all but 120 of 22,145 compare points (119 of 22,148 for the
ECO), partial products of the demapper's multiplier, which rest on 20,000 random cycles, as in every earlier run.
The repository has no remote, so the tag v1.0 stands only in this repository, and the README names the release
commit.
