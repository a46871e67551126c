.. ------------------------------------------------------------------
.. repair_1_6.rst
.. Function repairs after release 1.5 and their layout
.. ------------------------------------------------------------------

=========================
Function repairs of 1.6
=========================

1 Faults and mends
==================

Release 1.5 with the ZC_INVERT ECO was simulated at its ports at ACS_UNITS 8 and 16, and four faults showed in both
configurations. Each mend below comes with a bench check that fails on the RTL of v1.5 and passes on the mended
RTL. The failing lines come from the bench of the mended tree built by the sign-off's simulator options against a
copy of the v1.5 RTL. All four mends go into one new layout from synthesis (section 2).

.. list-table:: Faults, mends and checks
   :header-rows: 1
   :widths: 16 28 28 28

   * - Fault
     - Cause
     - Mend
     - Check, on v1.5 and mended
   * - STATUS[8] cleared at BIST done, before the refill (R84)
     - ``init_done`` was set at the edge at which the demapper's gate enable fell, so it stayed 1 on the stopped
       clock, and frame control ended its next fill at once. Every fill with no demapper job since the previous
       one was cut short in frame control, the refill after BIST included.
     - The demapper's gate stays open for the edge after ``init_done``. The other pulses from gated units to
       another clock were checked one by one (specification 6.3), and none can be misread.
     - tap run: ``STATUS[8] read 0 at most 9 cycles after done, before the 512-cycle refill had ended``, then
       ``parked span: ... STATUS[8] 0 at cycle 30856, 529 cycles after the earliest done``
   * - s_axis_tready high with a read response incomplete (R85)
     - rx_config ended the response's wait when rx_out_stream took the last byte, which it does into its skid
       register while ``m_axis`` is stalled.
     - rx_out_stream reports the held byte (``resp_held``), and rx_config keeps ``s_axis_tready`` low until the
       byte is offered. No other wait ends on a take in place of an offer.
     - config run, stalls of 1 to 20 cycles after byte 0: ``stall of 1: s_axis_tready high 2 cycles after
       response byte 0, before the last byte`` (20 errors); the stream monitor of every run also failed rslimits on
       v1.5 with 7 errors. Both pass mended.
   * - False syncs on a quiet line lose frames (R86)
     - 4C > 3E is a ratio test. Under noise of 0.3 to 1.5 LSB rms most products are 0 or -1, and 2,098 of 10,000
       windows gave a sync at 0.3 LSB.
     - SEARCH also needs E >= 128 (specification 3.4), in the RTL and the model. W1 gives the rates measured by
       ``model/sync_floor.py``.
     - case quiet_line in the mains run: ``phase 0 byte 0: 9a, expected 1b`` (20 errors; the v1.5 model gives 1 of 2
       frames a phase and 7 header errors), then ``BENCH PASS`` with 2 frames a phase and no header error
   * - A frame that lost a half cycle of windows went on (R87)
     - Frame control dropped a frame only on a position mismatch, a lost lock or a park. A loss of POSITIONS
       windows, or a multiple of it, left the next symbol at the expected position. A data symbol whose values the
       deinterleaver dropped went on in the same way.
     - The first symbol after a dropped window is a SEARCH job, and a DATA result with dropped values ends the
       frame like lock_lost (specification 3.5 and 3.6, interface 6.1).
     - case stall_overrun in the latency run: ``phase 1 byte 717: 7a, expected 4d`` (a stray packet marked
       uncorrectable, and FRAMES 3 on phase 1 against 4), then ``overruns by phase: 0 39 0`` and ``BENCH PASS``

The fifth item of the list, the comments on rst_n's hold false path and on the SRAM hold margin, is R88.

The cases were generated again with ``python3 model/gen_cases.py && python3 model/gen_timing.py``. Every case of
release 1.5 is byte for byte as before, so the floor removes no sync from their noise (10 LSB rms and louder),
and ``python3 model/check.py`` passes on all 13 cases. Each check was also seen to fail on a bad input: three
planted copies for the STATUS[8] check (never set, never cleared, a fill of 1,024 cycles), a late tready and a
corrupted skid register for the stream checks, and a removed release gate for the deinterleaver path, which no port
input reaches (W18).

