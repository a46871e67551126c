.. ------------------------------------------------------------------
.. clean_signoff.rst
.. make signoff from a fresh clone
.. ------------------------------------------------------------------

=====================================
Sign-off from a fresh clone
=====================================

1 Run
=====

Commit 117d289 was cloned into a new folder beside the working checkout, with an empty build folder, and ``make
signoff`` ran there end to end without ``--record`` (run clean-signoff) in 84 minutes, from 01:34 to 02:58 UTC: synthesis, the
layout stages, GDS and views, the ECO's layout and views, the two whole sign-offs side by side (eight and six
jobs), the own checks, the worst paths and BIST-mode power. The make command ended with exit 0. The final DEF
equals that of the working checkout line for line, so the record check compared the same layout with the figures
that runs signoff-final and signoff-eco-final had recorded.

2 Verdicts
==========

Both sign-offs passed every check but mutants, which the rows of signoff/pending keep open, and the record check
passed on both:

.. code-block:: text

   santee_rx
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lvs          14 of 14 items passed, 863 s
   OPEN  mutants      1 of 2 items passed, 3167 s
   PASS  drc          3 of 3 items passed, 3286 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN santee_rx (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

   santee_rx-eco
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 280 s
   PASS  lvs          14 of 14 items passed, 2237 s
   PASS  drc          3 of 3 items passed, 3968 s
   OPEN  mutants      1 of 2 items passed, 4199 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN santee_rx-eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults

The own checks passed on the clean build:

.. code-block:: text

   reset check: pass
   scan shift: pass
   utilization: pass
   clock report: SRAM advance 0.741 ns on the mean, 0.546 to 1.067 ns by pin (target 0.70 +/- 0.15 ns)
   clock report: pass
   spare_reach: pass, 123 clusters, 46223 cells, farthest 125.7 um (rebuffer2354), limit 150.0 um
   check_models: pass

BIST-mode power gave the figures of run bist-power again:

.. code-block:: text

   PASS  power        4 of 4 items passed, 136 s
   PASS  ir           2 of 2 items passed, 439 s
   figures: power_mw=68.75
   SIGNOFF PARTIAL santee_rx-bist (not signed off): 2 passed

3 Not checked
=============

The design is not signed off while the mutants check misses its bar (runs/mutants.rst). The release bars
(``signoff run --release``) were not run, since they allow no open item. The bench took 59 s in the frozen
design's run, beside the ECO's, against the 40 s guidance. ``make fourstate`` is not part of ``make signoff`` and
was run on the working checkout (runs/fourstate.rst).
