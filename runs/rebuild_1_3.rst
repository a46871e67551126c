.. ------------------------------------------------------------------
.. rebuild_1_3.rst
.. Layout of release 1.3 and its sign-off
.. ------------------------------------------------------------------

======================================
Layout of release 1.3 and its sign-off
======================================

1 Build
=======

The RTL of release 1.3 adds 64 bank clock gates, drives the macros' write and read enables only with their macro
enable and masks the held noise-map request of W13 (specification 6 to 6.2, runs/power_recovery.rst). Every register
of release 1.2 keeps its value on every clk and tck cycle of every bench run (``make side-by-side``, all eight runs,
747 registers, no difference). The layout was rebuilt from synthesis on the outline of 1.2: die 2,766.96 x
1,383.48 um, with the macro rows, pin sides and taps of 1.2. Synthesis to the routed database takes about three
minutes at eight threads, so each change below was judged on a whole routed layout with the own checks and the
sign-off's timing and power checks (``--only``).

.. list-table:: Trial layouts on the way to the signed-off one
   :header-rows: 1
   :widths: 36 14 12 12 12 14

   * - Layout
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - SRAM lead (ns)
     - Spare reach (um)
   * - Wrappers, BIST, control units and W13 gated (run power-try1)
     - 11.88
     - +0.809 (flow)
     - +0.064 (flow)
     - 0.872 (tree stage)
     - not run
   * - All gates, SRAM branch buf_16 (run timing-try3)
     - 9.30
     - +0.643
     - +0.095
     - 0.798
     - 128.4
   * - SRAM groups sized, root buf_16 (trial 5)
     - not run
     - +0.942 (own)
     - +0.091 (own)
     - 0.872 (fails)
     - not run
   * - Root buf_8 (trial 6)
     - not run
     - +0.766 (own)
     - +0.088 (own)
     - 0.727
     - 192.3 (fails)
   * - Spares at empty grid points, root buf_8 (trial 10)
     - not run
     - +0.581 (flow)
     - +0.075 (flow)
     - 0.568
     - 129.0
   * - Root sized in the tree stage (signed off)
     - see section 4
     - +1.029
     - +0.078
     - 0.712
     - 126.5

Power and slack in the table are the sign-off's (``--only``) where no source is named; "flow" is the routed repair's
own reading and "own" is ``make worst-paths``.

2 SRAM clock branch
===================

With the bank gates, the register tree is deeper and its depth moves from one placement to the next by up to
0.12 ns at the slow corner (registers at 1.757 to 1.883 ns in the tree stage). The branch of 1.2, a buf_16 root and
buf_16 group buffers, then fed the macros 0.872 ns ahead of the register leaves on the mean, over the target of
0.70 +/- 0.15 ns, and its buf_16 buffers drove groups of two pins. The groups now take the weakest buffer that keeps
their macros near the lead (symbol buffers and middle groups buf_8, deinterleaver group buf_4, RS groups buf_2). A
middle group of buf_4 gave u_nm_p0 and u_nm_p2 only 0.38 ns, so it stays at buf_8. A fixed root of buf_8 gave 0.727 ns
on one placement and 0.568 ns on the next, so the tree stage now tries buf_16, buf_8 and buf_4 at the root and keeps
the one whose mean advance at the slow corner comes nearest 0.70 ns (buf_16 at 0.729 ns on the signed-off layout,
0.712 ns after routing).

3 Spare clusters
================

On trial 6 a tree buffer (clkbuf_8_1_0_clk) landed in rows at the west edge that global placement had left empty, 192 um
from the nearest spare cluster. Clusters are placed after global placement, on a 200 um grid moved onto the nearest
placed cell, and a grid point with no cell in reach got no cluster. Such a grid point now keeps its cluster where it
is unless a macro covers it: 116 clusters in place of 113, farthest cell 126.5 um from a cluster.

4 ECO
=====

The ZC_INVERT ECO failed twice on the new layout. First, the nearest clusters of phases 1 and 2 were the same one,
so one spare XOR was wired for both, and the antenna check stopped on the net that phase 1's flop no longer used.
Each phase now takes the nearest cluster whose XOR is still free. Second, the ECO's own sign-off found its flop
loading on CONTROL's hold enable: on the 1.3 netlist the data bit enters the phase-enable bits' next-state gate
inverted, so the search that paired the write enable with the data bit kept the hold enable. The script now takes
the enable that the gate pairs with the register's own output as the hold enable and uses its inverted copy. The configuration unit keeps CONTROL,
port_data and response_value on the ungated clock with their hold multiplexers, so the ECO's structure search finds
the same forms as in 1.2, and the base layers equal the frozen GDS on all 12 layers.

5 Own checks
============

The own checks ran on the final layout of commit ad668ef (``make checks``, ``make worst-paths``, ``make fourstate``,
``make bist-power``, ``make idle-power``):

