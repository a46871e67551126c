.. ------------------------------------------------------------------
.. area_recovery.rst
.. Area recovery of release 1.1 with the function unchanged
.. ------------------------------------------------------------------

==========================
Area recovery, release 1.1
==========================

Release 1.0 synthesized to 38,554 standard cells against the planned 31,000 (weakness W9). Release 1.1 recovers
area without changing what the block does: the bench and its cases stay as released in 1.0, and every unit keeps its
schedule, memory accesses and latency. This record gives where the area was, the candidates with what each saves
and costs, and what shows that the outputs are unchanged.

1 Where the area was
====================

``make area`` synthesizes the block with the synthesis script of ``tools/`` while every module is kept, and
``scripts/area_by_unit.py`` adds each module's submodules into it. A report line that the script cannot read stops
it with status 1 (seen on a copy of the report with one submodule line changed). The total lies a little above the
flat synthesis, which optimizes across module boundaries, and a unit whose RTL did not change moves by up to about
1% between two netlists, because synthesis decisions depend on the whole design. The table below gives release 1.0
(commit 3dbdc04) against the plan's cell share of each unit.

.. list-table:: Release 1.0 by unit (synthesis with every module kept)
   :header-rows: 1
   :widths: 24 12 12 12 14 14

   * - Unit
     - Plan (cells)
     - Cells
     - Registers
     - Area (um2)
     - Register area (um2)
   * - Front ends (3)
     - 5,100
     - 5,301
     - 1,698
     - 116,287
     - 83,183
   * - Demapper
     - 4,500
     - 9,120
     - 939
     - 121,225
     - 46,006
   * - Viterbi decoder
     - 7,000 (16 units)
     - 6,801
     - 1,124
     - 105,541
     - 55,071
   * - RS decoder
     - 4,500
     - 5,457
     - 549
     - 77,271
     - 26,895
   * - FFT
     - 5,000
     - 3,471
     - 455
     - 50,112
     - 22,290
   * - Frame control
     - 800
     - 1,355
     - 247
     - 21,814
     - 12,100
   * - Configuration and output stream
     - 1,300
     - 1,463
     - 339
     - 27,651
     - 16,624
   * - TAP, IJTAG and five MBIST controllers
     - 2,500
     - 2,434
     - 422
     - 40,062
     - 20,678
   * - Deinterleaver
     - 1,200
     - 402
     - 72
     - 6,404
     - 3,527
   * - SRAM wrappers (15)
     - not planned
     - 2,327
     - 621
     - 44,668
     - 30,423
   * - Symbol port, clock gates, reset synchronizer
     - not planned
     - 900
     - 14
     - 8,795
     - 686
   * - Total
     - 31,900
     - 39,156
     - 6,480
     - 620,877
     - 317,482

The flat synthesis of 1.0 gave 38,554 standard cells and 614,856 um2 with 6,480 registers. Registers held half of
the standard-cell area, and the sign-off power of 25.6 mW at the peak workload had 13.5 mW of sequential and 7.9 mW
of clock power, about 3.3 uW a register. The demapper was twice its planned size. The RS decoder, the front ends,
the Viterbi decoder and frame control lay above their shares, and the SRAM wrappers and the symbol port were not in
the plan at all.

1.1 Demapper by function
------------------------

Of the demapper's 121,225 um2, the two 20 x 16 multipliers held 31,006 um2 and its own logic 90,219 um2, of which
40,400 um2 were its 825 registers. Of the remaining 49,800 um2 of own logic, about 18,000 um2 were arithmetic: the
three 28-bit correlation and energy sums, split into low and high halves (6,600), the sums after the multipliers
(5,600, of which 3,200 for a 37-bit adder built once for the sum and once for the difference), the magnitude
difference (1,700) and the weight shifter, noise update and header sum (about 1,000 each). About 32,000 um2 were
multiplexers and hold logic: some 600 of the 825 registers load under an enable, and the library has no enable
flop, so each has a hold multiplexer (1,116 a22oi cells alone, 12,100 um2), beside the five-way multiplier operand
selects, the three-way noise-map read and the rotation and metric selects.

