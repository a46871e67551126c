.. ------------------------------------------------------------------
.. route_aim.rst
.. First routed layouts and the router's sign-off aim
.. ------------------------------------------------------------------

===================================
First routed layouts and the aim
===================================

1 Cause
=======

The first pass from the placed database (``3_3_detail``) to a filled layout ran the clock tree, global route,
detailed route and fill stages with the router's sign-off aim turned on in the stage hooks. The aim times data
with a share of 1.15 on this design, because it holds clock gates, and counts port budgets up to 30% longer. The
repair at the clock tree then chased misses that sign-off did not see. Its first report, before repair, read
a worst slow-corner setup slack of -8.83 ns, and the repair rebuilt 575 cones of logic and added about 3,800
setup and 3,300 hold buffers.

The same pass fed the SRAM clock branch straight from the clock port, one buffer a macro row. The row buffers
drove their macros across the die, and the SRAM clock pins arrived 0.42 ns apart.

2 Report lines
==============

The SRAM read path that the aim kept failing after repair (``u_nm_p1``, slow corner, aim on):

.. code-block:: text

   1.16 ^ u_nm_p1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   9.13 ^ u_nm_p1.u_macro/A_DOUT[59]
   9.76 ^ u_nm_p1.rdata[59]$_DFFE_PP0P_/D
  -0.26   slack (VIOLATED)

Sign-off timing (``--only slack,electrical``) on that first layout:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   figures: period_ns=8.333 setup_slack_ns=1.5732 hold_slack_ns=0.068813

3 Fix
=====

The aim was dropped from the stage hooks, since its setup figure lay about 1.6 ns below sign-off's and a
routed repair would have acted on misses that do not exist. The hold margin was raised to 0.1 ns, the figure that
the SRAM inputs need once extracted, because without the aim it is no longer counted twice.

The SRAM branch was regrouped by place into a west, a middle and an east group of macros, each with its own
buffer, and it now starts behind the root buffer of the register tree. The timing of the stages is read on
extracted wires through a SPEF file. An earlier version reported the routed timing without wires, and its
figures are not used here.

4 Figures
=========

The table below compares the layout with the aim and the layout after the fix. Sign-off figures are from
``signoff run --only slack,electrical,clocks``. The advance is how far the SRAM clock pins arrive, on the mean, ahead of the
register leaves at the slow corner, on extracted wires.

.. list-table:: Aim against the fixed flow
   :header-rows: 1

   * - Figure
     - Aim on, branch at the port
     - Aim off, branch behind the root
   * - Setup buffers added at the tree
     - 3,777
     - 143
   * - Hold buffers added
     - 3,365
     - 484
   * - Logic cones rebuilt
     - 575
     - 236
   * - Utilization after global route
     - 53.3%
     - 51.8%
   * - Sign-off setup slack, slow corner
     - +1.573 ns
     - +0.791 ns (aim off, branch at the port)
   * - Sign-off hold slack, fast corner
     - +0.069 ns
     - +0.069 ns (aim off, branch at the port)
   * - SRAM advance, slow corner
     - 0.853 ns (0.80 to 0.97)
     - 0.711 ns (0.65 to 0.83)

5 Not checked
=============

The sign-off slack of the final layout (branch behind the root) comes from the whole run in its own record.
The SRAM advance comes from the project's clock report with the routed SPEF, and the fast corner's advance
(0.29 ns) has no target.
