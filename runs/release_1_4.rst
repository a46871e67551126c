.. ------------------------------------------------------------------
.. release_1_4.rst
.. Release 1.4 runs from a fresh clone
.. ------------------------------------------------------------------

===========
Release 1.4
===========

1 Release and runs
==================

Release 1.4 hands over the design of release 1.3 with the testbench of the bench plan of specification 10.1: the
output time of every codeword in every run with frames (specification 4.1), and the crossings run with blanking that
decides bytes and frames across each crossing rule (runs/bench_1_4.rst). The RTL, constraints and flow are those of
tag v1.3 (``git diff v1.3 1f6478d -- rtl constraints flow tools`` is empty). Release 1.4 is **signed off**: ``make signoff`` from a fresh clone gave SIGNOFF PASS at
both levels with every own check passing, and ``signoff run --release`` then gave SIGNOFF PASS for the frozen design
and for the ECO.

The release runs were made from commit 1f6478d. The release commit adds to it only documents and run records, so
every input of the flow, the bench, the own checks and the sign-off is that of 1f6478d. Commit 1f6478d was cloned
into a new folder beside the working checkout, with an empty build folder, and the runs below were made there on
the machine's 15 cores:

.. list-table:: Release runs
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Command
     - Time
     - Verdict
   * - release-signoff-1.4
     - ``make signoff`` (both layouts and their views, both whole sign-offs side by side at 8 and 6 jobs, the own
       checks with the rule check, the worst paths and BIST-mode power)
     - 61.6 min, 08:32 to 09:34 UTC
     - PASS, PASS, exit 0
   * - release-frozen-1.4
     - ``signoff run signoff/santee_rx.toml --release -j 8``
     - 33.0 min, 09:29 to 10:02 UTC
     - PASS, exit 0
   * - release-eco-1.4
     - ``signoff run signoff/santee_rx_eco.toml --release -j 6``, beside release-frozen-1.4
     - 41.4 min, 09:29 to 10:11 UTC
     - PASS, exit 0

The final DEF of the clone equals that of the working checkout byte for byte (MD5 b368383b...), and so does the
ECO's DEF (1346d3d1...). These are the DEFs of release 1.3 (runs/release_1_3.rst), so the layouts of 1.3 were
rebuilt byte for byte. The GDS files differ from the working checkout's only in the date records of the library and
structure headers (763 records in each, with the same 9,255,027 and 9,254,701 records in all). The DRC and LVS checks
read the clone's own GDS.

2 make signoff
==============

Both whole sign-offs ended in SIGNOFF PASS, with the record check passing against runs/signoff.csv:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2603 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS santee_rx: 31 passed; not applicable: frozen, levels, faults

   PASS  mutants      2 of 2 items passed, 3110 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS santee_rx-eco: 32 passed; not applicable: levels, faults

Both draws caught 26 of 30 over all modules and 18 of 20 in control logic, with the survivors of runs/mutants.rst.
The bench runs took 83 s and 84 s, each beside the other run, against the 40 s guidance (runs/bench_time.rst,
section 9). Every own check passed:

.. list-table:: Own checks of release-signoff-1.4
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Base layers of the ECO
     - PASS, 12 layers equal
   * - Reset check
     - pass, every control output known from reset through 1,000 cycles
   * - Scan shift
     - pass, 8 chains of 705 or 706 flops
   * - Utilization
     - 53.06% (target 53% +/- 1)
   * - Clock report
     - pass, SRAM advance 0.712 ns on the mean (target 0.70 +/- 0.15 ns), register leaves 1.941 to 2.329 ns
   * - Spare reach
     - pass, 116 clusters, farthest cell 126.5 um (limit 150 um)
   * - Timing models
     - pass
   * - Specification rules
     - pass, every one of the nine runs passes every rule
   * - Worst paths
     - setup +1.029 ns (Viterbi ACS recursion), hold +0.078 ns (scan stitch), clock-gating setup +1.998 ns and hold
       +0.332 ns (runs/worst_paths.rst)
   * - BIST-mode power and IR drop
     - 37.455 mW by the engine, 0.341% on VDD and 0.337% on VSS (limit 1.6%)

3 Figures
=========

The release run repeats the figures of the whole sign-offs signoff-1.4 and signoff-eco-1.4 in the working checkout,
which wrote runs/signoff.csv with ``--record`` and left it unchanged against release 1.3:

.. code-block:: text

   santee_rx      synth_cells=33392 cell_area_um2=7.497e+05 power_mw=9.4597 setup_slack_ns=1.0287 hold_slack_ns=0.078103
   santee_rx-eco  synth_cells=33301 cell_area_um2=7.497e+05 power_mw=9.4598 setup_slack_ns=1.0296 hold_slack_ns=0.078132

Coverage is 97.5% of lines and 95.3% of branches, the latency run's figure 19,340 cycles with no overrun, and
every codeword of every run with frames leaves within its output time bounds.

4 Release runs
==============

Both ``--release`` runs ended in SIGNOFF PASS, with the bars of a release, which leave nothing open and count only
the design's own bench:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS santee_rx: 31 passed; not applicable: frozen, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS santee_rx-eco: 32 passed; not applicable: levels, faults

They ran on the clone's layouts of release-signoff-1.4, partly beside its last own checks and BIST-mode power.

5 Not run in the clone
======================

The idle power (``make idle-power``, 8.52 mW, run idle-1.4), the four-state runs (``make fourstate``, run
fourstate-1.4) and the bench alone (73 s, run bench-alone-1.4) are not part of ``make signoff`` and ran in the
working checkout on the same RTL and layout. ``make side-by-side`` and ``make port-trace`` were not run, since the
RTL equals that of v1.3.
