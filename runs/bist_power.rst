.. ------------------------------------------------------------------
.. bist_power.rst
.. Power and static IR drop in memory BIST
.. ------------------------------------------------------------------

=====================================
Power and IR drop in memory BIST
=====================================

1 Cause
=======

The static IR-drop sign-off takes the power of the reception workload, about 24 mW with 3.3 mW in the macros. The
specification estimated that five macros under March C- draw up to 27 mW of macro power alone (section 9.7), so
BIST mode was left outside the IR-drop check (former weakness W8).

2 Run
=====

The configuration signoff/santee_rx_bist.toml includes the block's sign-off configuration and takes power in bist
mode from the testbench run bistpower, which opens the five SIBs, starts all five controllers through the TAP and
prints the window in which all five run (FIGURE bist_from_ns 4705 and bist_to_ns 13705, 9 us, until the survivor
memory's controller is done). Run bist-power is ``signoff run signoff/santee_rx_bist.toml --only power,ir`` on the
final layout (RTL of commit f9f749f, scripts of commit 14fc665), as ``make bist-power`` runs it, at two jobs beside
two whole sign-off runs. The power check took 164 s and the IR check 482 s. A first run on the layout before the
spare-cluster change gave 67.5 mW, 0.55% and 0.49%.

.. code-block:: text

   PASS  power        4 of 4 items passed, 164 s
           note: activity is counted from 4705 to 13705 ns of the run's 272176
   PASS  ir           2 of 2 items passed, 482 s
   figures: power_mw=68.75

3 Figures
=========

The table compares bist mode with the reception workload of the whole sign-off run of the same layout.

.. list-table:: BIST mode against the workload, typical corner
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - bist-power
     - Workload
   * - Total power
     - 68.7 mW
     - see runs/rebuild.rst
   * - Macro power
     - 46.9 mW
     - see runs/rebuild.rst
   * - Clock power
     - 7.3 mW
     - see runs/rebuild.rst
   * - Worst drop, VDD
     - 6.76 mV, 0.56%
     - see runs/rebuild.rst
   * - Worst drop, VSS
     - 5.89 mV, 0.49%
     - see runs/rebuild.rst

Both rails stay far under the 1.6% share at the measured power, and under 2% even at 1.25 times it (0.70%), so the
grid needs no change and the controllers need no staggering. The macro power measured here is 1.7 times the
specification's estimate of 27.0 mW; the difference was not broken down. The activity comes from a run without cell
delays, so glitch power is left out.
