.. ------------------------------------------------------------------
.. eco_zc_invert.rst
.. ZC_INVERT metal-only ECO from spare cells
.. ------------------------------------------------------------------

=====================================
ZC_INVERT metal-only ECO
=====================================

1 Change
========

Bit 3 of CONTROL (address 0x01), reserved in the frozen design, becomes ZC_INVERT, a read/write bit that resets
to 0. When it is set, ``afe0_zc``, ``afe1_zc`` and ``afe2_zc`` are inverted ahead of the front ends, so the AFE's
zero-crossing pulses are active low. The RTL, the bench and ``doc/interface.rst`` change only through
``eco/zc_invert.patch``, which ``make eco`` applies to a copy in ``build/eco/src``. The bench test writes and reads
the bit in the config run (the writable mask of CONTROL is now 0x000F) and receives case mains60 with
active-low pulses and ZC_INVERT set in the mains run.

``eco/eco.tcl`` takes a copy of the frozen routed and filled database (``build/flow/final/santee_rx.odb``),
checks the role of each frozen net that it uses, rewires spare cells, removes the metal fill of Metal1 to
Metal5, routes the touched nets again (incremental global route and detailed route) and redraws that fill with the
frozen rules. No cell is added, moved or resized. The GDS is merged by the frozen flow's script.

2 Spare cells
=============

The change needs one flop, one MUX2, two NAND2 and one inverter beside the configuration registers, and one XOR2
beside each AFE zero-crossing flop. The script takes the register's cluster nearest the CONTROL write enable and
the read decode, and for each phase the cluster nearest its zero-crossing flop. The table below lists the spares
used on the frozen layout at 53% utilization. Cluster 36 keeps one flop, two NOR2, one inverter and its XOR2.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 30 12 58

   * - Spare
     - Cluster
     - Function
   * - sg13g2_sdfrbpq_1_0
     - 36
     - ZC_INVERT, reset by a core reset branch of the configuration registers, clock unchanged
   * - sg13g2_mux2_1_0
     - 36
     - next value, data bit 3 of the stream when the CONTROL write enable is high
   * - sg13g2_nand2_1_0
     - 36
     - read decode of address 0x01 with ZC_INVERT
   * - sg13g2_nand2_1_1, sg13g2_inv_1_0
     - 36
     - bit 3 of the read value, into the response register's gate
   * - sg13g2_xor2_1_0
     - 17, 15, 7
     - ``afe0_zc``, ``afe1_zc`` and ``afe2_zc`` with ZC_INVERT, into each front end's input flop

Cluster 36 lies 52 um from the driver of the CONTROL write enable, 43 um from the read decode and 108 to 147 um
from the CONTROL register bits. Clusters 17, 15 and 7 lie 22, 85 and 88 um from the zero-crossing flops of
phases 0, 1 and 2. Two routed nets are long: ZC_INVERT runs 1,424 um west to the three XOR2 cells, and the new
read value of bit 3 runs 1,019 um east to the response register, as the frozen read value did.

3 Figures
=========

The table gives the router's own timing on extracted wires. The frozen figures were taken before fill, the
ECO's after the fill was drawn again. The worst setup end of the ECO is the noise-map read register
``u_nm_p1.rdata[51]``, which no rerouted net reaches.

.. list-table:: Frozen layout and ECO
   :header-rows: 1

   * - Figure
     - Frozen (5_3_eco)
     - ECO
   * - Setup WNS, slow corner
     - +0.877 ns
     - +0.801 ns
   * - Hold WNS, fast corner
     - +0.085 ns
     - +0.103 ns
   * - Router violations
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Nets rerouted
     - n/a
     - 23
   * - Metal fill shapes, Metal1 to Metal5
     - 484,107
     - 483,825
   * - Metal fill shapes, TopMetal1
     - 14,632
     - 14,632

The new paths meet timing with room at both corners. The table below lists their worst slacks.

.. list-table:: New paths, extracted
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, fast
   * - ``afe{p}_zc`` through the XOR2 into the front end
     - +3.16 ns
     - +0.22 ns
   * - ZC_INVERT to the front ends and the response register
     - +5.17 ns
     - +0.56 ns
   * - Stream byte to the response register through the read decode
     - +2.28 ns
     - +0.73 ns

4 Base layers
=============

``eco/compare_base.py`` XORs every layer outside the metal and via stack of the ECO's GDS against the frozen
GDS in tiles of 500 um. All 12 layers found (Activ and its fill, GatPoly, Cont, pSD, NWell, DigiBnd, SRAM, Recog,
the boundary and layer 235/4) are equal. ``make eco-compare-bad`` moves the first NAND2 of a copy of the ECO's DEF
by one site and merges it, and the comparison then fails. That run was made on the ECO of the earlier layout:

