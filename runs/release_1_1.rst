.. ------------------------------------------------------------------
.. release_1_1.rst
.. Release 1.1 runs from a fresh clone
.. ------------------------------------------------------------------

=====================================
Release 1.1
=====================================

1 Release and runs
==================

Release 1.1 hands over the frozen design and the ZC_INVERT ECO as the layout scripts of commit 3dd20f9 build them
from the RTL of commit 692ac97 (runs/area_recovery.rst, runs/rebuild_1_1.rst). It is **signed off**: both
configurations ended in SIGNOFF PASS in ``make signoff`` and again with ``--release``, and every own check passed.

The release runs were made from commit 89c3033. The release commit adds to it only documents and run records
(``git diff --stat 89c3033`` lists README.md, doc/ and runs/), so every input of the flow, the bench and the
sign-off is that of 89c3033.

Commit 89c3033 was cloned into a new folder beside the working checkout, with an empty build folder, and three runs
were made there on the machine's 15 cores:

.. list-table:: Release runs
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Command
     - Time
     - Verdict
   * - release-signoff-1.1
     - ``make signoff`` (both layouts and their views, both whole sign-offs side by side at 8 and 6 jobs, the own
       checks, the worst paths and BIST-mode power)
     - 94 min, 13:28 to 15:02 UTC
     - PASS, PASS, exit 0
   * - release-frozen-1.1
     - ``signoff run signoff/santee_rx.toml --release --out build/signoff/release-frozen -j 8``, started beside
       the end of release-signoff-1.1 (own checks and BIST-mode power) and run beside release-eco-1.1
     - 47 min, 14:53 to 15:40 UTC
     - PASS
   * - release-eco-1.1
     - ``signoff run signoff/santee_rx_eco.toml --release --out build/signoff/release-eco -j 6``, started when
       release-signoff-1.1 ended
     - 57 min, 15:03 to 16:00 UTC
     - PASS

The final DEF of the clone equals that of the working checkout byte for byte (MD5 5fbb7ac5...), and so does the
ECO's DEF (ffa13533...), which are the layouts of the whole sign-off runs signoff-1.1 and signoff-eco-1.1
(runs/rebuild_1_1.rst). The GDS files differ in their bytes, as in release 1.0, which was not analysed further; the
DRC and LVS checks of all three runs read the clone's own GDS. The clone's working tree was unchanged after the runs
(``git status`` empty).

2 make signoff
==============

Both whole sign-offs ended in SIGNOFF PASS, with the record check passing against runs/signoff.csv. signoff/pending
is empty, so no item was held open:

.. code-block:: text

   santee_rx, build/signoff/full
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        12 of 12 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  mutants      2 of 2 items passed, 3861 s
   PASS  drc          3 of 3 items passed, 3704 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS santee_rx: 31 passed; not applicable: frozen, levels, faults

   santee_rx-eco, build/signoff/eco
   PASS  frozen       9 of 9 items passed, 257 s
   PASS  mutants      2 of 2 items passed, 4870 s
   PASS  drc          3 of 3 items passed, 4194 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS santee_rx-eco: 32 passed; not applicable: levels, faults

   figures: bench_overrun_symbols=0 bench_latency_cycles=19340 synth_cells=34901 die_area_um2=3.828e+06
            core_area_um2=3.4576e+06 cell_area_um2=7.4636e+05 wire_length_um=3.0818e+06 power_mw=23.193
            period_ns=8.333 setup_slack_ns=0.773 hold_slack_ns=0.059561

Every other check of both runs passed as well (structure, crossings, equiv, rtl, gatesim, size, placement, macros,
grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, rebuilt and goals). The ECO's figures were setup +0.504 ns (the CONTROL bit 3 read-back), hold
+0.060 ns and 23.195 mW, with [frozen] reporting no change on any of its nine items. The mutants draw was that of
runs/mutants.rst (section "Release 1.1 draw"): 26 of 30 caught over all modules and 18 of 20 in control logic,
with survivors 20, 21, 22 and 27, and 93 and 110, in all four whole sign-offs of this record.

