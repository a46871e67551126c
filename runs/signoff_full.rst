.. ------------------------------------------------------------------
.. signoff_full.rst
.. Whole sign-off run of the filled layout
.. ------------------------------------------------------------------

=========================
Whole sign-off run
=========================

1 Run
=====

The filled layout of commit c9bfaf4 (scan outputs gated by scan_en, routed ECO, metal, Activ and TopMetal2
fill) went through ``signoff run`` with every check, eight jobs, in 35 minutes. The configuration was
``signoff/santee_rx.toml`` with its [files] on a copy of ``build/flow/final`` taken before the run. 28 checks
passed and two failed.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          14 of 14 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  routing      6 of 6 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for santee_rx: run once with --record, and commit it
   SIGNOFF FAIL santee_rx (not signed off): 28 passed; failed: mutants, record

2 Figures
=========

The layout's figures from the run's report are listed below. Slacks are the worst over both clocks.

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and bist, slow corner
     - +0.406 ns
   * - Setup slack, shift, slow corner
     - +4.306 ns
   * - Hold slack, every mode, fast corner
     - +0.092 ns
   * - Hold slack, slow corner
     - +0.218 ns
   * - Clock latency and skew of clk, slow corner
     - 1.764 ns, 0.459 ns
   * - Port skew
     - 0.351 ns
   * - Clock slew at registers, typical corner
     - 64.9 ps
   * - Power, workload at the typical corner
     - 24.30 mW (clock 7.01, macros 3.29)
   * - Static IR drop, VDD and VSS
     - 0.25% and 0.20% (limit 1.6%)
   * - DRC markers with the extra and density rules
     - 0
   * - Router markers, antenna violations
     - 0, 0
   * - Placed cells, cell area
     - 50,363, 815,794 um2
   * - Utilization (cells and macros over the core)
     - 51.6%
   * - Signal wire length, vias
     - 3,323,873 um, 379,705

3 Failures
==========

Both failures lie outside the layout. The mutants check caught 23 of 30 mutants of the RTL, against 26 that it
asks for; the survivors need better tests. The record check needs a first run with ``--record``, which writes
``runs/signoff.csv``.

4 Run with the record
=====================

The same layout then went through the whole run once more on ``signoff/santee_rx.toml`` itself, with
``--record``, after the bench had gained the uncorrectable-codeword and erasure-limit cases. It passed in
51 minutes, and its figures are the first rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS santee_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout figures equal those of the table above. The mutants check caught 26 of 30 (86.7%) and 19 of 20 in
control logic (95%).

5 Not checked
=============

No [[fault]] is listed, so the faults check had nothing to run. The SRAMs are the kit's black boxes in DRC and
LVS.