1.2 RS decoder by function
--------------------------

Of the RS decoder's 77,271 um2, the key-equation solver held 68,670 um2 and the sequencer, verdict and output
queue 8,600 um2. Inside the solver, the syndrome ring held 18,019 um2 (128 registers), the four general GF(256)
multipliers of the bank 6,331 um2, the sixteen constant scalers of the locator about 3,200 um2, the inverse table
3,240 um2, and the solver's own registers and multiplexers (locator and previous locator, 337 registers) 38,062 um2.

2 Candidates
============

Each candidate was measured by the synthesis with every module kept, before and after, with the others of its unit
in place. No candidate adds a cycle to a symbol, a codeword or the latency path, which the bench's latency run
measured at 19,340 of 24,000 cycles in 1.0 and measures at 19,340 again (section 3). The timing figure is the worst
slack of the changed paths in the flat synthesis at the slow corner, by ideal clocks and fan-out wires before any
repair; 1.0's routed layout met the same paths with +0.78 ns where synthesis estimated -0.85 ns. The power figure is
the registers removed at 3.3 uW each, an estimate from 1.0's power split.

2.1 Taken
---------

The candidates below were taken.

.. list-table:: Candidates taken
   :header-rows: 1
   :widths: 12 46 9 9 10 14

   * - Unit
     - Change
     - Cells
     - Registers
     - Area (um2)
     - Slack (ns) before, after
   * - Viterbi
     - A new lower state waits in the upper metric that its own unit has read and writes later, so the staging
       array holds 12 metrics in place of 32
     - -775
     - -180
     - -14,153
     - -0.64, -0.77 (staging)
   * - Viterbi
     - The two halves of the units trade states in cycles 4 and 5, so states 4 to 7 and 20 to 23 wait there too,
       and staging holds 8 metrics; the best-state search sends ties the other way on the traded compare
     - -128
     - -36
     - -1,942
     - as above
   * - Viterbi
     - The best-state search reads the eight metrics that the units read, in place of its own 72-bit select
     - -343
     - -8
     - -3,784
     - -0.94, -0.81
   * - Viterbi
     - Step 1 takes the start metrics at the unit inputs, so a job start loads no metric register; the traceback
       block number comes from the step; the erased count is 4 bits (it clears every eighth step, so holds 14 at
       most)
     - -85
     - -8
     - -1,379
     - -0.85, -0.78 (recursion)
   * - Demapper
     - The two products are summed as one 33-bit tree into a 27-bit register, in place of two 36-bit product
       registers and a 37-bit adder built twice; every sum of two products fits 33 bits
     - -324
     - -51
     - -5,066
     - -0.77, -1.00 (multiplier inputs)
   * - Demapper
     - One 28-bit adder updates the correlation on cycles 0 and 1 and the energy on cycle 2, in place of six split
       adders and their carry registers
     - -543
     - -6
     - -5,184
     - not worse than the unit's worst
   * - Demapper
     - DATA jobs keep their metrics in the correlation and energy registers, which only SEARCH and SYNC jobs read
     - -148
     - -61
     - -3,580
     - not worse than the unit's worst
   * - Demapper
     - The imaginary decision is read from the derotated register, which holds the same carrier on cycles 1 to 4,
       and the decision keeps one bit of abs(re) - abs(im)
     - -100
     - -40
     - -2,224
     - not worse than the unit's worst
   * - Demapper
     - The noise sample is formed from the product sum on cycle 0, where it was registered a cycle earlier
     - -34
     - -12
     - -857
     - -0.74, -1.11 (weight shift)
   * - Demapper
     - The four unused data bits of the noise-map word are constant 0, not registers
     - -27
     - -4
     - -499
     - none
   * - RS decoder
     - Locator coefficients 15 and 16, previous entries 14 and 15 and their scalers removed (W10, section 2.3)
     - -349
     - -32
     - -4,635
     - -0.78, -0.79 (syndrome ring, unchanged)
   * - RS decoder
     - The inverse over GF(16) pairs in place of the 256-entry table (374 to 191 cells in the inverse alone)
     - -132
     - 0
     - -502
     - +0.04, -0.47 (error value)
   * - RS decoder
     - Previous entry 0 as one bit (bits 7 to 1 are always 0), the evaluator index from the step, the inverse
       register dropped (the inverse is taken in the multiply cycle), the root count at 4 bits
     - -92
     - -20
     - -1,564
     - as above
   * - Front ends (each)
     - The window bounds are formed from the period and window registers; one count serves as candidate and sample
       index; the sample is kept as sign, a -2048 flag and its magnitude; the last-write flag comes from the address
     - -103
     - -54
     - -3,170
     - +0.80, +0.65 (period update)
   * - FFT
     - The upper result is formed from the operands when it is written in phase 3, in place of two registers
     - -182
     - -32
     - -2,955
     - +5.03, +1.51
   * - FFT
     - The twiddle table loads in phase 1, so the twiddle and sine registers go
     - -112
     - -28
     - -1,879
     - +3.62, +2.55
   * - Configuration
     - The 8-bit command register becomes a write flag and a read flag
     - -29
     - -6
     - -466
     - +2.46, +2.73
   * - Frame control
     - The deinterleaver check phase is one register in place of a three-deep pipe
     - -5
     - -4
     - -130
     - +1.57, +1.29

