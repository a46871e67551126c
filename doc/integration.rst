.. ------------------------------------------------------------------
.. integration.rst
.. Notes for integrating santee_rx into the chip
.. ------------------------------------------------------------------

===========================
santee-rx integration notes
===========================

1 Design
========

santee_rx is delivered as one hard block in IHP SG13G2, with its signals on Metal1 to Metal5 and its supply grid on
Metal5 and TopMetal1. TopMetal2 belongs to the chip. The block holds fifteen SRAM macros, its own power grid, decap,
spare-cell clusters and metal fill on every layer. Its ports, registers and protocols are given in
doc/interface.rst, its function and budgets in doc/specification.rst.

2 Views
=======

``make views`` builds the views below from a clean checkout into ``build/flow/final/``. Each timing model comes from
a session with only its own corner loaded.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``santee_rx.gds``
     - filled layout, TopMetal2 fill included
   * - ``santee_rx.lef``
     - abstract with pins, obstructions and supply pins, without the TopMetal2 fill
   * - ``santee_rx_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - ``santee_rx.v``
     - final netlist with the scan chains and spare cells
   * - ``santee_rx.spef``
     - extracted parasitics
   * - ``santee_rx_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - constraints by mode, as timed at sign-off

The metal-only ECO that adds the zero-crossing polarity bit is built by ``make eco`` into ``build/eco/`` with the
same set of files (section 7).

3 Floorplan and pins
====================

The outline is a rectangle twice as wide as tall. Its size is given in the README and in the specification,
section 9. The ports are placed by interface as listed below, on Metal2 along the north and south edges and on
Metal3 along the east and west edges.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Edge
     - Note
   * - ``afe0_*``, ``afe1_*``, ``afe2_*``
     - west
     - phase 0 northmost, so the AFE abuts the block
   * - ``s_axis_*``, ``m_axis_*``
     - east
     - the MAC sits across the die
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``, ``scan_*``, ``test_mode``
     - south
     - test access
   * - ``clk``, ``rst_n``
     - south
     - near the middle of the edge

4 Supply
========

Each rail (VDD and VSS) must be joined to the chip grid at six TopMetal1 taps, three on the north edge and three on
the south edge, 10 um wide, at one sixth, one half and five sixths of the core width. The block's grid runs from
these taps over Metal5 buses along both edges, TopMetal1 straps of 2.2 um at a 75.6 um pitch, Metal5 straps of
1 um between the rows and of 2 um across the macros' Metal4 supply pins, and Metal1 rails. The static drop limit of
2% at 1.25 times the peak workload's power is met within the block at 1.6% of the supply at the workload's own power
(specification, section 9). The chip grid's own drop adds to the block's, so the chip must keep its share of the 2%
below 2% less the block's measured drop.

BIST mode draws more macro power than the reception workload, because one macro of each of the five shapes can run
March C- at 120 MHz at once. The specification states both figures. The block's static drop was signed off at the
workload only.

5 TopMetal2 fill
================

The kit's density rules include TopMetal2, so the block's GDS carries floating TopMetal2 fill to pass DRC alone. The
LEF abstract leaves this fill out. The chip must remove the block's TopMetal2 fill and fill TopMetal2 over the block
with its own, so that its grid and wires can use the layer.

6 Clocks, resets and test
=========================

``clk`` must run at 120 MHz (8.333 ns) in reception and memory BIST and at up to 20 MHz during scan shift. ``tck``
runs at up to 20 MHz, asynchronous to ``clk``. The macro clock pins are fed about 0.7 ns ahead of the register
leaves inside the block. The port budgets are counted from the mean clock arrival at the port registers, so the chip
must time the block's ports with the delivered timing models, not with ideal clocks.

``rst_n`` and the MAC must share one reset, as AXI4-Stream requires of ARESETn. ``trst_n`` must rise while TMS is
held at 1. Scan uses eight chains from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` and ``test_mode`` at 1;
``scan_out`` is 0 whenever ``scan_en`` is 0. The tck domain is not scanned.

7 Spare cells and the ECO
=========================

Spare clusters of two NAND2, two NOR2, two inverters, one XOR2, one MUX2 and two scan flops, inputs tied, lie within
150 um of every standard cell. The ZC_INVERT change (CONTROL bit 3) is delivered as a metal-only ECO built from these
spares. Its GDS keeps every base layer of the frozen GDS, so masks below Metal1 need not be remade.