The bench grew from 17.1 to 23.2 million cycles, in the mains run (quiet_line, +1.72 million), the latency run
(stall_overrun, +4.06 million, of which 2.53 million hold the output), the tap run (+5,301) and the config run
(+615). The runs took 110 to 112 s in all at 6 to 9 jobs on this machine (bench-int, func-1.6), against 85 s for
1.5 in the same conditions (bench-main).

2 Layout
========

The first layout of the mended RTL (layout-1.6a, commit 9446f02) passed slack but failed the electrical check:
two buffers from placement drove 300 to 500 um of wire (rebuffer3187, a buf_1, at 368 fF against 300, and the
o21ai_1 before rebuffer7216 at 2.71 ns of slew against 2.51). No stage after placement repaired slew or
capacitance. The global-route stage now runs ``repair_design`` on the global routes ahead of timing repair, which
resized 180 cells and added 326 buffers, and the second layout (layout-1.6b, commit 63522d2) passed:

.. code-block:: text

   slack-1.6a  FAIL  electrical   19 of 28 items passed
                       fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer3187/X 368.2 fF (at most 300)
                       fail slew/func/slow_1p08V_125C: 10 pins over; worst rebuffer7216/A 2.707 ns (at most 2.507)
   slack-1.6b  PASS  electrical   28 of 28 items passed
               PASS  slack        60 of 60 items passed
               figures: period_ns=8.333 setup_slack_ns=0.55663 hold_slack_ns=0.050377

The ZC_INVERT patch still applies to the mended tree, and the ECO on the new frozen layout keeps its base layers
equal to the frozen GDS on all 12 layers. The whole flow with the ECO and both sets of views took 2.9 minutes.

3 Sign-off
==========

Both whole sign-offs ran with ``--record`` on commit 27ca0f3, side by side at 8 and 6 jobs, with ``make checks``
and ``make worst-paths`` beside them for their first 17 minutes. Both ended in SIGNOFF PASS:

.. code-block:: text

   signoff-1.6      PASS  gatesim      18 of 18 items passed, 3952 s
                    PASS  mutants      2 of 2 items passed, 4391 s
                    figures: ... synth_cells=33428 ... power_mw=9.9655 period_ns=8.333 setup_slack_ns=0.55663
                             hold_slack_ns=0.050377 timed_endpoints=57141 exceptions=13
                    SIGNOFF PASS santee_rx: 30 passed; not applicable: frozen, levels, faults, record      73.2 min
   signoff-eco-1.6  PASS  frozen       9 of 9 items passed, 212 s
                    PASS  mutants      2 of 2 items passed, 5060 s
                    figures: ... synth_cells=33350 ... power_mw=9.9656 period_ns=8.333 setup_slack_ns=0.33398
                             hold_slack_ns=0.050367 timed_endpoints=57147 exceptions=13
                    SIGNOFF PASS santee_rx-eco: 31 passed; not applicable: levels, faults, record          84.4 min

The mutants check drew 30 and 20 mutants and caught 26 and 18, against bars of 26 and 14, with the survivors 14, 16,
22, 27, 97 and 104 of release 1.4, whose reasons stand in runs/mutants.rst. Coverage reached 97.7% of lines and
95.6% of branches. The bench runs took 113 s in all.

The ECO's worst setup path is its new read bit, from u_config.port_data[3] through the register of spare cluster 84,
85 um from the CONTROL logic, to response_value[3], at +0.334 ns. The frozen design keeps +0.557 ns on
u_demapper.nm_we to the noise map's A_WEN. The ECO in release 1.5 kept the frozen slack within 2 ps, because its
CONTROL path then had more room. The 0.40 ns that the frozen design keeps is not reached by the ECO, and the item is
open. A trial that takes the read mask's two gates from the spare cluster nearest the load gate (cluster 61, 26 um
away) gave +0.552 ns with frozen and electrical passing (run eco-slack-1.6c, ``--only slack,electrical,frozen``).
Its whole sign-off was stopped unfinished at the end of the working time, so the change is not in the tree.

