.. ------------------------------------------------------------------
.. bench_time.rst
.. Run time of the testbench runs
.. ------------------------------------------------------------------

==================
Testbench run time
==================

The sign-off command asks for all runs of the testbench to take under 40 s together, because gate simulation and
the mutants check repeat them many times. Each run was timed from a build with the sign-off's simulator options,
four runs at a time, and the time of each was compared with its simulated cycles.

1. Cost of a cycle
==================

A simulated cycle costs about 1.9 us on an idle machine whether the block decodes frames or idles, and 2.5 to
2.8 us with four runs side by side. The config run, with no samples, takes 1.95 us a cycle and the latency run
1.96 us. A profile of the latency run puts about 85% of the time in the evaluation of the block and its gated clock
domains, and 11% in the scheduling of the bench's clock and waits, which every timed bench needs. The run time
therefore follows the number of cycles, and almost all cycles are the sample streams of the cases, one sample every
100 cycles on each phase.

The cases hold no cycles that no check uses. The first crossing of phase 0 is at sample 101 to 103 in every case,
and the last expected byte of every case leaves within 0.5% of the case's last sample, or after it. No run plays a
frame twice. Back-to-back bad packets in the saturation step of the config run give the same cycle count, since the
configuration port already takes one packet every two cycles. A case is shortened only by dropping a frame, so the
cycles can be saved only where cases play side by side.

2. Growth with the RS decoder fixes
===================================

The rslimits run gained case adjacent_blanks (1.63 million cycles), and the tap run starts all five controllers
four more times (injected coupling fault, both inject bits, a clean run after them), with two March passes per
instance. This took the eight runs from 14,877,754 to 16,640,886 cycles, and from 43.7 s to 48.4 s in one paired
measurement. The fix of the 16-flag decoding then added case sixteen_flags to the rslimits run, which alone takes
2,138,974 cycles (5.3 s on its own).

3. Single-phase cases merged
============================

Cases adjacent_blanks and sixteen_flags both used phase 0 only, left P1 and P2 idle and set the same registers
(CLIP_LEVEL 480, POSITIONS, ERASE_THRESHOLD and NOISE_INIT at reset). They are now one case, dropped_flags, with the
adjacent blanks on P0 and the sixteen flags on P1. Each phase keeps the noise seed, payload, sequence number and
carrier level that it had as a case of its own, so the sample file of P0 equals that of adjacent_blanks up to its
last sample and the sample file of P1 equals that of sixteen_flags. The expected bytes are those of both cases, the
second with phase 1 in its tuser, and FRAMES 0 and FRAMES 1 must both read 1. The case takes the length of
sixteen_flags (21,350 samples), so the adjacent blanks take no cycles of their own.

Case erasure_limit cannot join them. It runs at 60 Hz with POSITIONS 32 and ERASE_THRESHOLD 5, which are registers
of the whole block, and the other 60 Hz case (mains60) already has a frame on every phase. The remaining runs use
three phases in every case, and the latency run must keep P1 and P2 idle because its bound holds without contention
between phases.

The table below gives the cycles of each run before and after, and two paired timings taken one right after the
other (load average 1.6 to 1.9 of 15 cores, no other builds). Before is the bench without sixteen_flags. The runs
whose cycles did not change show how much the figures move from one minute to the next.

.. list-table:: Run time before and after the merge
   :header-rows: 1
   :widths: 14 14 14 10 10 10 10

   * - Run
     - Cycles before
     - Cycles after
     - Before 1 (s)
     - After 1 (s)
     - Before 2 (s)
     - After 2 (s)
   * - modulations
     - 1,998,991
     - 1,998,991
     - 5.5
     - 7.6
     - 6.0
     - 5.5
   * - workload
     - 2,586,421
     - 2,586,421
     - 6.9
     - 8.4
     - 7.8
     - 6.3
   * - latency
     - 1,329,072
     - 1,329,072
     - 3.3
     - 4.8
     - 3.9
     - 3.6
   * - resets
     - 1,959,176
     - 1,959,176
     - 5.2
     - 6.8
     - 6.1
     - 5.0
   * - rslimits
     - 5,126,039
     - 5,635,977
     - 14.0
     - 15.5
     - 13.1
     - 14.5
   * - mains
     - 3,204,806
     - 3,204,806
     - 9.7
     - 10.3
     - 9.4
     - 8.9
   * - config
     - 232,535
     - 232,535
     - 0.7
     - 0.7
     - 0.8
     - 0.7
   * - tap
     - 203,846
     - 203,846
     - 0.5
     - 0.6
     - 0.7
     - 0.6
   * - total
     - 16,640,886
     - 17,150,824
     - 45.7
     - 54.5
     - 47.8
     - 45.1

