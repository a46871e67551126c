.. ------------------------------------------------------------------
.. signoff_53.rst
.. Layout at the planned utilization and its sign-off
.. ------------------------------------------------------------------

=========================================
Layout at 53% utilization and sign-off
=========================================

1 Cause
=======

The first passing layout had a utilization of 51.6%, under the planned 53% with its band of one point, because
the floorplan allowed 10% of cell area for repair after the tree where the routed layout took 3.5%. The
floorplan now allows 3.5%, so the core shrinks from 2796.96 x 1323.00 um to 2759.04 x 1304.10 um, and the whole
flow was rebuilt from the floorplan.

2 Run
=====

The rebuilt layout routed without overflow on real tracks (51 gcell edges over the adjusted capacity by 64
tracks), with no router marker and no antenna violation, and met timing on extracted wires without the routed
ECO. The whole sign-off ran on ``signoff/santee_rx.toml`` with ``--record`` in 61 minutes. A later rebuild of
the stages from the placed database, after commit f29c030 had dropped a net renaming that no net needed any
more, gave the same filled DEF line for line.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          14 of 14 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS santee_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3 Figures
=========

The table compares the two passing layouts by the figures of their sign-off reports.

.. list-table:: Passing layouts
   :header-rows: 1

   * - Figure
     - Repair allowance 10%
     - Repair allowance 3.5%
   * - Die
     - 2857.68 x 1428.84 um
     - 2819.88 x 1409.94 um
   * - Utilization (cells and macros over the core)
     - 51.6%
     - 52.6%
   * - Placed cells, cell area
     - 50,363, 815,794 um2
     - 48,841, 799,074 um2
   * - Setup slack, func and bist, slow corner
     - +0.406 ns
     - +0.774 ns
   * - Setup slack, shift, slow corner
     - +4.306 ns
     - +4.304 ns
   * - Hold slack, every mode, fast corner
     - +0.092 ns
     - +0.064 ns
   * - Hold slack, slow corner
     - +0.218 ns
     - +0.257 ns
   * - Skew of clk, port skew
     - 0.459 ns, 0.351 ns
     - 0.190 ns, 0.103 ns
   * - SRAM advance on the mean, slow corner
     - 0.754 ns
     - 0.753 ns
   * - Power, workload at the typical corner
     - 24.30 mW
     - 24.13 mW
   * - Static IR drop
     - 0.25%
     - 0.22%
   * - DRC, router and antenna markers
     - 0, 0, 0
     - 0, 0, 0
   * - Signal wire length, vias
     - 3,323,873 um, 379,705
     - 3,335,087 um, 383,469

The project's utilization script reads 52.36% on the same DEF, since it leaves antenna diodes out.

4 Not checked
=============

No [[fault]] is listed, so the faults check had nothing to run. The SRAMs are the kit's black boxes in DRC and
LVS. The SRAM advance comes from the project's clock report on the routed SPEF, not from the sign-off.