Together these save about 650 registers, 2.2 mW by the estimate above. The demapper's worst synthesized path moved
from -1.07 ns to -1.11 ns (the weight shift, fed by the noise sample). It was the worst path of the placed layout
at -1.51 ns before the clock tree and met after repair (section 3).

2.2 Not taken
-------------

The candidates below were measured or estimated and not taken.

.. list-table:: Candidates not taken
   :header-rows: 1
   :widths: 14 40 16 30

   * - Unit
     - Change
     - Saving
     - Reason
   * - Whole block
     - Clock gates inferred by synthesis for registers with a load enable
     - none (21 gates for 94 bits)
     - Synthesis keeps every register as written, so it gates almost nothing; 34,916 cells either way
   * - Whole block
     - Clock gates written in the RTL for the large register groups (Viterbi metrics, staging and decisions;
       demapper; front-end profiles), each behind ``rx_clock_gate`` with the test enable
     - about 700 hold multiplexers (11,000 um2) in the Viterbi decoder, 3,000 to 5,000 um2 in the demapper, and
       clock power
     - Each unit needs the test enable as a new port, and the tree gets many gated branches to balance; left for a
       later release with its own review
   * - Front ends
     - Profile storage (1,056 registers, about 52,000 um2)
     - up to half of it
     - Only latches would hold it in less area, and latches are kept out of the design; the profile may not move
       into SRAM
   * - Demapper
     - One multiplier in place of two
     - about 15,000 um2 (1,380 cells)
     - 10 cycles a carrier: HEADER and DATA jobs take about 740 cycles in place of 383, a schedule change
   * - RS decoder
     - Two bank multipliers in place of four
     - about 3,000 um2 (290 cells)
     - About 80 cycles more a solver run, a schedule change
   * - RS decoder
     - Skip the Chien search of a decoding rejected by its degree
     - none (about 10 cells more)
     - Changes the cycles of every decoding rejected by its degree (section 2.3)
   * - RS decoder
     - Evaluator value and odd-term sum without registers; error value formed at the write
     - -94 to +394 um2
     - No saving, or an inverse and a multiplier on the path to the SRAM data pin
   * - Viterbi
     - 8-bit path metrics
     - 64 registers
     - An all +7 input gives a candidate difference of 140 against a spread of 112, so the modulo compare needs 9
       bits
   * - Viterbi
     - Best-state stage B merged into stage C; staging below 8 metrics; sum and difference branch values only
     - 10 to 13 registers each
     - Three compare levels in a cycle at 16 units, a second data input or a negation on the recursion path
   * - Front ends
     - The magnitude formed from a stored sample; the window also formed; four compare flags formed in the apply
       step
     - 4 to 11 registers each
     - Slack of -0.25 to -1.05 ns on paths that met, or two carry chains ahead of the period logic at +0.65 ns
   * - Configuration
     - The address register as a 3-bit setting code
     - 5 registers, about 370 um2
     - The ZC_INVERT ECO patch no longer applies to it
   * - Frame control
     - The buffer resynchronization flag formed from the buffer position
     - 6 registers
     - The job kind differs for a buffer that was never written after a reset
   * - FFT
     - Operand b taken from the SRAM wrapper's read register
     - 32 registers, about 1,600 um2
     - Relies on the wrapper holding its read data, a property across units

