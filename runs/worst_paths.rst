.. ------------------------------------------------------------------
.. worst_paths.rst
.. Worst setup and hold endpoints of the rebuilt layout
.. ------------------------------------------------------------------

======================================
Worst paths of the rebuilt layout
======================================

1 Run
=====

This record is that of release 1.0. Release 1.1's worst paths, whose worst setup endpoint moved to the demapper's
first multiplier (+0.773 ns, with the ACS recursion at +0.777 ns), are summarized in runs/release_1_1.rst,
section 2.

``make worst-paths`` (scripts/worst_paths.tcl) timed the final netlist of the rebuilt layout (RTL of commit
f9f749f, scripts of commit 14fc665) with its own extracted parasitics, max RC at the slow corner and min RC at the
fast corner, one corner a session, and the SDC of each mode with propagated clocks. Its worst slacks equal the sign-off's figures for the
same layout (section 4). The class of each path follows from its start and end: an SRAM macro pin, a port, the
Viterbi decoder's add-compare-select loop, a scan input (SCD) or another unit's logic.

2 Setup, slow corner
====================

The ten worst endpoints in func mode are listed below. Bist mode gives the same ten paths with the same slacks,
because its case analysis only holds the test inputs and the BIST controllers' paths have more slack.

.. list-table:: Worst setup endpoints, func and bist, slow_1p08V_125C
   :header-rows: 1
   :widths: 5 10 17 30 38

   * - No.
     - Slack (ns)
     - Class
     - Start
     - End
   * - 1
     - 0.782
     - ACS recursion
     - u_viterbi.cycle[2]
     - u_viterbi.metric[359]
   * - 2
     - 0.818
     - ACS recursion
     - u_viterbi.cycle[2]
     - u_viterbi.metric[503]
   * - 3
     - 0.849
     - ACS recursion
     - u_viterbi.cycle[2]
     - u_viterbi.metric[431]
   * - 4
     - 0.851
     - ACS recursion
     - u_viterbi.cycle[2]
     - u_viterbi.metric[575]
   * - 5
     - 0.854
     - ACS recursion
     - u_viterbi.cycle[2]
     - u_viterbi.metric[338]
   * - 6
     - 0.855
     - ACS recursion
     - u_viterbi.cycle[0]
     - u_viterbi.staging[98]
   * - 7
     - 0.860
     - ACS recursion
     - u_viterbi.cycle[0]
     - u_viterbi.metric[385]
   * - 8
     - 0.864
     - ACS recursion
     - u_viterbi.cycle[2]
     - u_viterbi.metric[554]
   * - 9
     - 0.864
     - ACS recursion
     - u_viterbi.cycle[0]
     - u_viterbi.metric[457]
   * - 10
     - 0.866
     - ACS recursion
     - u_viterbi.cycle[0]
     - u_viterbi.metric[458]

All ten start at the ACS cycle counter, which selects the old path metrics of the butterflies that the eight units
take in this cycle, and end at the new path metrics or their staging registers after the add-compare-select step.
The worst SRAM read path (u_nm_p1 A_DOUT[39] into its read register) has 0.905 ns.

3 Hold, fast corner
===================

The ten worst hold endpoints are listed below.

.. list-table:: Worst hold endpoints, func, fast_1p32V_m40C
   :header-rows: 1
   :widths: 5 10 17 30 38

   * - No.
     - Slack (ns)
     - Class
     - Start
     - End
   * - 1
     - 0.060
     - SRAM input
     - u_mbist_nm.data_bit
     - u_nm_p0.u_macro/A_BIST_DIN[29]
   * - 2
     - 0.060
     - SRAM input
     - u_viterbi.decision[19]
     - u_sv.u_macro/A_DIN[19]
   * - 3
     - 0.061
     - SRAM input
     - u_mbist_nm.data_bit
     - u_nm_p0.u_macro/A_BIST_DIN[27]
   * - 4
     - 0.062
     - SRAM input
     - u_mbist_nm.data_bit
     - u_nm_p0.u_macro/A_BIST_DIN[25]
   * - 5
     - 0.063
     - SRAM input
     - u_mbist_nm.data_bit
     - u_nm_p0.u_macro/A_BIST_DIN[23]
   * - 6
     - 0.067
     - SRAM input
     - u_viterbi.decision[28]
     - u_sv.u_macro/A_DIN[28]
   * - 7
     - 0.087
     - SRAM input
     - u_viterbi.decision[11]
     - u_sv.u_macro/A_DIN[11]
   * - 8
     - 0.088
     - SRAM input
     - u_mbist_nm.bist_addr[3]
     - u_nm_p0.u_macro/A_BIST_ADDR[3]
   * - 9
     - 0.093
     - port
     - afe0_data[4]
     - g_phase[0].u_front_end.afe_data_q[4]
   * - 10
     - 0.094
     - SRAM input
     - u_viterbi.decision[32]
     - u_sv.u_macro/A_DIN[32]

Nine of the ten end at a noise-map or survivor-memory input, on the functional or the BIST port, and one at an
AFE input register. On the worst path the BIST controller's data register is clocked at 0.70 ns by a register leaf
of the tree, the macro at 0.53 ns by its own SRAM clock branch, and the macro asks for 0.36 ns of hold at the fast
corner. The data arrives at 0.99 ns through the register and two inverters, against 0.93 ns required. The SRAM
clock's advance, which serves the read paths at the slow corner, is 0.17 ns at the fast corner, so the macro's
hold time is met by the repair's cells and by the 0.10 ns hold margin of the repair after the tree and at global
route, of which 0.06 ns is left on extracted wires.

A larger margin is affordable. Under 0.10 ns lie 18 endpoints (13 at SRAM pins), under 0.15 ns 375 (79 at SRAM
pins), and under 0.20 ns 4,216. The SRAM input paths have several nanoseconds of setup slack, so a margin of 0.15 ns
would cost a delay cell on about 375 endpoints, near 5,000 um2 or 0.6% of the cell area and about 0.15 points of
utilization. The flow keeps 0.10 ns, since sign-off asks for no more than the 0.05 ns hold uncertainty.

4 Sign-off figures
==================

The whole sign-off run of this layout gives the same worst setup and hold slacks (runs/rebuild.rst).