.. code-block:: text

   Activ          1/0          4 polygons        1.760 um2  DIFFERENT
   GatPoly        5/0          4 polygons        1.298 um2  DIFFERENT
   Cont           6/0         30 polygons        0.518 um2  DIFFERENT
   pSD           14/0          1 polygons        0.626 um2  DIFFERENT
   base layers: FAIL, 4 of 12 base layers differ

5 Sign-off
==========

The first ``signoff run signoff/santee_rx_eco.toml`` was made on the ECO of the earlier frozen layout (51.6%
utilization). 30 checks passed and record failed, because ``runs/signoff.csv`` had no row for santee_rx-eco.
The frozen check found no cell added, removed, resized or moved, and 27 nets rerouted. Setup slack was +0.406 ns
and hold slack +0.092 ns, the frozen run's figures.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          14 of 14 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for santee_rx-eco: run once with --record, and commit it
   SIGNOFF FAIL santee_rx-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen layout was then rebuilt at 53% utilization. The script stopped on its role check, because the
inverted read value of bit 3 came from a repair buffer of another name, so the response gate, its read value, the
reset branch and the spare clusters are now found by query. The ECO was made again on the new frozen database and
signed off with ``--record``, so that the run also writes the ECO's row of ``runs/signoff.csv``.

The second run gave SIGNOFF PASS with every check (rebuilt, levels and faults have nothing to judge, and record
wrote the row). The frozen check again found no cell added, removed, resized or moved, and 24 nets rerouted.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        60 of 60 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          14 of 14 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS santee_rx-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The table below sets the ECO's sign-off figures against the frozen layout's run at 53% utilization.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Setup slack, slow corner
     - +0.774 ns
     - +0.773 ns
   * - Hold slack, fast corner
     - +0.064 ns
     - +0.064 ns
   * - Cell area
     - 799,074 um2
     - 799,074 um2
   * - Power, workload at the typical corner
     - 24.13 mW
     - 24.13 mW
   * - DRC violations
     - 0
     - 0

6 Final layout
==============

The frozen layout was rebuilt after the RTL changes of findings R24 to R26 and the larger spare margin
(runs/rebuild.rst), and ``make eco`` was run again on it (commit 14fc665). The script first stopped, because the
CONTROL write enable and read select had new synthesis names and the nearest reset branch with room also fed a
deinterleaver register. Both nets are now found by query from the CONTROL registers (the shared input of the
next-state gates of the three phase-enable bits, and the AND partner of each bit in the first gate towards the
response register), and the reset branch must feed configuration registers alone. ``eco/zc_invert.patch`` was
regenerated at the bench's new line numbers, with the same hunks.

.. code-block:: text

   eco: CONTROL write enable _02602_, read select _02100_
   eco: register bit in cluster 36, 35 um from the CONTROL logic
   eco: phase 0 XOR in cluster 105, 91 um from its flop
   eco: phase 1 XOR in cluster 15, 59 um from its flop
   eco: phase 2 XOR in cluster 115, 75 um from its flop
   eco: 23 nets rerouted
   zc_invert: slow setup WNS 0.900 TNS 0.00, hold WNS 0.077 TNS 0.00
   base layers: PASS, 12 layers equal
   abstract: build/eco/final/santee_rx.lef equals build/flow/final/santee_rx.lef

The spares used are those of section 2 in clusters 36 (register, MUX2, both NAND2 and the inverter), 105, 15 and
115 (the XOR2 of phases 0, 1 and 2). The whole sign-off ran with ``--record`` (run signoff-eco-final, beside the
frozen design's run) and wrote the ECO's row of runs/signoff.csv:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 318 s
   PASS  frozen       9 of 9 items passed, 346 s
   PASS  lvs          14 of 14 items passed, 1110 s
   PASS  equiv        6 of 6 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 4451 s
   FAIL  mutants      1 of 2 items passed, 4538 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL santee_rx-eco (not signed off): 30 passed; failed: mutants; not applicable: levels, faults, record

Every check but mutants passed, with setup slack +0.782 ns, hold slack +0.060 ns and the frozen design's cell area
of 812,176 um2. The mutants check has the frozen design's draw and survivors. Its miss failed the run rather than
leaving it open, because the row of signoff/pending named only ``santee_rx``, which covers the variants of
``signoff/santee_rx.toml`` and not the ECO's configuration; the row ``santee_rx-eco:mutants:all`` was added after
this run.

7 Not run or not checked
========================

The rtl check rests 120 of 22,028 compare points on 20,000 random cycles (the demapper's multiplier), as it does
for the frozen design. ``make eco-compare-bad`` was run on the ECO of the earlier layout only. The bench's runs
took 46 s under the load of a second sign-off run, over the 40 s budget, which the check reports as a note. On the
final layout the mutants check shares the frozen design's miss, which the row ``santee_rx:mutants:all`` of
``signoff/pending`` covers for the ECO as well.

The ECO was made again on the layout of release 1.1, with the script changes that its netlist needed
(runs/rebuild_1_1.rst, section 3).
