.. ------------------------------------------------------------------
.. bench_1_4.rst
.. Checks and cases added to the testbench in release 1.4
.. ------------------------------------------------------------------

==========================
Testbench of release 1.4
==========================

1 Checks added by run
=====================

Release 1.4 keeps the RTL of release 1.3 and adds to the testbench the checks of the bench plan (specification
10.1, review findings R64 to R72). No check of the bench of release 1.2 was removed or widened. The table lists what
each run gained. Output time is the check of specification 4.1: the handshake of each codeword's last byte must lie
between the earliest and latest cycle that ``model/gen_timing.py`` writes into the case's ``timing.mem``.

.. list-table:: Checks added, by run
   :header-rows: 1
   :widths: 14 22 64

   * - Run
     - Cases
     - Added
   * - modulations
     - modulations
     - Output time of 5 codewords, with the phases rotated onto the ports
   * - workload
     - workload
     - Output time of 12 codewords, three phases in step with two back-to-back frames each
   * - latency
     - latency
     - Output time of 2 codewords. The latency figure is measured as before.
   * - resets
     - resets
     - Output time of the 3 codewords after the mid-run rst_n, the BIST runs and trst_n. The codeword that rst_n
       cuts has no last byte and is not timed, and a codeword whose bound rests on traffic before a disruption
       would be left out and counted (none is).
   * - rslimits
     - rslimits, erasure_limit, dropped_flags
     - Output time of 10 codewords. In rslimits, with random m_axis_tready and stalls, each latest bound grows by
       the cycles in which the stream was held (3,102 cycles).
   * - mains
     - mains50, mains60, low_snr
     - Output time of 9 codewords. low_snr's first crossings moved so that its blocks finish in the order 2, 1, 0
       with two of them waiting, which the Viterbi decoder's order rule decides.
   * - crossings (new)
     - crossing_reject
     - Bytes, tuser, counters and output time of 6 codewords: on every phase a frame whose learned impulses are
       blanked and whose 8 flagged and 3 unflagged wrong bytes only the flagged decoding corrects, a frame across
       phase 0's rejected crossing and flywheel restart, one across phase 1's pulse 200 samples after its flywheel
       restart, whose late restart keeps slot 0 and its profile, and one across phase 2's pulse 200 samples early.
   * - config, tap
     - none
     - Nothing. These runs carry no frames.

The bench now has nine runs of 21,194,570 cycles together, against eight runs of 17,172,821 in release 1.3. Cases
d8psk_clean and header_impulse were deleted, because the modulations run plays two clean one-block D8PSK frames and
the workload run blanks the header at position 3 of every phase's second frame (tests/cases/README.rst).

2 Margins
=========

The sign-off's bench check (run function-1.4a, commit 081ba6e) printed the margins below, the smallest distance
of any timed codeword from its earliest and from its latest cycle.

.. code-block:: text

   timing modulations: 5 codewords, earliest margin 17, latest margin 490, 0 not timed, 0 cycles held
   timing workload: 12 codewords, earliest margin 17, latest margin 490, 0 not timed, 0 cycles held
   timing latency: 2 codewords, earliest margin 17, latest margin 490, 0 not timed, 0 cycles held
   timing resets: 3 codewords, earliest margin 17, latest margin 497, 0 not timed, 22 cycles held
   timing rslimits: 4 codewords, earliest margin 947, latest margin 1362, 0 not timed, 3102 cycles held
   timing erasure_limit: 3 codewords, earliest margin 16, latest margin 504, 0 not timed, 0 cycles held
   timing dropped_flags: 3 codewords, earliest margin 31, latest margin 492, 0 not timed, 0 cycles held
   timing low_snr: 3 codewords, earliest margin 391, latest margin 1157, 0 not timed, 0 cycles held
   timing crossing_reject: 6 codewords, earliest margin 17, latest margin 478, 0 not timed, 0 cycles held

A codeword whose blocks queue behind others moves by a whole Viterbi block (16,443 cycles) or a transform (4,194
cycles) when the service order changes, so every window is narrower than one place in either queue. The rslimits
case is the widest, because the held cycles widen only the latest bound and its random ready delays the codewords
by up to 1,000 cycles beyond the earliest.

3 Checks seen to fail
=====================

Each new check was seen to fail on a bad input, as listed below.

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - Survivor 9 of the 1.3 draw (FFT yield condition inverted), planted by sed and replayed from the sign-off's
       mutated netlist with ``+signoff_mutant=9``
     - workload, resets, rslimits and mains fail the output time. In workload, phase 1's codeword 0 leaves 16,381
       cycles before its earliest and phase 0's codeword 0 32,445 cycles after its latest.
   * - Survivor 105 (phase 0's profile update stuck), replayed with ``+signoff_mutant=105``
     - crossings fails with 20 byte errors on phase 0, the first at cycle 2,221,509.
   * - Model of crossing_reject with the profile held at CLIP_LEVEL, with the late pulse ignored, and with the late
       restart ending slot 0 (``model/check.py --clip-only``, ``--late-pulse``)
     - Each leaves the named frames uncorrectable.
   * - Latency case without timing.mem
     - BENCH FAIL: case files
   * - Latency case with the earliest cycle of codeword 0 raised by 100
     - BENCH FAIL: the codeword leaves 83 cycles before its earliest
   * - Demapper phase order reversed among phases in a frame (rx_frame_ctrl)
     - Not seen. No case has two in-frame demapper jobs waiting at once. Listed as an escape (weakness W15).

4 Not checked
=============

The skip of a codeword after a reset or a park is coded but did not occur in any run. The bounds at ACS_UNITS = 16
were computed by the model but not run. A Viterbi decoder that takes the lowest waiting phase was not planted; the
bounds of low_snr put it about 16,000 cycles outside the window.
