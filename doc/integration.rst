.. ------------------------------------------------------------------
.. integration.rst
.. Notes for integrating santee_rx into the chip
.. ------------------------------------------------------------------

===========================
santee-rx integration notes
===========================

1 Design
========

santee_rx is delivered as one flat hard block in IHP SG13G2. It holds fifteen SRAM macros, its own power grid,
decap, spare-cell clusters and metal fill on every layer. Signals use Metal1 to Metal5 and the grid Metal5 and
TopMetal1. TopMetal2 belongs to the chip. The ports, registers and protocols are specified in doc/interface.rst and
the function and budgets in doc/specification.rst.

The measured figures in this document come from the whole sign-off run signoff-1.3 (runs/rebuild_1_3.rst) of the
release 1.3 layout that commit ad668ef builds, and from the ECO's run signoff-eco-1.3b on the same layout (commit
ea409b7).
The tables of outline, pins, supply taps and scan
chains are generated from the final DEF into doc/integration_tables.rst by ``make integration-tables`` and are made
again whenever the layout is rebuilt.

2 Views
=======

``make views`` builds the hand-off views of the frozen design into ``build/flow/final/``. The files are listed
below. Each timing model is written in a session with only its own corner's libraries loaded.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``santee_rx.gds``
     - filled layout with the TopMetal2 fill (section 5)
   * - ``santee_rx.lef``
     - abstract with pins, supply taps and obstructions on Metal1 to TopMetal1, without TopMetal2
   * - ``santee_rx.v``
     - final netlist with scan chains and spare cells, without supply connections
   * - ``santee_rx_pg.v``
     - the same netlist with the VDD and VSS connections of every cell and macro
   * - ``santee_rx_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, made on the max, nominal and min
       parasitics
   * - ``santee_rx_max.spef``, ``_min.spef``
     - extracted parasitics at max and min RC, the nominal extraction (``_nom.spef``) with its capacitance scaled by
       1.12 and 0.88
   * - ``santee_rx_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - constraints of each mode as timed at sign-off, with propagated clocks

``make eco-views`` builds the same set of files for the ZC_INVERT ECO into ``build/eco/final/`` and checks that its
abstract equals the frozen one (section 9).
``make update-views`` and ``make update-eco-views`` copy the abstracts and timing models into ``views/santee_rx/``
and ``views/santee_rx_eco/``, where the repository keeps them.

2.1 Timing models against the layout
------------------------------------

``make check-models`` times the port paths of each corner's model alone (input setup and hold, clock to output at
the latest and earliest, the tck ports) and the same paths in flat timing of the final netlist with its SPEF, under
the func constraints, and compares the slacks. It fails on a difference over 5% of a port budget, or on a model
more than 10 ps optimistic at the slow corner. The largest difference of each port group on the final layout is
listed below, as model slack minus flat slack; a positive figure is optimistic.

.. list-table:: Largest model-to-layout difference by port group
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Group
     - slow
     - typ
     - fast
     - Most optimistic, slow
   * - ``afe*``
     - -3.7 ps
     - -3.4 ps
     - -2.6 ps
     - +2.8 ps, 0.08% of 3.3 ns
   * - ``s_axis_*``
     - -4.4 ps
     - -4.3 ps
     - -3.0 ps
     - +3.3 ps, 0.08% of 4.2 ns
   * - ``m_axis_*``
     - -5.6 ps
     - -3.9 ps
     - -2.9 ps
     - +4.2 ps, 0.10% of 4.2 ns
   * - TAP ports
     - -12.2 ps
     - -10.1 ps
     - -9.4 ps
     - +9.6 ps, 0.05% of 20 ns
   * - ``scan_in*``
     - -4.7 ps
     - -4.0 ps
     - -2.8 ps
     - +3.8 ps, 0.09% of 4.1 ns

Every difference is under 0.2% of its budget (make check-models on the layout of commit 96851ea). The slow models
are optimistic by up to 9.6 ps on some paths (the TAP outputs), because the driving cells' slews fall between the
models' table points and the wire at each clock port is lumped into the pin. This is listed rather than mended, and
the chip should keep 10 ps of margin on the block's ports at the slow corner. The models are written from the func constraints only, so they hold no shift or bist arcs, and
``scan_out*``, gated off in func mode, has none.

3 Outline and pins
==================

.. include:: integration_tables.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

The ports are placed by interface in the regions below, which the floorplan fixes.