.. list-table:: Own checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Reset check
     - pass, every control output known from reset through 1,000 cycles
   * - Scan shift
     - pass, 8 chains of 705 or 706 flops, every gate held open by its test enable
   * - Utilization
     - 53.06% (target 53% +/- 1)
   * - Clock report
     - pass, SRAM advance 0.712 ns on the mean (0.460 to 1.155 ns by pin), register leaves 1.941 to 2.329 ns with
       the gated leaves counted, skew 0.389 ns
   * - Spare reach
     - pass, 116 clusters, farthest cell 126.5 um from a cluster (limit 150 um)
   * - Timing models
     - pass, within 0.10% of each port budget
   * - Worst paths
     - setup +1.029 ns (Viterbi add-compare-select), hold +0.078 ns (scan input of a noise-map read register);
       clock-gate enables +1.998 ns setup at the slow corner (reset into a read gate) and +0.332 ns hold at the
       fast corner (an overrun counter's gate)
   * - Four-state runs
     - pass, every bench run on the RTL and on the final netlist from X
   * - BIST-mode power (run bist-1.3)
     - 37.5 mW by the power engine, 0.34% drop on each rail (specification 9.7 on the macros' share)
   * - Idle power (run idle-1.3)
     - 8.52 mW, against 22.79 mW for 1.2 (run idle-1.2, runs/power_recovery.rst)

6 Sign-off
==========

The frozen design's whole sign-off ran with ``--record`` on commit ad668ef (run signoff-1.3), beside the ECO's, in
55 minutes. Every check passed but mutants:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 337 s
           note: the runs took 98 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        3 of 3 items passed, 1328 s
   PASS  gatesim      16 of 16 items passed, 2644 s
   PASS  rtl          7 of 7 items passed, 2845 s
           note: not a full proof: 112 of 20127 compare points rest on 20000 random cycles (u_demapper.u_multiplier0...
   PASS  drc          3 of 3 items passed, 3164 s
   FAIL  mutants      1 of 2 items passed, 3298 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL santee_rx (not signed off): 29 passed; failed: mutants

The rtl check proves the netlist equal to the RTL, clock gates included, except 112 of 20,127 compare points (the
demapper multipliers' partial products), as 111 of 20,124 in 1.2. The mutants check drew again, since the gated
units' lines changed (runs/mutants.rst), and the bench is locked as released in 1.2, so the miss stands in
signoff/pending with its figure. The figures below compare the run with release 1.2's release run.

.. list-table:: Sign-off figures of release 1.2 and 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-frozen-1.2
     - signoff-1.3
   * - Power at the peak workload
     - 24.11 mW
     - 9.46 mW
   * - Setup, slow corner, func and bist
     - +0.769 ns
     - +1.029 ns
   * - Hold, fast corner
     - +0.055 ns
     - +0.078 ns
   * - Port-register skew
     - 0.045 ns
     - 0.058 ns
   * - Synthesized cells, registers
     - 35,027, 5,804
     - 33,392, 5,805
   * - Placed cells, standard-cell area
     - 47,752, 759,306 um2
     - 46,325, 749,705 um2
   * - Static IR drop, VDD and VSS
     - 0.20%, 0.23%
     - 0.12%, 0.13%
   * - Coverage, lines and branches
     - 97.1%, 95.0%
     - 97.2%, 94.9%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 25 of 30, 17 of 20 (another draw)
   * - Bench time
     - 36.6 s alone
     - 98 s beside the ECO's run

The first run of the ECO's sign-off (signoff-eco-1.3) failed gatesim in the resets, mains and config runs and equiv
on the ZC_INVERT flop, and was stopped: its flop loaded on CONTROL's hold enable (section 4). After the fix (commit
ea409b7) the ECO's whole sign-off ran again with ``--record`` (run signoff-eco-1.3b, 52 minutes) and passed every
check but mutants, which drew the same 30 and 20 mutants as signoff-1.3 with the same verdicts:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  gatesim      16 of 16 items passed, 2373 s
   PASS  drc          3 of 3 items passed, 2524 s
   FAIL  mutants      1 of 2 items passed, 3120 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL santee_rx-eco (not signed off): 30 passed; failed: mutants

Its setup slack is +1.030 ns and its hold slack +0.078 ns. The pending rows for both levels were written while this
run was under way, so it printed FAIL; ``make ci`` on a fresh clone with them in place reports mutants as open
(run ci-1.3).

7 Equivalence against release 1.2
=================================

The sign-off's rtl and equiv checks and ``make equivalence`` prove the 1.3 netlists equal to the 1.3 RTL, clock gates
included (eqcheck: EQUIVALENT on the placed netlist). The same eqcheck job with the RTL of v1.2 as the reference
reports 1,200 differing points, led by the macros' write and read enables, which release 1.3 changes on purpose, and
pairs none of the 64 new gates with a register of 1.2. That comparison was not pursued, so the claim that 1.3 keeps
1.2's function rests on ``make side-by-side`` (every register and output of all eight bench runs on every cycle) and
on the enables as reviewed, not on a proof.