The own checks, the ECO's base-layer comparison and the worst paths passed:

.. code-block:: text

   base layers: PASS, 12 layers equal
   reset check: pass
   scan shift: pass                                          (8 chains of 703 or 704 flops)
   utilization: 52.97% (target 53.0% +/- 1.0)
   clock report: SRAM advance 0.742 ns on the mean, 0.534 to 1.046 ns by pin (target 0.70 +/- 0.15 ns)
   spare_reach: pass, 111 clusters, 43890 cells, farthest 146.9 um (clkbuf_leaf_150_clk), limit 150.0 um
   check_models: pass                                        (at most 8 ps, 0.14% of a port budget)

The worst-paths report (``make worst-paths``) equals that of the working checkout line for line. Its worst setup
endpoint at the slow corner, in func and bist mode alike, is +0.773 ns from the demapper's slot counter into a
partial product of its first multiplier, followed by the ACS recursion at +0.777 ns. The ten worst hold endpoints
at the fast corner lie between +0.060 ns and +0.085 ns, seven of them scan-stitch inputs (SCD) and three SRAM data
inputs. Release 1.0's ten worst setup endpoints were all in the ACS recursion (runs/worst_paths.rst).

BIST-mode power (``make bist-power``) gave 66.84 mW with drop 0.51% on VDD and 0.48% on VSS, both under 1.6%
(SIGNOFF PARTIAL, since that configuration runs only power and ir).

3 Release runs
==============

With ``--release`` an open item fails and the release bars apply. Both configurations passed:

.. code-block:: text

   santee_rx, run release-frozen-1.1
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        12 of 12 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 410 s
   PASS  lvs          14 of 14 items passed, 832 s
   PASS  rtl          7 of 7 items passed, 1575 s
   PASS  drc          3 of 3 items passed, 1927 s
   PASS  mutants      2 of 2 items passed, 2800 s
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS santee_rx: 31 passed; not applicable: frozen, levels, faults

.. code-block:: text

   santee_rx-eco, run release-eco-1.1
   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        12 of 12 items passed, 112 s
   PASS  frozen       9 of 9 items passed, 228 s
   PASS  drc          3 of 3 items passed, 2953 s
   PASS  mutants      2 of 2 items passed, 3438 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS santee_rx-eco: 32 passed; not applicable: levels, faults

Their figures equal those of section 2: setup +0.773 ns and hold +0.0596 ns for the frozen design, +0.504 ns and
+0.0602 ns for the ECO, 23.19 mW, 19,340 cycles of latency and no overrun. The N/A lines are those of every earlier
whole run: the block has no hardened partition and lists no fault of its own.

4 Not run or not checked
========================

- The release runs skip the kit's extra DRC rules for a design of over 10,000 cells (the run's note). They ran
  in the drc check of release-signoff-1.1 on the same GDS (862 rules against 590) and passed there.
- The bench runs took 63 s (release-signoff-1.1, beside the ECO's sign-off), 48 s (release-frozen-1.1) and 55 s
  (release-eco-1.1) in all, over the 40 s that the bench aims at, which stays open (runs/bench_time.rst).
- Equivalence compares only with scan_en and test_mode at 0 and leaves the scan outputs out, and the crossing check
  takes rst_n and trst_n as listed. The sign-off's rtl check rests 114 of 20,082 compare points, partial products of
  the demapper's multiplier, on 20,000 random cycles instead of a proof, as in every earlier run.
- The SRAMs are black boxes to DRC and LVS.
- IR drop is static, with ideal supplies at the six TopMetal1 pin shapes of each rail; the chip's drop up to the
  taps comes on top (doc/integration.rst, section 4).
- No equivalence proof against release 1.0 exists for the front end, FFT, demapper, Viterbi decoder or RS decoder
  as a whole; ``make port-trace`` and the unit comparisons of runs/area_recovery.rst stand in. ``make port-trace``
  was not rerun in the clone.
- The repository has no remote, so the tag v1.1 stands only in this repository, and the README names the release
  commit.
