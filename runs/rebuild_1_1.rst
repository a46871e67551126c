.. ------------------------------------------------------------------
.. rebuild_1_1.rst
.. Layout of release 1.1 on the smaller outline
.. ------------------------------------------------------------------

=========================================
Layout of release 1.1 on the 53% outline
=========================================

1 Build
=======

The RTL of release 1.1 (commit 692ac97, runs/area_recovery.rst) synthesizes to 34,901 standard cells. The floorplan
stage predicted 742,111 um2 of standard cells after the tree, repair and spares for it, and scripts/outline.py turned
that into a die of 2,766.96 x 1,383.48 um (366 rows) and a core of 2,706.24 x 1,277.64 um at 53.1% (commit 2b78ce1).
The macro rows, pin sides and taps are those of 1.0, with the macro positions scaled to the narrower core. The
placed design held 53.2% by ``make check-floorplan``, and the router ended detailed routing with no marker.

Synthesis to the routed database took about a minute and a half. At placement, before the clock tree, the worst
setup path ran -1.51 ns from the demapper's stage-4 carrier register through the noise-word select and update to
the weight shift. It is the demapper path that the area change lengthened (runs/area_recovery.rst, section 2.1),
and repair after the tree met it: the routed layout's worst setup path is elsewhere.

2 SRAM clock branch
===================

The first routed layout failed the own clock report. The SRAM clock pins led the register leaves by 0.924 ns on the
mean, against the target of 0.70 +/- 0.15 ns of specification 9.3: on the smaller die the register tree kept its
insertion delay (2.17 ns) while the SRAM branch, with shorter wires, arrived earlier. The branch buffers were changed
and the layout rebuilt from the clock tree each time. Each row below is one routed layout, read by ``make
clock-report`` on the filled DEF.

.. list-table:: SRAM clock branch against the advance
   :header-rows: 1
   :widths: 22 22 22 34

   * - Root buffer
     - Group buffers
     - Leaf buffers
     - Mean advance (ns)
   * - buf_16
     - buf_16
     - buf_4
     - 0.924 (fails)
   * - buf_4
     - buf_16
     - buf_4
     - 0.560
   * - buf_8
     - buf_16
     - buf_4
     - 0.824
   * - buf_8
     - buf_16
     - buf_2
     - 0.857 (fails)
   * - buf_8
     - buf_8
     - buf_4
     - 0.742 (taken, commit 3dd20f9)

The taken branch gives 0.742 ns, against 0.741 ns in release 1.0, with the pins between 0.534 and 1.046 ns.

3 ECO
=====

The ZC_INVERT ECO was made again on the new frozen layout. Its script found the gates by query as before, but
synthesis had built two of them in other forms. The response register of CONTROL bit 3 now loads through an
inverter behind an a22oi with the true read value, where 1.0 had an o21ai with the inverted read value, and the
three phase-enable bits share both the write enable and its inverted copy, of which the script first took the
active-low one. The sign-off's equivalence check failed on that layout (no partner for ``cfg_zc_invert``, and the
four registers behind it unproved). The script now takes either load-gate form and the enable that the next-state
gate pairs with the data bit (commits 99efe31 and 49e7764), the equivalence check passes, and the base layers equal
the frozen GDS on all 12 layers.

4 Sign-off
==========

Both whole sign-offs ran with ``--record``, side by side at eight and six jobs: run signoff-1.1 on
``signoff/santee_rx.toml`` (commit 0c03f59, started 10:22 UTC) and run signoff-eco-1.1 on
``signoff/santee_rx_eco.toml`` (commit 49e7764, started 11:24 UTC).

Run signoff-1.1 took 81 minutes beside the ECO's run. Every check passed but mutants, and mutants failed on one
item alone: the draw over all modules of the new RTL catches 26 of 30 and meets its bar, so the pending row that
release 1.0 needed for its miss had nothing left to excuse (runs/mutants.rst):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  bench        12 of 12 items passed, 220 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        60 of 60 items passed, 670 s
   PASS  rtl          7 of 7 items passed, 890 s
   PASS  lvs          14 of 14 items passed, 1903 s
   PASS  power        3 of 3 items passed, 2961 s
   PASS  gatesim      16 of 16 items passed, 3322 s
   PASS  ir           2 of 2 items passed, 3391 s
   PASS  drc          3 of 3 items passed, 4393 s
   FAIL  mutants      2 of 3 items passed, 4490 s
           fail pending/all: nothing fails under the pending row santee_rx:mutants:all: remove the row
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL santee_rx (not signed off): 29 passed; failed: mutants; not applicable: frozen, levels, faults, record

The row was removed from signoff/pending, which is now empty, and the mutants check ran alone on the same RTL (run
mutants-1.1, ``signoff run signoff/santee_rx.toml --only mutants``, 15 minutes at eight jobs):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 926 s

The whole sign-off of the frozen design has thus passed every check in one of these two runs, but no single whole
run has yet ended in SIGNOFF PASS. The release runs will be that run.

The rtl check proves the netlist equal to the RTL except 114 of 20,082 compare points (the demapper multipliers'
partial products), which rest on 64 random runs of 20,000 cycles, as 120 of 22,145 did in 1.0.