.. list-table:: Pin regions
   :header-rows: 1
   :widths: 34 12 54

   * - Ports
     - Edge
     - Region
   * - ``afe0_*``, ``afe1_*``, ``afe2_*``
     - west
     - between the corner macros, in three equal shares with phase 0 northmost, since the AFE abuts the block
   * - ``s_axis_*``
     - east
     - the quarter of the core height above the middle
   * - ``m_axis_*``
     - east
     - the quarter of the core height below the middle
   * - ``clk``, ``rst_n``
     - south
     - 40 um at the end of the south pin gap nearest the middle of the die
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - south
     - the rest of the south pin gap between u_sb_p2_b and u_nm_p1

The pin placer sets each pin inside its region after global placement, next to the logic it serves, so the bits of
a bus are not in index order and the places follow the netlist of each build.

.. include:: integration_tables.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

4 Supply
========

4.1 Taps and grid
-----------------

Each rail (VDD and VSS) must be joined to the chip grid at all six of its TopMetal1 taps, three on the north edge and
three on the south edge.

.. include:: integration_tables.rst
   :start-after: .. taps-start
   :end-before: .. taps-end

Inside the block the taps feed Metal5 buses along the north and south core edges. From these the grid runs over
TopMetal1 vertical straps (2.2 um at a 75.6 um pitch), Metal5 horizontal straps (1 um between the rows and 2 um
across the macros' Metal4 supply pins) and the Metal1 rails.

4.2 Static IR drop
------------------

The static IR drop may reach 2% of the supply on each rail at 1.25 times the power of the peak workload, which is
1.6% (19.2 mV at 1.20 V) at the workload's own power (specification, section 9.6). santee_rx is one flat level, so
this whole 1.6% is the block's share, measured with its taps at the nominal supply. The drop of the chip grid up to
the taps adds to the block's drop and must be budgeted by the chip. The figures of run signoff-1.6 are listed
below, at a workload power of 9.97 mW at the typical corner.

.. list-table:: Static IR drop of the block
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Limit at the workload's power
     - Worst drop, run signoff-1.6
   * - VDD
     - 1.6%, 19.2 mV
     - 0.11%, 1.36 mV
   * - VSS
     - 1.6%, 19.2 mV
     - 0.10%, 1.20 mV

Memory BIST draws more than the reception workload, so it has a power and IR-drop check of its own (``make
bist-power``, specification section 9.7): with all five controllers running together the block draws 37.9 mW
by the power engine and drops 0.33% on VDD and 0.32% on VSS (run bist-1.6 in runs/repair_1_6.rst). The macros make the same
accesses as in release 1.2, whose run gave 67.7 mW, and the engine counts them low in 1.3 (specification 9.7), so
the chip grid should be sized for about 58 mW in bist mode.

5 TopMetal2
===========

The kit's density rules include TopMetal2, so the block's GDS carries floating TopMetal2 fill (GDS layer 134,
datatype 22) to pass DRC alone. The fill is 8 um squares at an 11.5 um pitch, kept 5 um inside the die (47.6%
density). The LEF abstract has neither this fill nor any TopMetal2 obstruction. The chip must remove the block's
TopMetal2 fill and fill TopMetal2 over the block with its own, so that its grid and wires can use the layer.

6 Clocks and resets
===================

6.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods by mode are listed below.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 12 22 22 32

   * - Clock
     - Port
     - func and bist
     - shift
     - Domain
   * - clk
     - ``clk``
     - 8.333 ns (120 MHz)
     - 50 ns (20 MHz)
     - datapath, registers, BIST controllers
   * - tck
     - ``tck``
     - 50 ns or more (20 MHz at most)
     - 50 ns or more
     - TAP, SIBs and test data registers

The port budgets (AFE 3.3 ns, streams 4.2 ns, TAP 20 ns) are counted from the mean clock arrival at the block's port
registers, so the chip must time the ports with the delivered timing models and constraints, not with ideal
clocks. The macro clock pins are fed 0.71 ns ahead of the register leaves on the mean inside the block (make
clock-report).

Inside the block, 74 clock gates with a test enable stop registers while they hold: unit gates for each front end
and common unit, and bank gates for groups of registers that share a load condition (specification 6.1). They are
counted by unit below. The register leaves, gated ones included, see an insertion delay of 1.94 to 2.33 ns at the
slow corner.

.. list-table:: Clock gates by unit
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Unit gates
     - Bank gates
   * - Front ends (three) and their impulse profiles
     - 6
     - 12
   * - FFT
     - 1
     - 8
   * - Demapper, Viterbi decoder, RS decoder
     - 3
     - 0
   * - Frame control
     - 0
     - 6
   * - Configuration and its 13 status counters
     - 0
     - 15
   * - Deinterleaver and output stream
     - 0
     - 3
   * - SRAM wrappers (15)
     - 0
     - 15
   * - BIST controllers (5)
     - 0
     - 5
   * - Total
     - 10
     - 64

The block draws 9.97 mW at the peak workload (run signoff-1.6) and about 9.0 mW idle with every phase tracking
its crossings (run idle-1.6, runs/power_recovery.rst for the method), which the chip's power budget can use in place
of release 1.2's 24.1 mW.

6.2 Resets
----------

Each clock domain has its own reset, listed below. A reset of one domain leaves the other running, so the two may
be released in either order.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 12 36 40

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - clk
     - asynchronous, active low
     - through a two-stage synchronizer, bypassed while ``test_mode`` is 1
   * - ``trst_n``
     - tck
     - asynchronous, active low
     - direct, without a synchronizer, with ``tms`` held at 1

The MAC must take the same ``rst_n`` as its ARESETn, because a packet that ``rst_n`` cuts is lost at both ends. The
release of ``rst_n`` runs as follows while ``clk`` runs:

1. The synchronizer releases the core at the second rising edge of ``clk`` after ``rst_n`` rises.
2. ``s_axis_tready`` rises at the third edge. Until then neither stream accepts or offers a transfer.
3. Frame control writes every noise-map word with NOISE_INIT (512 cycles). Symbols completed meanwhile wait in
   their buffers.
4. Each phase ignores its samples until its first zero-crossing pulse, which starts its symbol grid.

After ``trst_n`` rises the TAP is in Test-Logic-Reset with IDCODE selected and every SIB closed, and it acts on the
first rising edge of ``tck``.

7 Modes
=======

The block has three modes. The table below gives the port settings and how a tester enters each.

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 12 10 16 52

   * - Mode
     - test_mode
     - scan_en
     - clk
     - Entry
   * - func
     - 0
     - 0
     - 120 MHz
     - release ``rst_n``. The TAP may stay in reset or select IDCODE or BYPASS.
   * - shift
     - 1
     - 1, 0 in capture
     - 20 MHz
     - set ``test_mode`` and ``scan_en`` with ``rst_n`` high (section 8.3)
   * - bist
     - 0
     - 0
     - 120 MHz
     - from func, load IJTAG_ACCESS, open a SIB and set its controller's start bit (section 8.2)

Capture cycles of scan test run with ``test_mode`` at 1 and ``scan_en`` at 0. The shift mode's constraints leave
``scan_en`` free, so they time the capture cycles too.

8 Test access
=============

8.1 TAP and IEEE 1687 network
-----------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register: IDCODE (0001, selected after reset, 0x0A5EE14B),
IJTAG_ACCESS (1000) and BYPASS (1111 and every other code). IJTAG_ACCESS places a chain of five segment-insertion
bits (SIBs) between ``tdi`` and ``tdo``, in the order sb, nm, di, rs, sv from ``tdi``. Each SIB opens the test data
register (TDR) of one memory BIST controller on its ``tdo`` side. The register layouts are given in
doc/interface.rst, section 7.

8.2 Memory BIST
---------------

There is one March C- controller per macro shape. It tests its instances one at a time at 120 MHz with a sticky
fail bit each. Every instance gets two passes of the six March C- elements, the first with solid words (all-0 and
all-1) and the second with column stripes (55...55 and AA...AA in hexadecimal). The stripes find coupling between
two bits of a word at an odd distance, neighbours included. Pairs at an even distance are not covered (W4 in section
10). The test times after the park are listed below. Controllers started together run at the same time, so all five
are done 256.350 us after the park.

.. list-table:: BIST test times at 120 MHz
   :header-rows: 1
   :widths: 16 34 25 25

   * - SIB
     - Instances
     - Cycles
     - Time
   * - sb
     - 6 of 256 x 32
     - 30,762
     - 256.350 us
   * - nm
     - 3 of 512 x 64
     - 30,741
     - 256.175 us
   * - di
     - 3 of 512 x 32
     - 30,741
     - 256.175 us
   * - rs
     - 2 of 256 x 16
     - 10,254
     - 85.450 us
   * - sv
     - 1 of 64 x 64
     - 1,287
     - 10.725 us

A test is run as follows, with ``test_mode`` and ``scan_en`` at 0:

1. Hold ``rst_n`` high and ``m_axis_tready`` high for the whole run. ``rst_n`` voids the result, and the park waits
   for the output stream to drain.
2. Load IJTAG_ACCESS and open the SIBs of the chosen controllers with one DR scan of the five SIB bits.
3. With a second DR scan, set the start bit of each open TDR and keep its SIB bit at 1. A TDR is written only when
   its SIB was already open during the scan.
4. The controller asks frame control to park every unit. Frames in progress are dropped, and STATUS[8] is set once
   the units are idle. The controller then switches its macros to BIST, with one idle cycle on each side.
5. After the test time, capture the TDR in further DR scans with start kept at 1, until done reads 1. The fail bits
   then hold the result of each instance. The controller leaves BIST at done, through the same idle cycles. Once
   every started controller is done, frame control refills the noise maps (512 cycles), clears STATUS[8] and
   resumes sync search, while start is still 1.
6. Clear the start bit, which clears done.

Two test bits check the BIST on a good part. The inject bit makes the first instance fail, and the inject_coupling
bit makes it fail in the stripes pass only, so a test program can check the comparators, the fail bits, the path
back to the TAP and the stripes pass.

8.3 Scan
--------

Every clk flop except the first stage of a synchronizer is a scan flop. The tck domain is not scanned, because it is
the test controller. The chains are stitched in placement order and listed below.

.. include:: integration_tables.rst
   :start-after: .. chains-start
   :end-before: .. chains-end

The settings for ATPG are listed below. Each pattern is shifted in with ``scan_en`` at 1, captured by one ``clk``
edge with ``scan_en`` at 0 and shifted out while the next is shifted in, all at 20 MHz, so the patterns test stuck-at
faults only.

.. list-table:: Scan test settings
   :header-rows: 1
   :widths: 16 14 14 56

   * - Port
     - Shift
     - Capture
     - Note
   * - ``test_mode``
     - 1
     - 1
     - bypasses the ``rst_n`` synchronizer; set before the first shift and held until after the last unload
   * - ``scan_en``
     - 1
     - 0
     - selects the scan inputs of every chain flop and opens every clock gate. Driven within 20 ns after the rising
       edge of ``clk`` and held 0 ns after it
   * - ``scan_in``
     - pattern
     - any
     - driven within 25 ns after the rising edge and held 0 ns after it
   * - ``scan_out``
     - response
     - 0
     - valid 25 ns after the rising edge
   * - ``rst_n``
     - 0 in the first load, then 1
     - 1
     - low while a first pattern of zeros is shifted in, then high; it acts directly on the flops while
       ``test_mode`` is 1
   * - ``trst_n``, ``tck``
     - 0
     - 0
     - hold the unscanned tck domain, so every BIST start bit stays 0
   * - ``clk``
     - up to 20 MHz
     - up to 20 MHz
     - the shift mode's period of 50 ns

Scan test follows memory BIST of all five controllers and the noise-map refill, which leave every macro word at a
known value (specification, section 8.1). The times count from the mean arrival of the ``clk`` edge at the registers, as for every port budget (section 6),
so a tester that holds ``scan_en`` 0 ns after that arrival holds it for the insertion delay after the edge at the
``clk`` port. The functional inputs are held constant and only ``scan_out`` is strobed. With chains of at most 706
flops a pattern takes 707 cycles, 35.35 us at 20 MHz. Sixteen ``clk`` flops are not scanned: the first stages of the
BIST controllers' start, inject and inject_coupling synchronizers, which hold 0 while ``trst_n`` is low, and the
first stage of the reset synchronizer, which holds 1 while ``rst_n`` is high.

Each ``scan_out[i]`` is the last flop of chain i gated by ``scan_en``, so it reads 0 during capture, and ``scan_en``
is driven 5 ns earlier than ``scan_in`` to leave time for that path. In capture every clock gate follows its enable,
so the ATPG model must include the 74 gates (specification, section 8.1): each is a latch, transparent while its
clock is low, that holds the enable or ``scan_en``, and an AND of the latch and the clock. A register behind a
closed gate keeps its shifted value. The SRAM macros are not bypassed in scan. Their read registers load the macros'
outputs only when their gates open on a pending read, so the ATPG must model the macros or mask those flops when it
cannot predict the read data.

9 ZC_INVERT ECO
===============

The ECO turns bit 3 of CONTROL (address 0x01), reserved in the frozen design, into ZC_INVERT. The bit resets to 0.
When it is set, ``afe0_zc``, ``afe1_zc`` and ``afe2_zc`` are inverted ahead of the front ends, so the AFE's
zero-crossing pulses are active low. With the bit at 0 the block behaves as the frozen design. The change is made in
metal only, from spare cells (a scan flop, a MUX2, two NAND2 and an inverter beside the configuration registers, and
one XOR2 beside each AFE zero-crossing flop).

The ECO is built by the commands below. The checkout keeps the frozen sources, and the RTL, bench and interface
changes are applied as ``eco/zc_invert.patch`` to a copy in ``build/eco/src``.

.. list-table:: ECO commands
   :header-rows: 1
   :widths: 24 76

   * - Command
     - Result
   * - ``make eco``
     - the reference netlist of the patched RTL, the ECO layout made from a copy of the frozen database, its GDS
       and the base-layer comparison against the frozen GDS (``build/eco/base_layers.rpt``)
   * - ``make eco-views``
     - the views of section 2 in ``build/eco/final/``, and the comparison of the abstract with the frozen one
   * - ``make eco-signoff``
     - the sign-off of the ECO under ``signoff/santee_rx_eco.toml``

The views of the ECO against the frozen ones are listed below.

.. list-table:: ECO views
   :header-rows: 1
   :widths: 30 70

   * - View
     - Against the frozen view
   * - GDS
     - equal on every base layer below Metal1, so those masks are kept. The rewired nets change Metal1 to Metal5
       and their vias, and the fill of Metal1 to Metal5 is drawn again.
   * - LEF abstract
     - equal, and ``make eco-views`` fails if it is not
   * - Netlists
     - changed, with the spare cells connected
   * - SPEF
     - changed on the rerouted nets
   * - Liberty
     - made again from the ECO layout, since the ``afe{p}_zc`` inputs now pass an XOR2
   * - SDC
     - written from the same constraints

The ECO's whole sign-off on the release 1.3 layout (run signoff-eco-1.3b) passed every check but mutants, which
misses its bar on the same draw as the frozen design (runs/mutants.rst), with setup slack +1.030 ns and hold slack
+0.078 ns, the frozen comparison and equivalence passing and the base layers equal to the frozen GDS on all 12
layers (runs/rebuild_1_3.rst).

10 Known weaknesses
===================

The weaknesses of the design that the chip and its test program must know are listed below. The numbers are those of
doc/design_review.rst, section 2, which holds the whole list.

.. list-table:: Known weaknesses
   :header-rows: 1
   :widths: 6 44 50

   * - No.
     - Weakness
     - What the chip must allow for
   * - W1
     - The sync rule fires on Gaussian noise of 20 LSB rms and louder in about 1 of 20,000 searched symbols, and
       not on a quiet line (specification 3.4).
     - Each false sync counts one header error in HEADER_ERRORS, and one on the symbol just before a frame's sync
       symbol loses that frame.
   * - W2
     - The header symbol peaks at 47 to 55 times the carrier amplitude, against at most 27 for data symbols (40 for
       the padded last data symbol of a DQPSK block).
     - The header clips at a CLIP_LEVEL chosen for data, or the data run at half level.
   * - W4
     - The March C- passes use solid and column-stripe backgrounds, so coupling between two bits of a word at an
       even distance (bits 0 and 2, for example) is not found.
     - Such faults escape memory BIST.
   * - W5
     - ``rst_n`` during BIST switches the macros out of BIST without the idle cycles.
     - BIST results are void after ``rst_n``, and ``rst_n`` must stay high during a test.
   * - W7
     - The BIST park waits for the RS decoder to go idle.
     - A stalled output stream delays BIST without limit, so ``m_axis_tready`` must stay high during BIST entry.
   * - W12
     - Frames whose grid lies outside the cyclic prefix lose a few more codewords than in release 1.1, because the
       first noise update after a fill takes the symbol's own errors (specification section 9.9).
     - Nothing on the grid. Release 1.1's advice to write NOISE_INIT 16 for DQPSK below CLIP_LEVEL 560 is
       withdrawn: the reset value 64 decodes the first frame after a fill at every level of section 9.9 (weakness
       W11, closed in release 1.2).
   * - W14
     - A clock gate's enable stuck at 1 on the 17 gates listed in scripts/scan_capture_hold.txt changes no
       register, since every register behind them keeps its hold condition. The other 131 enable faults are
       detected by scan capture.
     - Those 17 faults cost power only and pass every test.
   * - W16
     - The cells that feed only the macros' functional inputs are observed by no scan capture, and memory BIST
       uses the macros' BIST inputs (specification, section 8.1).
     - Stuck-at faults there are found only by a functional test.
   * - W17
     - The scan patterns run at 20 MHz and test stuck-at faults only; no at-speed capture is made.
     - Delay faults are found only by a functional test at speed.