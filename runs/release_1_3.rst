.. ------------------------------------------------------------------
.. release_1_3.rst
.. Release 1.3 runs from a fresh clone
.. ------------------------------------------------------------------

===========
Release 1.3
===========

1 Release and runs
==================

Release 1.3 hands over the frozen design and the ZC_INVERT ECO of the power recovery (specification 6 to 6.2,
runs/power_recovery.rst, runs/rebuild_1_3.rst): 64 bank clock gates, macro enables only with the macro enable,
and the W13 mask, with release 1.2's registers and outputs unchanged on every cycle of every bench run. It is **not
signed off**. Both configurations end in SIGNOFF OPEN, with every check passing but mutants, which catch 25 of 30
against a bar of 26 on the bench locked as released in 1.2 (``santee_rx:mutants:all`` and
``santee_rx-eco:mutants:all`` in signoff/pending, runs/mutants.rst). No ``--release`` run was made, because the
release bars allow nothing open.

The release run was made from commit 2cd4689. The release commit adds to it only documents and run records, so
every input of the flow, the bench, the own checks and the sign-off is that of 2cd4689. Commit 2cd4689 was cloned
into a new folder beside the working checkout, with an empty build folder, and one run was made there on the
machine's 15 cores:

.. list-table:: Release run
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Command
     - Time
     - Verdict
   * - release-signoff-1.3
     - ``make signoff`` (both layouts and their views, both whole sign-offs side by side at 8 jobs each, the own
       checks with the new rule check, the worst paths and BIST-mode power)
     - 57 min, 03:43 to 04:40 UTC
     - OPEN, OPEN, exit 0

An earlier run of the same command from commit abf2199 (release-signoff-1.3a, 69 min, 02:34 to 03:43 UTC) gave
the same verdicts, figures and layouts. It is not the release run, because the own rule check (``make rules``,
runs/mutants.rst) was added after it.

The final DEF of the clone equals that of the working checkout byte for byte (MD5 b368383b...), and so does the
ECO's DEF (1346d3d1...); these are the layouts of the whole sign-off runs signoff-1.3 and signoff-eco-1.3b. Their
GDS files differ only in the date records of the library and structure headers (763 records in each, with the
same 9,255,027 and 9,254,701 records in all), as in release 1.2. The DRC and LVS checks read the clone's own GDS.

2 make signoff
==============

Both whole sign-offs ended in SIGNOFF OPEN, with the record check passing against runs/signoff.csv. The only item
that failed is mutants, and it stands on the pending list:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2208 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN santee_rx (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

   OPEN  mutants      1 of 2 items passed, 2767 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN santee_rx-eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults

The control draw caught 17 of 20 in both, over its bar of 14. The survivors are those of runs/mutants.rst (9, 14,
16, 22 and 27; 97, 104 and 105 in control). The bench runs took 60 s in the frozen design's run and 61 s in the
ECO's, each beside the other run, against the 40 s guidance (runs/bench_time.rst). Every own check passed:

.. list-table:: Own checks of release-signoff-1.3
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Base layers of the ECO
     - PASS, 12 layers equal
   * - Reset check
     - pass
   * - Scan shift
     - pass, 8 chains of 705 or 706 flops, 5,642 flops
   * - Utilization
     - 53.06% (target 53% +/- 1)
   * - Clock report
     - pass, SRAM advance 0.712 ns on the mean (target 0.70 +/- 0.15 ns), register leaves 1.941 to 2.329 ns
   * - Spare reach
     - pass, 116 clusters, farthest cell 126.5 um (limit 150 um)
   * - Timing models
     - pass, within 0.16% of each budget at every corner
   * - Specification rules
     - pass, every run passes every rule (the events of each assertion are those of run rules-1.3)
   * - Worst paths
     - setup +1.029 ns (Viterbi ACS recursion), hold +0.078 ns (scan stitch), clock-gating setup +1.998 ns and hold
       +0.332 ns
   * - BIST-mode power and IR drop
     - 37.455 mW by the engine, 0.341% on VDD and 0.337% on VSS (limit 1.6%)

3 Figures
=========

The release run repeats the figures of runs signoff-1.3 and signoff-eco-1.3b (runs/rebuild_1_3.rst), which the
record check compared against runs/signoff.csv:

.. code-block:: text

   santee_rx      synth_cells=33392 cell_area_um2=7.497e+05 power_mw=9.4597 setup_slack_ns=1.0287 hold_slack_ns=0.078103
   santee_rx-eco  synth_cells=33301 cell_area_um2=7.497e+05 power_mw=9.4598 setup_slack_ns=1.0296 hold_slack_ns=0.078132

The static IR drop at the workload is 0.124% on VDD and 0.135% on VSS in both, coverage 97.2% of lines and 94.9%
of branches, and the latency run's figure 19,340 cycles with no overrun.

4 Not run
=========

No ``signoff run --release`` was made, since the verdict is OPEN. The idle power (``make idle-power``), the
four-state runs (``make fourstate``) and ``make side-by-side`` are not part of ``make signoff`` and were not
repeated in the clone. Their figures come from runs idle-1.3 and side-by-side-1.3 and from section 5 of
runs/rebuild_1_3.rst, on the same RTL and layout. ``make port-trace`` against v1.2 ran again in the working
checkout on commit 2cd4689 (run port-trace-1.3), and all eight bench runs gave the outputs of release 1.2 cycle for
cycle.

5 Continuous integration
========================

``.ci/run`` ran in a fresh clone of the tag v1.3 with an empty build folder and HOME unset (run ci-v1.3). It passed
in 686 s, with mutants open on the pending row and ``make rules`` passing every run. A first attempt with the whole
environment cleared stopped in synthesis, because the flow's install path (FLOW_HOME) was gone with it; the CI
environment keeps that variable, so the attempt is not counted.