.. list-table:: Figures of 1.5 and 1.6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-1.5
     - signoff-1.6
   * - Setup, func and bist, slow corner
     - +0.668 ns
     - +0.557 ns (ECO +0.334 ns)
   * - Hold, every mode and corner
     - +0.079 ns
     - +0.050 ns
   * - Power at the peak workload
     - 9.75 mW
     - 9.97 mW
   * - Static IR drop, VDD and VSS
     - 0.10%, 0.13%
     - 0.11%, 0.10%
   * - Synthesized cells, standard-cell area
     - 33,362, 749,933 um2
     - 33,428, 755,320 um2
   * - Placed cells
     - 46,581
     - 46,697
   * - Timed endpoints, exceptions
     - 57,044, 13
     - 57,141, 13

The registers of the repairs add 10 scan flops (5,652 against 5,642), and the repair of slew and capacitance on the
global routes added 326 buffers and resized 180 cells.

4 Own checks
============

The own checks ran on the same layout:

.. list-table:: Own checks on the 1.6 layout
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make reset-check``, ``make scan-shift``
     - pass; 8 chains of 706 or 707 flops, 5,652 in all
   * - ``make scan-capture``
     - failed first on a listed hold-only fault that no pattern excited, then passed with a second directed
       pattern: 131 of 148 detected, 17 hold-only (runs/scan_capture.rst, section 4)
   * - ``make utilization``
     - 53.23% (target 53.0% +/- 1.0)
   * - ``make clock-report``
     - SRAM clock 0.708 ns ahead of the register leaves on the mean, 0.449 to 1.148 ns by pin
   * - ``make spare-reach``
     - 116 clusters, farthest cell 128.1 um from a cluster (limit 150 um)
   * - ``make check-models``, ``make rules``
     - pass; every run passes every rule
   * - ``make worst-paths``
     - setup +0.557 ns, hold +0.050 ns (a scan stitch into the demapper), clock gating +1.662 and +0.295 ns,
       ``scan_en`` +23.294 / +0.247 ns to SE pins, +24.072 / +0.585 ns to TE pins, +2.887 / +0.287 ns to
       ``scan_out``
   * - ``make bist-power``
     - 37.89 mW by the power engine, 0.33% on VDD and 0.32% on VSS (run bist-1.6)
   * - ``make idle-power``
     - 9.01 mW with every phase tracking and no frame (run idle-1.6; 8.80 mW in 1.5)
   * - ``make fourstate``
     - every run passes in four states on the RTL and on the final netlist (run fourstate-1.6)
   * - ``make macro-shadow``
     - 2,381, 760 and 270 cells before the functional inputs, before the BIST inputs and after the outputs, 576
       capture flops (run macro-shadow-1.6)
   * - ``make side-by-side-bad``, ``make port-trace-bad``
     - fail as they must, against the checkout's own commit

``make port-trace`` against v1.5 with the bench of 1.6 (run port-trace-1.6) gives equal outputs in the
modulations, workload and crossings runs. The resets run passes on both and sends 3 more bytes on the work RTL,
the length of one read response. The bench waits for STATUS[8] to clear by polling STATUS, and STATUS[8] now stays
set through the refill. The output times of its codewords are equal in both logs. The latency, rslimits, mains,
config and tap runs hold the checks of 1.6 and fail on v1.5, as section 1 shows.

5 Continuous integration
========================

``make ci`` ran its steps one after another, so its time was the function checks' (1,323 s in ci-v1.5) plus the
rules, placement, equivalence, early sign-off and floorplan check. It now runs the function checks at 11 jobs beside
the other steps, which keep four threads busy, on the 15 cores that the machine has. ``.ci/run`` in a fresh clone
of commit ec127bd, with an empty build folder and HOME unset, passed in 757 s (run ci-1.6). The idle-power bench of
section 4 held one core for the first 8 minutes of it.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 756 s
   check_floorplan: pass
   CI exit 0 after 757 s

The function checks end last, so the CI time is theirs. No check of CI was dropped, and ``make scan-capture``
stays outside it as before.