2.3 The RS solver (W10)
-----------------------

An accepted decoding has L <= 14: an errors-only decoding needs 2L <= 16, and a flagged one keeps at most 14 flags
and needs 2L - f <= 14. Berlekamp-Massey never shortens L, and once L reaches 15, 2L = 30 lies above every span
limit (at most 28), so such a decoding fails by its degree whatever its Chien search finds. The solver now keeps
coefficients 1 to 14, and the verdict still fails a decoding on its root count or on its degree, as in 1.0. The
search of a truncated locator of degree 15 or 16 finds at most 14 roots, so only the number of roots that it finds,
and with it the length of the search, can differ from 1.0.

A variant that skipped the Chien search of every decoding rejected by its degree was built and measured: it cut
the slowest decoding of specification 3.8 from 1,543 to 1,266 cycles, because that decoding (four flags, six
errors, L = 10) is rejected by its degree. It was not taken, because it changes the cycles of every such decoding
and with them the outputs of the bench's rslimits run, and the change needs no skip (review finding R33).

3 Result
========

The table below gives each unit of release 1.1 (commit 692ac97) against 1.0 in the synthesis with every module
kept. Units without an RTL change moved by up to 1.8% with the rest of the design.

.. list-table:: Release 1.1 against 1.0 by unit
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Cells 1.0
     - Cells 1.1
     - Registers 1.0
     - Registers 1.1
     - Area 1.0 (um2)
     - Area 1.1 (um2)
   * - Demapper
     - 9,120
     - 7,823
     - 939
     - 765
     - 121,225
     - 102,559
   * - Front ends (3)
     - 5,301
     - 4,987
     - 1,698
     - 1,536
     - 116,287
     - 106,656
   * - Viterbi decoder
     - 6,801
     - 5,470
     - 1,124
     - 892
     - 105,541
     - 84,286
   * - RS decoder
     - 5,457
     - 4,915
     - 549
     - 497
     - 77,271
     - 70,808
   * - FFT
     - 3,471
     - 3,209
     - 455
     - 395
     - 50,112
     - 45,558
   * - Configuration
     - 1,327
     - 1,298
     - 309
     - 303
     - 25,282
     - 24,722
   * - Frame control
     - 1,355
     - 1,328
     - 247
     - 243
     - 21,814
     - 21,562
   * - Other units and top-level buffers (no RTL change)
     - 6,324
     - 6,304
     - 1,159
     - 1,159
     - 103,345
     - 102,658
   * - Total
     - 39,156
     - 35,334
     - 6,480
     - 5,790
     - 620,877
     - 558,809

The flat synthesis of the flow gives 34,901 standard cells (38,554 in 1.0, -9.5%), 5,790 registers (-10.6%) and
554,945 um2 (614,856, -9.7%). The demapper stays at 7,823 cells against its planned 4,500, and the block at 34,901
against 31,000, so W9 stays open with these figures.

The layout, its sign-off and the power at the peak workload are recorded in ``runs/rebuild_1_1.rst``. The sign-off
measured 23.2 mW at the peak workload against 25.6 mW in 1.0, 2.4 mW less, of which 1.2 mW sequential and 1.1 mW
clock power, close to the 2.2 mW that the estimate of section 2.1 gave for the registers removed.

