.. ------------------------------------------------------------------
.. rebuild_1_5.rst
.. Layout of release 1.5 and its sign-off
.. ------------------------------------------------------------------

======================================
Layout of release 1.5 and its sign-off
======================================

1 Change
========

Release 1.5 drives the test enable of all 74 clock gates from scan_en alone, where release 1.4 used scan_en or
test_mode, so that a scan capture sets and observes every gate's enable (specification 8.1, weakness W14). The
noise maps' access mask opens with scan_en as well, and test_mode keeps only the bypass of the reset synchronizer.
In func and bist modes both ports are 0, so function is unchanged:

.. list-table:: Function against release 1.4
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Run
     - Result
   * - ``make side-by-side`` against v1.4
     - side-by-side-1.5
     - PASS, 748 registers (5,816 bits) agree on every clk and tck cycle of all nine runs
   * - ``make port-trace`` against v1.4
     - port-trace-1.5
     - PASS, every output of all nine runs equal
   * - locked bench, RTL and synthesized and final netlists
     - signoff-1.5 (bench, gatesim)
     - PASS in all nine runs

The shift mode no longer holds scan_en at 1. It times scan_en as a clk input with 20 ns of the 50 ns period outside
the block (5 ns less than scan_in, because scan_en gates scan_out), so both of its edges reach every scan flop's SE
pin, every gate's TE pin and every scan output, and the capture paths are timed in the same mode. Both sign-off
configurations bind scan_en to that budget.

2 Flow
======

The first trial layout (run trial-1.5a, uncommitted) left scan_en as the flow had always left it, without a budget,
so the repair built its tree for fanout alone. Its shift mode missed the path from scan_en through the output gate
to scan_out[4] by 2.891 ns at the slow corner. The path ran through ten inverters and buffers of size 1:

.. code-block:: text

   20.00   21.85 ^ input external delay
    0.37   22.24 ^ input7637/X (sg13g2_buf_1)
    0.93   25.51 v rebuffer10449/Y (sg13g2_inv_1)
    0.82   28.78 ^ scan_out_gate_4/X (sg13g2_and2_2)
           29.49 ^ output7666/X (sg13g2_buf_1)        slack -2.891

The flow's constraints now give scan_en an input delay of 0 from the mean clock arrival at the functional period
(flow/common.tcl), which leaves that path about 4 ns of the 5 ns the shift mode allows. The next layout (run
trial-1.5b) met it by +2.010 ns, and that flow is the one committed. The layout was built once more from the
commit (1b7293d) and is the same.

3 Results against release 1.4
=============================

The figures come from the whole sign-off run signoff-1.5 (commit 72021d1) and ``make worst-paths`` and ``make
checks`` on the same layout, against release-signoff-1.4.

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - 1.4
     - 1.5
     - Cause
   * - Synthesized cells
     - 33,392
     - 33,362
     - the OR of scan_en and test_mode and its fanout go; the netlist is otherwise the same design
   * - Standard-cell area (sign-off)
     - 749,705 um2
     - 749,933 um2
     - the scan_en tree, now sized for timing: 1,212 fanout buffers against 670, with 160 fewer hold buffers
       and 124 fewer rebuffers
   * - Placed cells
     - 46,325
     - 46,581
     - as above
   * - Utilization (own)
     - 53.06%
     - 53.07%
     - as above
   * - Wire length
     - 3,195,510 um
     - 3,241,850 um
     - a new placement from the changed netlist
   * - Power at the peak workload
     - 9.46 mW
     - 9.75 mW
     - the new placement and clock tree (29 more clock buffers, 1.5% more wire); scan_en is static in function
   * - Idle power, every phase tracking (own, idle-1.5)
     - 8.52 mW
     - 8.80 mW
     - as the workload's power; the clock tree and registers draw it
   * - Setup, func and bist, slow corner
     - +1.029 ns
     - +0.668 ns
     - the new placement; the worst path is now the Viterbi ACS recursion (u_viterbi.step to metric), where
       release 1.4's was the RS solver. At least +0.40 ns is kept
   * - Hold, every mode and corner
     - +0.078 ns
     - +0.079 ns
     - an AFE input port at the fast corner in both
   * - Clock-gate enables, setup and hold
     - +1.998 ns, +0.332 ns
     - +1.882 ns, +0.259 ns
     - the new placement
   * - scan_en to SE pins, setup and hold
     - not timed
     - +24.022 ns, +0.245 ns
     - shift mode now times scan_en
   * - scan_en to TE pins, setup and hold
     - not timed
     - +24.263 ns, +0.435 ns
     - as above
   * - scan_en to scan_out, setup and hold
     - not timed
     - +2.010 ns, +0.577 ns
     - as above
   * - Spare reach (own)
     - 126.5 um, 116 clusters
     - 143.9 um, 115 clusters
     - the new placement; the limit is 150 um
   * - SRAM clock lead on the mean (own)
     - 0.712 ns
     - 0.761 ns
     - the new clock tree; the target is 0.70 +/- 0.15 ns
   * - Timed endpoints
     - 51,328
     - 57,044
     - the capture paths and scan_en in shift mode
   * - Timing exceptions
     - 14
     - 13
     - the case analysis on scan_en in shift mode is gone
   * - Static IR drop, VDD and VSS
     - 0.12%, 0.13%
     - 0.10%, 0.13%
     - the new placement
   * - Mutants, coverage
     - 26 of 30, 18 of 20; 97.5%, 95.3%
     - the same survivors; 97.5%, 95.3%
     - the same RTL function and bench

4 Sign-off
==========

signoff-1.5 ran ``signoff run signoff/santee_rx.toml --record`` on commit 72021d1 in 84 minutes beside the ECO's
run and four own checks, and ended in SIGNOFF PASS with 30 checks passed (frozen, levels, faults and record not
applicable). It rewrote runs/signoff.csv with the figures above.

5 Own checks on the layout
==========================

On the layout of signoff-1.5 (commit 72021d1), ``make checks`` passed: the reset check, scan shift through eight
chains of 705 or 706 flops, scan capture (runs/scan_capture.rst), utilization 53.07%, the clock report with an SRAM
lead of 0.761 ns, spare reach 143.9 um, the timing models and the specification rules in all nine runs. ``make
fourstate`` passed every bench run on the RTL and the final netlist (run fourstate-1.5), and ``make idle-power``
gave 8.80 mW (run idle-1.5). ``make macro-shadow`` gave the counts of specification 8.1.
