.. ------------------------------------------------------------------
.. release_1_5.rst
.. Release 1.5 runs from a fresh clone
.. ------------------------------------------------------------------

===========
Release 1.5
===========

1 Release and runs
==================

Release 1.5 drives every clock gate's test enable from scan_en alone, times scan_en and the capture paths in the
shift mode, and adds the gate-level capture check ``make scan-capture`` (specification 8.1, runs/rebuild_1_5.rst,
runs/scan_capture.rst). Function, the testbench and its cases are those of release 1.4. Release 1.5 is **signed off**: ``make signoff`` gave SIGNOFF PASS at both levels with every own check passing, and ``signoff run --release`` gave SIGNOFF PASS for the frozen design and the ECO.

The release runs were made from commit 8ba5965. The release commit adds to it only documents, run records and one own row of signoff/pending (the 17 hold-only
gate enable faults of W14), which no sign-off check reads but the lock check, so every input of the flow, the
bench, the own checks and the sign-off is that of 8ba5965. The lock check passes with the row in the working
checkout. Its key names no sign-off level, so no sign-off check matches it; the ``--release`` runs themselves were
made without it, on 8ba5965. Commit 8ba5965 was cloned
into a new folder beside the working checkout, with an empty build folder, and the runs below were made there on
the machine's 15 cores:

.. list-table:: Release runs
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Command
     - Time
     - Verdict
   * - release-signoff-1.5
     - ``make signoff`` (both layouts and their views, both whole sign-offs side by side at 8 and 6 jobs, the own
       checks with the scan capture and the rule check, the worst paths and BIST-mode power)
     - 123.8 min, 16:11 to 18:15 UTC
     - PASS, PASS, exit 0
   * - release-frozen-1.5
     - ``signoff run signoff/santee_rx.toml --release -j 6``, started beside the two sign-offs of
       release-signoff-1.5
     - 67.7 min, 17:11 to 18:19 UTC
     - PASS, exit 0
   * - release-eco-1.5
     - ``signoff run signoff/santee_rx_eco.toml --release -j 6`` in a second fresh clone of 8ba5965 on a new machine
       of the same kind, after ``make eco eco-views`` there (6.2 min) had rebuilt both layouts; beside an own trial of
       ``make ci`` for its first 79 minutes, alone after that
     - 115.0 min, 18:56 to 20:51 UTC
     - PASS, exit 0

The final DEF of the clone equals that of the working checkout byte for byte (MD5 482a3c8d...), and so does the
ECO's DEF (2eae4c5f...), so the layouts of signoff-1.5 and signoff-eco-1.5 were rebuilt from the committed files.
The runs shared the machine, so their times are longer than those of release 1.4.

The first ``--release`` run of the ECO, started at 17:39 UTC beside release-frozen-1.5, had passed gate simulation
and was running the mutants when its machine was shut down, so it has no verdict. It was run again on a new machine
of the same kind in a new clone of 8ba5965 with an empty build folder. There ``make eco eco-views`` rebuilt the
frozen layout and the ECO, and both DEFs again equal those above (MD5 482a3c8d... and 2eae4c5f...). The new machine
is slower: the bench runs took 165 s in that run, and gate simulation and mutants 5350 s and 6889 s from the run's
start. It ended in SIGNOFF PASS:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 5025 s
   PASS  gatesim      18 of 18 items passed, 5350 s
   PASS  mutants      2 of 2 items passed, 6889 s
   figures: ... synth_cells=33358 ... power_mw=9.747 period_ns=8.333 setup_slack_ns=0.66818 hold_slack_ns=0.080062 timed_endpoints=57050 exceptions=13
   SIGNOFF PASS santee_rx-eco: 31 passed; not applicable: lock, levels, faults

2 make signoff
==============

Both whole sign-offs ended in SIGNOFF PASS:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4614 s
   SIGNOFF PASS santee_rx: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  mutants      2 of 2 items passed, 5608 s
   SIGNOFF PASS santee_rx-eco: 31 passed; not applicable: lock, levels, faults

The lock check has nothing to judge in a clone outside the workplace's folder, and passed in the working checkout
(signoff-1.5). The own checks passed on the clone's layout:

.. code-block:: text

   reset check: pass
   scan shift: pass
   scan capture: stuck-at-0 74 of 74 detected, patterns per fault min 1 median 59
   scan capture: stuck-at-1 57 of 74 detected, patterns per fault min 4 median 100
   scan capture: 131 of 148 faults detected, 17 hold-only, 0 undetected
   scan capture: 1039 s
   scan capture: pass
   utilization: 53.07% (target 53.0% +/- 1.0)
   clock report: SRAM advance 0.761 ns on the mean, 0.506 to 1.209 ns by pin (target 0.70 +/- 0.15 ns)
   spare_reach: pass, 115 clusters, 43475 cells, farthest 143.9 um (rebuffer3139), limit 150.0 um
   check_models: pass
   rules: PASS, every run passes every rule

BIST-mode power and IR drop (``make bist-power``, run bist-1.5 within release-signoff-1.5) with all five controllers
running: 37.72 mW by the power engine (37.46 mW in 1.4), and 0.349% on VDD and 0.342% on VSS (0.341% and 0.337%
in 1.4), against 1.6%.

3 Figures
=========

The slacks, power, IR drop, size, coverage and mutants of the release run equal those of signoff-1.5
(runs/rebuild_1_5.rst), since the layouts are the same: setup +0.668 ns, hold +0.079 ns, 9.75 mW, 0.10% and 0.13%
IR drop, 33,362 synthesized cells, 97.5% of lines and 95.3% of branches, and 26 of 30 and 18 of 20 mutants with the
survivors of release 1.4. The bench runs took 109 and 111 s in the two sign-offs, beside each other and the own
checks.

4 Continuous integration
========================

``.ci/run`` ran in a fresh clone of the tag v1.5 (commit a53bdfa) with an empty build folder and HOME unset, on the
machine of release-eco-1.5 with nothing else running (run ci-v1.5). It passed in 26 min 50 s: the function checks
with mutants (1323 s), ``make rules``, placement, equivalence (eqcheck EQUIVALENT), the early sign-off and the
floorplan check. ``make scan-capture`` is not in CI (865 to 1039 s at 8 jobs on the earlier machine); it runs in
``make checks`` and ``make signoff``.
