.. ------------------------------------------------------------------
.. rebuild.rst
.. Layout rebuilt after the RTL changes of R24 to R26
.. ------------------------------------------------------------------

==============================================
Layout rebuilt from the changed RTL
==============================================

1 Cause
=======

Three RTL changes after freeze, each with its review finding, changed the netlist: the RS decoder drops its flags
and decodes errors-only (R24), keeps two syndromes as a check on a flagged decoding (R26), and the memory BIST runs
a second March C- pass with column stripes and has a second inject bit (R25). The whole layout was rebuilt from
synthesis (``make gds views``) with the RTL of commit f9f749f. The outline is now
fixed by the settings (specification, section 9.2), and the floorplan, scan, pin and clock-tree settings are
unchanged, so the die, core, macro rows and pin sides are those of run signoff-53.

Synthesis to the filled GDS and views took under two minutes. The router finished detailed routing with no
marker after ten passes, and the routed ECO stage found no failing endpoint on the extracted wires.

A first whole sign-off of that layout (run signoff-rebuild, commit 3b1a5fd) ended in SIGNOFF OPEN with the same
single miss, but the own spare-reach check then failed: a repair buffer lay 150.7 um from the nearest spare
cluster, against 150 um. The clusters were placed after global placement to reach every cell by 140 um, and repair
and tree buffers added later landed up to 11 um further out. The margin is now 25 um (``spare_margin``), which
gives 123 clusters instead of 100, and the farthest cell lies 125.7 um from a cluster. The layout was rebuilt from
placement with the scripts of commit 14fc665, and the figures below are those of the new layout.

2 Sign-off
==========

The whole sign-off ran on ``signoff/santee_rx.toml`` with ``--record`` (run signoff-final, commit 14fc665, 66
minutes at eight jobs beside the ECO's run) and wrote the new figures of ``santee_rx`` to runs/signoff.csv. Every check passed but
mutants, whose miss stands in signoff/pending (runs/mutants.rst), so the verdict is OPEN:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 137 s
   PASS  slack        60 of 60 items passed, 272 s
   PASS  lvs          14 of 14 items passed, 1242 s
   PASS  ir           2 of 2 items passed, 2495 s
   PASS  gatesim      16 of 16 items passed, 2619 s
   OPEN  mutants      1 of 2 items passed, 3535 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 3931 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN santee_rx (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

3 Figures
=========

The table compares the sign-off figures of the rebuilt layout with those of run signoff-53. Setup figures are at
the slow corner in func and bist mode, hold at the fast corner. TNS is 0 in both, since no endpoint fails.

.. list-table:: Layout before and after the RTL changes
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-53 (RTL 488a4dd)
     - signoff-final (RTL f9f749f)
   * - Synthesized cells
     - 38,223
     - 38,554
   * - Placed cells
     - 48,841
     - 49,450
   * - Standard-cell area
     - 799,074 um2
     - 812,176 um2
   * - Utilization, cells and macros over the core
     - 52.6%
     - 52.95%
   * - Registers
     - 6,440
     - 6,480
   * - Setup WNS, func and bist
     - +0.774 ns
     - +0.782 ns
   * - Setup WNS, shift
     - +4.304 ns
     - +4.323 ns
   * - Hold WNS
     - +0.064 ns
     - +0.060 ns
   * - Signal wire length
     - 3,335,087 um
     - 3,332,817 um
   * - Port-register skew
     - 0.103 ns
     - 0.078 ns
   * - Workload power
     - 24.1 mW
     - 25.6 mW
   * - Static drop VDD, VSS
     - 0.22%, 0.22%
     - 0.27%, 0.25%
   * - DRC, router markers, antennas
     - 0, 0, 0
     - 0, 0, 0

The ten worst setup and hold endpoints of the rebuilt layout, with their classes, are in runs/worst_paths.rst.
The layout of commit 3b1a5fd, before the spare margin, gave +0.547 ns of setup slack on the same class of path (the
Viterbi decoder's add-compare-select step) and +0.059 ns of hold; placement alone moved that path by 0.24 ns. The
new spare clusters add 9,300 um2 of cells and 0.25 points of utilization.

4 Not checked
=============

The mutants check misses its bar by one mutant (signoff/pending). The bench took 63 s in this run, on a machine
loaded by the ECO's sign-off run beside it, against the 40 s guidance (runs/bench_time.rst).
