.. ------------------------------------------------------------------
.. release_1_2.rst
.. Release 1.2 runs from a fresh clone
.. ------------------------------------------------------------------

=====================================
Release 1.2
=====================================

1 Release and runs
==================

Release 1.2 hands over the frozen design and the ZC_INVERT ECO as the layout scripts of commit 96851ea build them
from the RTL of commit 2069d3e, which takes the first noise update of each slot after a fill from the level of the
symbol's own errors (weakness W11, runs/w11_levels.rst, runs/rebuild_1_2.rst). It is **signed off**: both
configurations ended in SIGNOFF PASS in ``make signoff`` and again with ``--release``, and every own check passed.

The release runs were made from commit 82b7822. The release commit adds to it only documents and run records
(``git diff --stat 82b7822`` lists README.md, doc/ and runs/), so every input of the flow, the bench and the
sign-off is that of 82b7822.

Commit 82b7822 was cloned into a new folder beside the working checkout, with an empty build folder, and three runs
were made there on the machine's 15 cores:

.. list-table:: Release runs
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Command
     - Time
     - Verdict
   * - release-signoff-1.2
     - ``make signoff`` (both layouts and their views, both whole sign-offs side by side at 8 and 6 jobs, the own
       checks, the worst paths and BIST-mode power)
     - 75 min, 19:16 to 20:31 UTC
     - PASS, PASS, exit 0
   * - release-frozen-1.2
     - ``signoff run signoff/santee_rx.toml --release --out build/signoff/release-frozen -j 8``, started when the
       frozen design's whole sign-off of release-signoff-1.2 had ended, beside the rest of that run
     - 31 min, 20:16 to 20:48 UTC
     - PASS
   * - release-eco-1.2
     - ``signoff run signoff/santee_rx_eco.toml --release --out build/signoff/release-eco -j 6``, started when
       release-signoff-1.2 ended
     - 32 min, 20:33 to 21:05 UTC
     - PASS

The final DEF of the clone equals that of the working checkout byte for byte (MD5 7b7a584f...), and so does the
ECO's DEF (252c73ff...), which are the layouts of the whole sign-off runs signoff-1.2 and signoff-eco-1.2
(runs/rebuild_1_2.rst). Their GDS files differ only in the dates of the library and structure headers (762 records
each, section 5), and the DRC and LVS checks of all three runs read the clone's own GDS.

2 make signoff
==============

Both whole sign-offs ended in SIGNOFF PASS, with the record check passing against runs/signoff.csv. signoff/pending
is empty, so no item was held open:

.. code-block:: text

   SIGNOFF PASS santee_rx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS santee_rx-eco: 32 passed; not applicable: levels, faults

The bench runs took 59 s in all in the frozen design's run and 50 s in the ECO's, each beside the other run. The
mutants check caught 26 of 30 and 18 of 20 in both, with the survivors of runs/mutants.rst. Every own check passed:

.. list-table:: Own checks of release-signoff-1.2
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Base layers of the ECO
     - PASS, 12 layers equal
   * - Reset check
     - pass, every control output known from reset through 1,000 cycles
   * - Scan shift
     - pass, 8 chains
   * - Utilization
     - 53.34% (target 53% +/- 1)
   * - Clock report
     - pass, SRAM advance 0.610 ns on the mean (target 0.70 +/- 0.15 ns)
   * - Spare reach
     - pass, 113 clusters, farthest cell 123.1 um (limit 150 um)
   * - Timing models
     - pass
   * - Worst paths
     - setup +0.769 ns (RS solver), hold +0.055 ns (survivor RAM data input)
   * - BIST-mode power and IR drop
     - 67.7 mW, 0.49% on VDD and 0.52% on VSS (limit 1.6%)

3 Release runs
==============

Both release runs ended in SIGNOFF PASS, with every release bar met and the record check passing 17 of 17 items:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS santee_rx: 31 passed; not applicable: frozen, levels, faults
   exit 0 after 1879 s

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS santee_rx-eco: 32 passed; not applicable: levels, faults
   exit 0 after 1920 s

The bench runs took 36.6 s in release-frozen-1.2 and 38.8 s in release-eco-1.2, under the 40 s guidance, each
beside one other sign-off run. Both drc checks note that the kit's extra rules were not run, as for any release of
over 10,000 cells; those rules ran and passed in the drc checks of release-signoff-1.2 on the same GDS. The worst
setup slack is +0.769 ns and the worst hold slack +0.055 ns in both configurations.

4 Figures
=========

The release runs repeat the figures of runs signoff-1.2 and signoff-eco-1.2 (runs/rebuild_1_2.rst, section 7),
which the record check compared against runs/signoff.csv within 2%.

5 GDS bytes of release 1.1
==========================

The release record of 1.1 says that the GDS of the fresh clone and of the working checkout differ in their bytes
while their DEFs are equal. The working checkout's GDS of 1.1 no longer exists, since the build folder has been
rebuilt for 1.2, so the comparison was made between the clone's GDS of run release-signoff-1.1 (written at 13:29
UTC on 2026-12-21) and a GDS streamed again from the clone's final DEF with the GDS script of commit 89c3033
(``flow/gds.py``, written at 17:24 UTC). The DEF is the one that equals the working checkout's byte for byte.

.. code-block:: text

   sizes          96,653,490 bytes each, 9,344,773 records each
   records        764 differ: BGNLIB and BGNSTR (the library's and 763 structures' dates), 0 others
   BGNLIB         (2026, 12, 21, 17, 24, 39, ...)  against  (2026, 12, 21, 13, 29, 45, ...)
   layer XOR      44 layers, 0 polygons on every layer (klayout, hierarchical mode, 763 cells each)

Every differing byte lies in the modification and access dates that the GDS writer puts into the library header
and into the header of each structure. The geometry is the same on every layer. The same holds for any two
streams of one DEF, so the bytes of the release GDS cannot be compared, but its layers can.

The 1.2 release GDS files compare the same way with the working checkout's: 762 date records differ in each of the
final and the ECO GDS, and no other record.
