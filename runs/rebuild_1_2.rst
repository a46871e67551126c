.. ------------------------------------------------------------------
.. rebuild_1_2.rst
.. Layout of release 1.2 on the outline of 1.1
.. ------------------------------------------------------------------

=====================================
Layout of release 1.2 and its sign-off
=====================================

1 Build
=======

The RTL of release 1.2 changes rx_demapper alone (runs/w11_levels.rst) and synthesizes to 35,027 standard cells
(34,901 in 1.1). The layout was rebuilt from synthesis on 1.1's outline: die 2,766.96 x 1,383.48 um, which the
locked ceiling on die area now holds at 3,829,000 um2, with the macro rows, pin sides and taps of 1.1. Synthesis to
the routed database takes about two minutes at eight threads, so each change below was judged on a whole routed
layout, read by ``make worst-paths`` (the sign-off's corner files, the extracted parasitics scaled by 1.12 at the
slow corner) and the own checks.

2 Setup on the first layout
===========================

The first routed layout met every own check but timing: its worst setup path had +0.093 ns at the slow corner,
against the floor of +0.40 ns, while the flow's routed repair read +0.497 ns and repaired nothing. The path runs
from the deinterleaver's read register of phase 0 through the read multiplexer to the Viterbi decoder's erased
flags. Two of its nets carried most of the delay:

.. code-block:: text

   0.224  1.158  1.148  2.757 v u_di_p0.rdata[2]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.195  1.233  1.348  5.232 ^ _38550_/X (sg13g2_and4_1)
   ...
                    0.093   slack (MET)

The and4 stands north of the middle macro rows (x 2,212, y 903) and its load south of them (x 2,217, y 484), 424 um
apart, but the net was routed 1,333 um, east along Metal5 to the channel beyond the deinterleaver macros at x 2,612
and back. Global routing had put it through the channel between u_di_p0 and u_di_p1, where it reported vertical
overflow (capacity 7 to 8 tracks, usage 9), so the detailed router went round the macros. The routed repair did not
see this, because it read the router's nominal extraction, on which the path had +0.497 ns.

Each row below is one routed layout on the RTL of commit 42b9aa0, which also held the clock-gate change later
withdrawn (weakness W13, runs/w11_levels.rst).

.. list-table:: Setup of the routed layout against the flow
   :header-rows: 1
   :widths: 50 16 16 18

   * - Flow
     - Routed repair reads (ns)
     - Worst setup (ns)
     - Utilization
   * - Release 1.1's flow
     - +0.497 (nominal)
     - +0.093
     -
   * - Routed repair on parasitics scaled per corner, every end under 0.45 ns
     - +0.260
     - +0.209
     -
   * - The same, with global-route repair aimed at 0.6 ns
     - +0.157
     - +0.139
     -
   * - The same, with a second round of routed repair
     - +0.157
     - +0.139
     -
   * - Channels between the macros of a row give Metal2 the adjustment of Metal4, repair aimed at 0.05 ns
     - +0.442
     - +0.529
     - 52.96%
   * - The same, repair aimed at 0.6 ns (taken)
     - +0.627
     - +0.685
     - 53.07%

On the second row the routed repair met its ends, but the worst path moved to a BIST data net whose hold buffers
(buf_1 with 0.19 pF each) it had left on long wires. The second round of repair changed nothing, because the
repair times the nets it changes on global-route estimates, on which the path had met its target, and it was
dropped. The channel adjustment removed the cause: in the channels between macros no cell stands, so Metal2 needs no
room for pin access there, and the nets from north of the middle rows found their channel. The overflow moved to
the channel's mouth and the east end (375 tracks on 206 gcell edges against 121 on 96), the detailed router ended
with no marker, and the path above had +0.63 ns. Global-route repair aimed at 0.6 ns kept 0.16 ns more slack for
0.11 points of utilization.

3 SRAM clock branch
===================

With the clock-gate change withdrawn (commit 2069d3e), the layout had +0.627 ns of setup and +0.098 ns of hold, but
failed the own clock report: the SRAM clock pins led the register leaves by 0.408 ns on the mean against the target
of 0.70 +/- 0.15 ns. The register tree now reached its leaves at 1.855 ns on the mean, 0.3 ns sooner than in 1.1,
while the SRAM branch kept its delay. The west group's buffer also drove leaf buffers in both the north and the south
row, 1,200 um apart. Each row below is one routed layout from the clock tree on.

.. list-table:: SRAM clock branch against the advance
   :header-rows: 1
   :widths: 46 18 18 18

   * - Branch
     - Mean advance (ns)
     - Pins (ns)
     - Timing models
   * - 1.1's: behind the root buffer, 3 groups, buf_8, buf_8, buf_4 leaves
     - 0.408 (fails)
     - 0.200 to 0.706
     - pass
   * - 4 groups (symbol buffers by row), buf_8, buf_8, buf_4
     - 0.364 (fails)
     - 0.206 to 0.530
     -
   * - 4 groups, buf_16, buf_16, buf_4
     - 0.535 (fails)
     - 0.370 to 0.728
     -
   * - The same, fed from the clock port
     - 0.637
     - 0.474 to 0.832
     - fail, 16 ps optimistic
   * - The same, first buffer at the clock port
     - 0.431 (fails)
     - 0.232 to 0.605
     - pass
   * - Behind the root buffer, 6 groups of at most 8 pins, buf_16 groups driving the pins (taken)
     - 0.610
     - 0.325 to 1.108
     - pass