3.1 Outputs unchanged
---------------------

``make port-trace`` runs every bench run of ``design.json`` on the RTL of v1.0 and on the work tree's RTL with the
same bench, and folds the block's outputs on every clk and tck edge into a digest. All eight runs gave the same
digests, sample counts and byte counts after each unit's change was merged, and on the final RTL:

.. code-block:: text

   test         reference work      outputs (work)
   modulations  PASS      PASS      same: clk 1998990 tck 0 unknown 0 bytes 1276 digest 2d7f8b66958f33dd ...
   workload     PASS      PASS      same: clk 2586421 tck 0 unknown 0 bytes 2919 digest b2dc91ecd2f0780f ...
   latency      PASS      PASS      same: clk 1329072 tck 0 unknown 0 bytes 529 digest 33606ad738e640e5 ...
   resets       PASS      PASS      same: clk 1959176 tck 450 unknown 0 bytes 1021 digest ff950007f3fb7745 ...
   rslimits     PASS      PASS      same: clk 5635977 tck 0 unknown 0 bytes 1850 digest 5f1150c190233d3f ...
   mains        PASS      PASS      same: clk 3204803 tck 0 unknown 0 bytes 2358 digest c79208b5ac24cd37 ...
   config       PASS      PASS      same: clk 232535 tck 0 unknown 0 bytes 1233 digest 397737a26d97de67 ...
   tap          PASS      PASS      same: clk 203846 tck 7936 unknown 0 bytes 6 digest 4f0d4380fed00b3d ...

   port_trace: PASS, every run gives the same outputs

``make port-trace-bad`` runs the same on a copy whose scan outputs are tied high, and fails (config and tap give
other digests, the other runs fail their own scan checks). The digest shows equal outputs for the bench's inputs
only, so each unit was also compared with its 1.0 form beside it:

* Equivalence of the unit's synthesized netlist with its 1.0 RTL (reset mode): equal for the configuration and frame
  control; no answer (status 2) for the front end, FFT, demapper and Viterbi decoder, where registers were merged or
  moved and no register mapping exists. Single steps were proved where the checker found a mapping: the front end's
  last-write flag and sample form, and in the RS decoder the GF(16) inverse against the table, previous entry 0 as
  one bit, the evaluator index and the dropped inverse register. The demapper's netlist differs from its 1.0 RTL
  only in the constant noise-map bits before the first write, which 1.0 left unknown.
* Simulation of the 1.0 and 1.1 unit side by side on random inputs, every output compared on every cycle: front end
  20 seeds of 50 million cycles, FFT 8 seeds of 25 million cycles (with 600 to 870 suspensions each), demapper 20
  seeds of 5 million cycles (239,000 results, 2.9 million soft values), Viterbi decoder 12 million cycles at 8 units
  and 5 million at 16 units. No output differed, and a fault planted in each new unit was found.
* RS decoder unit bench, 19,012 received words (the 16,000-word mix of specification 3.8 and 3,012 words with 12 to
  17 flags and 1 to 40 wrong bytes), one codeword at a time and back to back: no byte and no uncorrectable mark
  differs. Exactly the 2,676 words with a decoding of L >= 15 changed cycles, all of them 2 to 31 cycles sooner
  (v1.0 found 12 to 15 roots there, 1.1 finds 0 to 6, or 14), and the decoding-time table of specification 3.8
  gives the same figures for both. With those words left out, the output digests of the two versions are equal.

The side-by-side benches and the unit bench ran in build folders and are not part of the repository.

4 Not checked
=============

No equivalence proof against 1.0 exists for the front end, FFT, demapper, Viterbi decoder or the RS decoder as a
whole. The Viterbi decoder's new scheduling was not timed at 16 units. The power saving per candidate is an
estimate; the block's power was measured once, by the sign-off (``runs/rebuild_1_1.rst``).
