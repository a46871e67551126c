.. ------------------------------------------------------------------
.. route_eco.rst
.. Gated scan outputs and the routed hold ECO
.. ------------------------------------------------------------------

=====================================
Gated scan outputs and the routed ECO
=====================================

1 Cause
=======

The whole sign-off run on the first layout without the aim stopped its power and IR checks at the workload.
The bench expects every scan output low in functional mode, as the RTL ties them, while the stitched chains
drove each scan output from its last flop through a buffer. Each scan output is now that flop gated by
scan_en, so the flow was rebuilt from the floorplan.

The new placement gave a clock tree whose estimated arrivals at a few output-stream registers lay later than
the routed ones. Hold repair at the tree and at global route padded the paths into those registers, and once
routed and extracted the same paths missed setup by up to 0.447 ns while their hold slack was 0.8 ns at the
fast corner.

2 Report lines
==============

The power check of the earlier run:

.. code-block:: text

   ERROR cycle 2586421: scan_out 00010000 in functional mode
   BENCH FAIL: 1 errors in workload

The worst setup path of the rebuilt layout before the ECO (slow corner, extracted), with 24 hold buffers:

.. code-block:: text

   5.88 v input external delay
   6.15 v input8482/X (sg13g2_buf_4)
   6.31 v hold11609/X (sg13g2_buf_2)
   ...
   9.94 ^ hold15046/X (sg13g2_buf_1)
  -0.38   slack (VIOLATED)

3 Fix
=====

The routed ECO stage finds the ends that miss on extracted wires, takes the hold buffers off their worst setup
paths (102 here), repairs setup, and repairs hold again on extracted wires (7 buffers back). Only fill and decap
within 20 um of a failing end and its driver make way, every standing cell keeps its place, and the cleared rows
are filled with plain fill cells, since decap among routed wires can break M1.b.

4 Figures
=========

The table gives the router's own timing on extracted wires, before and after the ECO.

.. list-table:: Routed ECO
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup WNS, slow corner
     - -0.447 ns
     - +0.366 ns
   * - Setup TNS, slow corner
     - -1.93 ns
     - 0
   * - Hold WNS, fast corner
     - +0.044 ns
     - +0.085 ns
   * - Router violations
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0

The SRAM advance on the routed SPEF is 0.754 ns on the mean (0.702 to 0.848 ns by pin) at the slow corner.

5 Not checked
=============

The sign-off figures of this layout come from the whole run in its own record.