Fed from the port, the branch put a long wire on the port net. The timing models are written without the port's
driving cell, so they left that load out and promised up to 16 ps more slack than the layout at the slow corner,
against the model check's 10 ps. The taken branch drops the leaf buffers: each group buffer drives its macros' clock
pins, at most 8 as the kit's fanout limit allows. The middle group (noise maps and survivor RAM) leads by 1.02 to
1.11 ns and the symbol buffers by 0.33 to 0.40 ns.

4 ECO
=====

The ZC_INVERT ECO was made again on the new frozen layout. Its script failed at first: on this netlist timing repair
had put a buffer on the hold enable of CONTROL bit 3's read-back gate, so the script's check that the load enable is
the inverse of the hold enable failed. The script now compares both enables at their sources, behind buffers
(commit d5c4fd2), and the base layers equal the frozen GDS on all 12 layers.

5 Own checks
============

The own checks ran on the final layout of commit 96851ea (``make checks``, ``make worst-paths``):

.. list-table:: Own checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Reset check
     - pass, every control output known from reset through 1,000 cycles
   * - Scan shift
     - pass, 8 chains of 705 or 706 flops
   * - Utilization
     - 53.34% (target 53% +/- 1)
   * - Clock report
     - pass, SRAM advance 0.610 ns on the mean
   * - Spare reach
     - pass, 113 clusters, farthest cell 123.1 um from a cluster (limit 150 um)
   * - Timing models
     - pass
   * - Worst paths
     - setup +0.769 ns (RS solver's syndrome ring), hold +0.055 ns (survivor RAM data input)

6 Sign-off
==========

Both whole sign-offs ran with ``--record``, side by side at eight and six jobs on commit 96851ea: run signoff-1.2 on
``signoff/santee_rx.toml`` and run signoff-eco-1.2 on ``signoff/santee_rx_eco.toml``, both started at 17:56 UTC.
Both ended in SIGNOFF PASS, signoff-1.2 after 75 minutes and signoff-eco-1.2 after 79:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 205 s
           note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        60 of 60 items passed, 281 s
   PASS  coverage     3 of 3 items passed, 412 s
   PASS  rtl          7 of 7 items passed, 2778 s
           note: not a full proof: 111 of 20124 compare points rest on 20000 random cycles (u_demapper.u_multiplier0...
   PASS  gatesim      16 of 16 items passed, 2940 s
   PASS  mutants      2 of 2 items passed, 3770 s
   PASS  drc          3 of 3 items passed, 3804 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS santee_rx: 30 passed; not applicable: frozen, levels, faults, record

   PASS  frozen       9 of 9 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 2443 s
   PASS  mutants      2 of 2 items passed, 4728 s
   SIGNOFF PASS santee_rx-eco: 31 passed; not applicable: levels, faults, record

The mutants check drew the same 30 and 20 mutants as in 1.1 and caught 26 of 30 and 18 of 20, with the same
survivors 20, 21, 22 and 27 and 93 and 110 (runs/mutants.rst). The rtl check proves the netlist equal to the RTL
except 111 of 20,124 compare points (the demapper multipliers' partial products), which rest on random cycles, as 114
of 20,082 did in 1.1. The bench runs took 65 s in all beside the other sign-off run. The ECO's worst setup path has
+0.769 ns, the frozen design's, where 1.1's ECO had +0.504 ns on the read-back of CONTROL bit 3.

The four-state runs (``make fourstate``, on the RTL and on the final netlist from X) passed every bench run.

7 Figures
=========

The table compares the sign-off figures of release 1.2 with those of release 1.1 (run signoff-1.1). Setup is at the
slow corner in func and bist mode, hold at the fast corner.

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-1.1
     - signoff-1.2
   * - Synthesized cells (logic cells)
     - 34,901 (33,438)
     - 35,027 (33,614)
   * - Registers
     - 5,790
     - 5,804
   * - Placed cells
     - 46,937
     - 47,752
   * - Standard-cell area
     - 746,363 um2
     - 759,306 um2
   * - Utilization, cells and macros over the core
     - 53.20%
     - 53.58%
   * - Setup WNS, func and bist
     - +0.773 ns
     - +0.769 ns
   * - Setup WNS, shift
     - +4.326 ns
     - +4.320 ns
   * - Hold WNS
     - +0.060 ns
     - +0.055 ns
   * - Clock latency and skew at the slow corner
     - 1.777 ns, 0.207 ns
     - 1.566 ns, 0.174 ns
   * - Port-register skew
     - 0.116 ns
     - 0.045 ns
   * - Power at the peak workload (sequential, clock)
     - 23.2 mW (12.3, 6.8)
     - 24.1 mW (12.4, 7.6)
   * - Static IR drop
     - 0.21%
     - 0.23%
   * - Wire length and vias
     - 3,081,819 um, 358,357
     - 3,080,966 um, 351,925
   * - Latency run
     - 19,340 cycles
     - 19,340 cycles
   * - Coverage, lines and branches
     - 97.1%, 94.9%
     - 97.1%, 95.0%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Clock power rose by 0.8 mW. The SRAM branch's buf_16 group buffers now drive the macros' clock pins over longer
wires, and the register tree has another shape on the new placement. Standard-cell area rose by 1.7%, of which
global-route repair aimed at 0.6 ns takes about 0.1 points of utilization (section 2).