Run signoff-eco-1.1 took 81 minutes. Its [frozen] check found no change to the ports, clock tree, placement, base
layers, pins, pin order or outline of the frozen layout, and every other check passed but mutants, which drew the
same 30 and 20 mutants with the same survivors and failed on its own stale pending row in the same way:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed, 250 s
   PASS  slack        60 of 60 items passed, 706 s
   FAIL  mutants      2 of 3 items passed, 4841 s
           fail pending/all: nothing fails under the pending row santee_rx-eco:mutants:all: remove the row
   SIGNOFF FAIL santee_rx-eco (not signed off): 30 passed; failed: mutants; not applicable: levels, faults, record

Its mutants check then ran alone with the row removed (run eco-mutants-1.1): PASS, 2 of 2 items, 619 s. The worst setup path of
the ECO is the new read-back of CONTROL bit 3, from the stream byte register through the read decode and the spare
NAND gates to the response register, at +0.504 ns (+0.773 ns in the frozen design). Hold is +0.060 ns, and the
power and IR drop equal the frozen design's.

5 Figures
=========

The table compares the sign-off figures of release 1.1 with those of release 1.0 (run release-signoff). Setup is at
the slow corner in func and bist mode, hold at the fast corner.

.. list-table:: Release 1.0 and release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-signoff (1.0)
     - signoff-1.1
   * - Synthesized cells (logic cells)
     - 38,554 (36,773)
     - 34,901 (33,438)
   * - Registers
     - 6,480
     - 5,790
   * - Placed cells
     - 49,450
     - 46,937
   * - Standard-cell area
     - 812,176 um2
     - 746,363 um2
   * - Die
     - 2,819.88 x 1,409.94 um
     - 2,766.96 x 1,383.48 um
   * - Utilization, cells and macros over the core
     - 52.95%
     - 53.20%
   * - Setup WNS, func and bist
     - +0.782 ns
     - +0.773 ns
   * - Setup WNS, shift
     - +4.323 ns
     - +4.326 ns
   * - Hold WNS
     - +0.060 ns
     - +0.060 ns
   * - Clock latency and skew at the slow corner
     - 1.677 ns, 0.202 ns
     - 1.777 ns, 0.207 ns
   * - Port-register skew
     - 0.078 ns
     - 0.116 ns
   * - Power at the peak workload (sequential, clock)
     - 25.6 mW (13.5, 7.9)
     - 23.2 mW (12.3, 6.8)
   * - Static IR drop, VDD and VSS
     - 0.27%, 0.25%
     - 0.21%, 0.18%
   * - Wire length and vias
     - 3,332,817 um, 386,169
     - 3,081,819 um, 358,357
   * - Latency run
     - 19,340 cycles
     - 19,340 cycles
   * - Coverage, lines and branches
     - 97.1%, 94.7%
     - 97.1%, 94.9%
   * - Mutants, all and control
     - 25 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - Bench runs
     - 64 s
     - 47 s

Power fell by 2.4 mW, 1.2 mW of it sequential and 1.1 mW clock, in line with the 690 registers removed (about
3.3 uW each in 1.0's split). The standard-cell area fell by 8.1%, less than the 9.7% of the synthesis, because
the tree, repair and the spare clusters did not shrink in proportion.

6 Own checks
============

``make checks`` and ``make worst-paths`` ran on the layout of commit 3dd20f9, which signoff-1.1 signs off:

.. code-block:: text

   reset check: pass
   scan shift: pass (8 chains of 703 or 704 flops)
   utilization: 52.97% (target 53.0% +/- 1.0), 738,236 um2 of cells without tap and antenna cells
   clock report: SRAM advance 0.742 ns on the mean, 0.534 to 1.046 ns by pin
   spare_reach: pass, 111 clusters, 43890 cells, farthest 146.9 um (clkbuf_leaf_150_clk), limit 150.0 um
   check_models: pass

The spare clusters are spaced by the core, so the smaller core has 111 in place of 123, and the farthest cell lies
146.9 um from one, 3.1 um inside the limit (125.7 um in 1.0).

``make bist-power`` ran on the same layout (``signoff run signoff/santee_rx_bist.toml --only power,ir``, 9 minutes):

.. code-block:: text

   PASS  power        4 of 4 items passed, 184 s
           total pass 66.84 mW on the run +test=bistpower, mode bist, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 516 s
           drop/VDD pass 0.50883 % (at most 1.6), 6.11 mV at sram_clock_root (1559, 609.032)
           drop/VSS pass 0.4755 % (at most 1.6), 5.71 mV at u_sv.u_macro (1713.2, 657.56)

Release 1.0 drew 68.7 mW there and dropped 0.56% and 0.49%. The macro power stays at 46.9 mW.

7 Not checked
=============

The release runs of 1.1 (``make signoff`` from a fresh clone and ``signoff run --release``) are not part of this
record. They are recorded in runs/release_1_1.rst, where both configurations ended in SIGNOFF PASS on the same final
and ECO DEFs.