With sixteen_flags as a case of its own, the rslimits run would take 7,265,013 cycles and the bench 18,779,860. The
merge saves 1,629,036 cycles (8.7%) against that, and the bench is 3.1% longer than before the R26 fix.

4. Sign-off figures
===================

The sign-off's bench check passed all eight runs after the merge:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 46 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_overrun_symbols=0 bench_latency_cycles=19340

It was run as ``signoff run --only bench -j 4`` at a load average of 1.6 to 1.9, with rtl_simulation_s at 44.9 s.
The model check (``python3 model/check.py``) passes all 13 cases.

5. Open points
==============

The bench took 45 to 55 s in every measurement of this change, at a load average under 2, so it is not under
40 s, and the merge does not reach a saving of a third.
No check or frame was dropped, and no pair of the remaining cases can play side by side without changing a register
of the whole block or a frame of one of them. A shorter bench needs fewer frames or fewer half cycles of impulse
learning, which changes what the runs check. The bistpower run (32,658 cycles, 0.07 s) is not among the bench's
runs, and a separate sign-off configuration runs it for BIST power. Cases crossing_reject, d8psk_clean and
header_impulse belong to no run.

In run signoff-1.1 of release 1.1 the bench runs took 47 s in all, beside the ECO's sign-off run, against 58 to
66 s in the release runs of 1.0. The figure stays over 40 s. In the release runs of 1.1 (runs/release_1_1.rst) the
bench runs took 48 s in release-frozen-1.1, 55 s in release-eco-1.1 and 63 s in the ``make signoff`` run, each
beside another sign-off run for part of its time.

In release 1.2 the bench gained no step: no test at the ports killed a surviving mutant (runs/mutants.rst), and the
W11 frames went into idle phases of dropped_flags and erasure_limit, which the rslimits run already plays, so the
simulated cycles rose by 0.1% (17,172,817 against 17,150,820, all in rslimits). The bench runs took 65 s in all in
runs signoff-1.2 and signoff-eco-1.2, which ran side by side on 14 of the machine's 15 cores, and 59 and 50 s in the
two sign-offs of release-signoff-1.2. In the release runs release-frozen-1.2 and release-eco-1.2 they took 36.6 and
38.8 s, under 40 s for the first time, each beside one other sign-off run (runs/release_1_2.rst). The figure follows
the load: the guidance is met in the release runs, and not in runs made beside a whole second sign-off.

In release 1.3 the bench and its cases are locked as released in 1.2, so the runs simulate the same cycles, but the
RTL holds 74 clock gates in place of 10, each a kit latch cell with a gated clock of its own behind it. Run alone on a quiet machine (load average 0.3), one after the other on the same day, the sign-off's bench check gave:

.. list-table:: Bench time alone, sign-off ``--only bench``
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - RTL
     - Bench runs in all
   * - bench-alone-1.2
     - v1.2
     - 33.5 s
   * - bench-alone-1.3
     - commit ca2b1aa
     - 83.2 s

The bench is 2.5 times slower with the bank gates; how the simulator's time divides among them was not analysed. In the whole sign-offs of 1.3 the runs took 98 s beside the other
level's sign-off and 68 s beside the BIST-power run. The figure stays over 40 s and is listed as open; no change of
the bench or of the gates was tried for it in this release.

6. Blanking frames and crossing_reject in a run
===============================================

Case crossing_reject now plays in a run of its own (``crossings``), and every phase of it carries a frame in its
second half cycle whose data symbols 0, 5, 9 and 15 are blanked by learned impulses. The codeword decodes with 8
flags, and clipping alone would leave it uncorrectable (specification section 9.8). These frames end before the
fourth crossing of their phase, so the case keeps its length of 40,250 samples and the three frames take no cycles
of their own. CLIP_LEVEL is 480 in the whole case, which changes the carrier amplitude of the P0 frame across the
rejected crossing but none of the crossing rules. Cases d8psk_clean and header_impulse were removed, because the
modulations and workload runs cover their rules (tests/cases/README.rst). The other case files are unchanged.

A run of its own was chosen over adding the case to the mains run, because the cycles are the same either way and
four runs side by side then take less time than one run of 7.2 million cycles. The table below gives the cycles of
each run from the sign-off's bench check before and after the change.

.. list-table:: Cycles per run
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Cycles before
     - Cycles after
   * - modulations
     - 1,998,991
     - 1,998,991
   * - workload
     - 2,586,421
     - 2,586,421
   * - latency
     - 1,329,072
     - 1,329,072
   * - resets
     - 1,959,176
     - 1,959,176
   * - rslimits
     - 5,657,974
     - 5,657,974
   * - mains
     - 3,204,806
     - 3,204,806
   * - crossings
     -
     - 4,028,748
   * - config
     - 232,535
     - 232,535
   * - tap
     - 203,846
     - 203,846
   * - total
     - 17,172,821
     - 21,201,569

The runs took 71 s in all before and 81 s after, in two ``signoff run --only design,bench -j 4`` runs on a shared
machine, so the bench grows by 23% in cycles and stays over 40 s. Playing header_impulse (19,250 samples) and a
case of its own for the blanked frames in runs would have added about 1.9 and 2.2 million cycles more, as estimated
from their sample counts.

7. Crossing rules and block order in the cases
==============================================

The phase 1 and phase 2 crossings of case crossing_reject reached no byte. The late pulse of phase 1 came 99
samples before the case ended, and neither idle phase held a frame across its fourth crossing, so a front end that
ignores a late pulse gave the same bytes and counters. Phase 1 now starts with phase 0 at sample 101, its fourth
pulse comes 200 samples after the flywheel restart, and a D8PSK frame at position 27 crosses it with nine data
symbols after the re-sync. The phase 2 pulse now comes 200 samples early, and a frame at position 26 crosses it.
The model loses the phase 1 frame when the late pulse is ignored (uncorrectable, 138 wrong bytes) and when the late
restart ends slot 0 (uncorrectable, 11 wrong bytes), as ``model/check.py --late-pulse`` shows. The case keeps its
40,250 samples. tests/cases/README.rst lists the rule that each frame depends on.

In case low_snr the three blocks finished in phase order, so the Viterbi decoder never chose between waiting blocks
against that order. The first crossings are now at samples 31 (phase 2), 32 (phase 1) and 101 (phase 0). Phase 2's
block goes first, and the blocks of phases 1 and 0 wait behind it in that order. Crossings at samples 101, 102 and
103 were tried first, and gave the order 2, 0, 1, in which the first finished block is also the lowest phase. The
expected bytes of phases 1 and 2 changed (237 and 233 of 239), because their frames now meet other noise samples.
All three codewords stay uncorrectable, and phase 0's bytes are unchanged.

The table below gives the cycles of the changed runs from the sign-off's bench check before and after.

.. list-table:: Cycles of the changed runs
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Cycles before
     - Cycles after
   * - mains
     - 3,204,806
     - 3,197,807
   * - crossings
     - 4,028,748
     - 4,028,748

The other runs kept their cycles, and all nine passed in 69 s in all. Mutant 105 of release 1.3 still fails the
crossings run on phase 0 (20 byte errors from cycle 2,221,509). The bench compares the bytes of each phase on its
own, so the order of the blocks is seen only in the output timing.
