.. ------------------------------------------------------------------
.. w11_levels.rst
.. Cause and fix of weakness W11, DQPSK at low input level
.. ------------------------------------------------------------------

==========================================
Weakness W11: DQPSK at low input level
==========================================

Sections 1 to 4 trace the cause on the model of release 1.0 (commit 9888110). Sections 5 to 10 record the fix of
release 1.2 and its runs.

1 Question
==========

While case dropped_flags was written, a DQPSK frame at 0.85 of CLIP_LEVEL 480 (the case generator scales each
frame so that its highest data-symbol sample is that fraction of CLIP_LEVEL) decoded with 124 wrong bytes on a
channel without impulses, and the same frame at 0.95 decoded clean. The case now sends it at 0.95 (weakness W11).
The cause was traced stage by stage in the receiver model and checked on the RTL.

2 Runs
======

``model/levels.py`` sends one single-block frame on phase 1 (the noise, payload and sequence number of
dropped_flags' phase 1, sync at position 37, 30 dB, no impulses) through the model and prints, per setting, the
frame's peak over its carrier amplitude, the carrier amplitude in LSB, the derotation gain g = abs(R) / 1024, the
median noise estimate N at use, the share of soft values equal to 0, the hard-decision errors against the sent
positions and the wrong payload bytes. The figures of sections 3 and 4 came from the model of release 1.0 (commit
9888110), run as below. With the model of release 1.2 the same commands give them with ``--release 1.1``.

.. code-block:: text

   python3 model/levels.py                                        # 3 modulations, CLIP_LEVEL 480 and 1600
   python3 model/levels.py --clip-level 1600 --carrier 4 5 6 7 8 10 12 14 16 \
       --noise-init 64 32 16 --gain 0.5                           # g held at its worst case
   python3 model/levels.py --modulation dqpsk --clip-level 480 --noise-init 16 32
   python3 model/levels.py --check-cases --noise-init 16

Each sweep takes a few seconds. The sweeps were kept to these points, which bound the cause.

3 Stage by stage
================

The DQPSK frame at CLIP_LEVEL 480 and NOISE_INIT 64, at three levels:

.. list-table:: Levels at each stage, DQPSK probe frame
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - 0.80
     - 0.85
     - 0.95
   * - Carrier amplitude (LSB)
     - 9.6
     - 10.2
     - 11.4
   * - Largest sample, samples clipped
     - 411, 0
     - 436, 0
     - 485, 1
   * - Median bin magnitude abs(X)
     - 38.6
     - 41.0
     - 45.9
   * - Median product abs(z)
     - 23.3
     - 26.2
     - 32.7
   * - Derotation gain g
     - 1.13
     - 0.64
     - 0.80
   * - Median metric abs(m) after derotation
     - 18
     - 12
     - 18
   * - Median N, weighting shift
     - 56, 4
     - 56, 4
     - 56, 4
   * - Soft values -2 / -1 / 0 / +1
     - 1617 / 403 / 589 / 1567
     - 52 / 1968 / 2123 / 33
     - 1637 / 383 / 538 / 1618
   * - Hard-decision errors
     - 0
     - 0
     - 0
   * - Wrong payload bytes
     - 0
     - 114
     - 0

The front end neither clips nor blanks the data, the FFT gives the bin of about 4a that the specification states,
with rounding far below the channel's noise, and no product or metric comes near saturation. Every hard decision
is right at all three levels. The frame fails in the weighting: N is still at 56, near NOISE_INIT, because each slot
has seen only one or two data symbols, so the shift is 4, and at 0.85 the median metric of 12 falls below 16. The
arithmetic shift then gives 0 for a positive metric and -1 for a negative one, half of the soft values are 0, and
the Viterbi decoder cannot tell the paths apart. The level is not monotonic in the outcome because g is not: only
the larger part of R is normalised into 512 to 1,023, so g follows the re-sync correlation's magnitude and angle
and lies anywhere from 0.5 to 1.42. At 0.80 the re-sync symbol happened to give g = 1.13.

The DQPSK frame has small carriers for its level because the last data symbol of each DQPSK block carries 80
padding positions sent as 0 (specification, section 2.6): 40 carriers stepped by 45 degrees each, which add in
phase to a peak of 40 times the carrier amplitude, against 21.5 for the DBPSK and 23.2 for the D8PSK frame. At the
same level a DQPSK frame thus has about half the carrier amplitude of the others. The transmitter model sends what
the specification defines, and the case generator's scaling is by peak, as CLIP_LEVEL requires, so neither is at
fault.

4 Bounds
========

At its natural g, the first sweep decoded every DBPSK and D8PSK frame at CLIP_LEVEL 1600 and 480 from 0.5 to 1.0,
except D8PSK at 0.5 of 480 (10.3 LSB, 24 wrong bytes). DQPSK decoded every level at 1600. At 480 it failed at 0.50,
0.60, 0.70 and 0.85 (6.0 to 10.2 LSB, 114 to 141 wrong bytes) and decoded at 0.80, 0.90, 0.95 and 1.0.

With g held at 0.5, the smallest carrier amplitude that decoded without a wrong byte, with every larger one swept
also clean, was:

.. list-table:: Smallest clean carrier amplitude (LSB) at g = 0.5
   :header-rows: 1
   :widths: 25 25 25 25

   * - NOISE_INIT
     - DBPSK
     - DQPSK
     - D8PSK
   * - 64
     - 12
     - 14
     - 14
   * - 32
     - 8
     - 10
     - 10
   * - 16
     - 6
     - 7
     - 7

This matches the metric bound. For DQPSK a metric of 0.71 g a^2 / 4 reaches 16 at g = 0.5 for a = 13.5 LSB. Below
about 8 LSB the channel model's noise floor of 10 LSB also gives hard-decision errors in D8PSK. The DQPSK frame at
CLIP_LEVEL 480 with NOISE_INIT 16 or 32 decoded at 0.70 and above (32) and at every level from 0.50 (16). The
specification's section 9.9 takes these figures and turns them into frame peaks over CLIP_LEVEL.

5 Rule of release 1.2
=====================

The first DATA update of each slot after a fill takes the running level A of the symbol's own errors, formed
across the carriers in ascending order from the stored estimate, where A is below the filtered step N_f
(specification 3.4). The candidate that release 1.0 named, the error n of each carrier alone, was tried first with
three other forms in the model of this change. The experiments ran in scratch scripts beside ``model/rx.py``, not
committed, on the probe frames of section 4, on every bench case and on random frames at 5 dB (DQPSK, 24 or 40
frames a phase, grids at 0 and +-20 or +-36 samples).

.. list-table:: First-update rules tried in the model
   :header-rows: 1
   :widths: 30 18 18 34

   * - Rule
     - W11 frame (0.85 of 480)
     - mains50 P2
     - Random DQPSK frames at 5 dB, grid on
   * - N_f for every update (release 1.1)
     - 114 wrong bytes
     - 7 corrected
     - 23 of 40
   * - n of the carrier
     - clean at every level
     - uncorrectable
     - 1 of 40
   * - n clamped to NOISE_INIT / 4 to N_f
     - clean from 0.6
     - 7 corrected
     - 8 of 24 (1.1: 17 of 24)
   * - Half step, N + ((n - N) >>> 1)
     - 7 wrong bytes
     - 7 corrected
     - not run
   * - A without the limit of N_f
     - clean at every level
     - uncorrectable
     - 18 of 24 (1.1: 17 of 24)
   * - min(A, N_f), taken
     - clean at every level
     - 8 corrected
     - 26 of 40

One symbol's error on one carrier is a poor estimate of that carrier's noise: it ranges over a factor of ten at
a given noise level, so the carriers get random weights, and at 5 dB the frame decodes worse than with the equal
weights of NOISE_INIT. The level across the carriers gives the slot's noise without that spread, and the limit
of N_f keeps an impulse or a clipped carrier from raising the estimates.

6 Levels against release 1.1
============================

The runs below use ``model/levels.py`` of this record's commit, with ``--release 1.1`` for the old rule.

.. code-block:: text

   python3 model/levels.py [--release 1.1]
   python3 model/levels.py [--release 1.1] --clip-level 1600 --carrier 4 5 6 7 8 10 12 14 16 \
       --noise-init 64 32 16 4095 --gain 0.5
   python3 model/levels.py --random 40 --modulation dqpsk d8psk --snr 5 7 --processes 4
   python3 model/levels.py --random 40 --modulation d8psk --snr 9 20 30 --offset 0 40 -40 --processes 4
   python3 model/levels.py --case-seeds mains50 40 [--noise-init 16] --processes 4
   python3 model/levels.py --case-seeds mains60 40 --processes 4

At their natural g, every probe frame of the first sweep decodes with 1.2's rule: DBPSK, DQPSK and D8PSK at 0.5 to
1.0 of CLIP_LEVEL 480 and 1,600. With 1.1's rule the DQPSK frame at CLIP_LEVEL 480 lost 141, 141, 127 and 114 bytes
at 0.5, 0.6, 0.7 and 0.85, and the D8PSK frame 24 bytes at 0.5. The median N at use is 0 to 4 at CLIP_LEVEL 480 and
2 to 35 at 1,600, where 1.1 kept it at 56 to 59.

With g held at 0.5, the smallest carrier amplitude that decoded without a wrong byte, with every larger one swept
also clean, was:

.. list-table:: Smallest clean carrier amplitude (LSB) at g = 0.5, release 1.1 and 1.2
   :header-rows: 1
   :widths: 25 25 25 25

   * - NOISE_INIT
     - DBPSK
     - DQPSK
     - D8PSK
   * - 64
     - 12 and 4 or less
     - 14 and 4 or less
     - 14 and 5
   * - 32
     - 8 and 4 or less
     - 10 and 4 or less
     - 10 and 5
   * - 16
     - 6 and 4 or less
     - 7 and 4 or less
     - 7 and 5
   * - 4,095
     - over 24 and 4 or less
     - over 8 and 4 or less
     - not run and 6

Random frames, one a phase with its own payload, each decoded under both rules (frames decoded without a wrong
byte, of 40):

.. list-table:: Random frames at 50 Hz
   :header-rows: 1
   :widths: 20 10 10 20 20 20

   * - Modulation
     - SNR (dB)
     - Rule
     - Grid 0
     - Grid +20 or +40
     - Grid -20 or -40
   * - DQPSK
     - 5
     - 1.1, 1.2
     - 23, 26
     - 26, 28
     - 32, 31
   * - DQPSK
     - 7
     - 1.1, 1.2
     - 40, 40
     - 40, 40
     - 40, 40
   * - D8PSK
     - 9
     - 1.1, 1.2
     - 32, 32
     - 0, 0 (+40)
     - 0, 0 (-40)
   * - D8PSK
     - 20
     - 1.1, 1.2
     - 40, 40
     - 12, 11 (+40)
     - 19, 19 (-40)
   * - D8PSK
     - 30
     - 1.1, 1.2
     - 40, 40
     - 21, 19 (+40)
     - 28, 24 (-40)

D8PSK decoded no frame at 5 and 7 dB under either rule. On the grid the new rule lost no frame that 1.1 decoded in
any bin. With the grid 40 samples outside the prefix it lost up to 4 of 40 at 30 dB, because the error of a
carrier there follows the data of the symbol before, and the lower first estimate gives those symbols more weight
(weakness W12). The bench cases with that grid, run over 40 noise seeds:

.. list-table:: Uncorrectable codewords of phase 2 over noise seeds 1 to 40
   :header-rows: 1
   :widths: 30 15 15 40

   * - Case
     - 1.1
     - 1.2
     - Seeds that differ
   * - mains50 (grid +40)
     - 22
     - 23
     - 4 and 23 decoded by 1.2 only, 17, 19 and 29 by 1.1 only
   * - mains60 (grid -40)
     - 12
     - 14
     - 1 decoded by 1.2 only, 6, 13 and 31 by 1.1 only
   * - mains50 at NOISE_INIT 16
     - 33
     - 33
     - none

Phases 0 and 1 of both cases decoded at every seed under both rules. The seed of the bench cases is 1.

7 Bench cases
=============

``model/gen_cases.py`` of this record's commit regenerated every case. The stimulus of every case stays as it was
except where the W11 test was added (``git diff`` of tests/cases against v1.1):

.. list-table:: Cases whose files changed
   :header-rows: 1
   :widths: 20 30 50

   * - Case
     - Files
     - Cause
   * - dropped_flags
     - afe2, expect, params
     - P2 was idle noise and now carries the W11 frame: the DQPSK frame of section 3 at 0.85 of CLIP_LEVEL 480,
       NOISE_INIT 64, first frame after the fill. 1.1's model leaves it uncorrectable, 1.2 decodes it clean.
   * - erasure_limit
     - afe1, afe2, expect, params
     - P1 and P2 were idle noise and now carry weaker first frames: D8PSK at 0.4 (8.3 LSB) and DQPSK at 0.6
       (7.2 LSB) of CLIP_LEVEL 480. Both are uncorrectable under 1.1 and clean under 1.2. P0 and the length are
       unchanged.
   * - mains60
     - expect, params
     - P2 (grid -40) becomes correctable (5 bytes corrected), so the uncorrectable count falls from 1 to 0
   * - low_snr
     - expect
     - All three codewords stay uncorrectable, and their bytes follow the new soft values
   * - mains50
     - none
     - P2 stays correctable, with 8 bytes corrected against 7

The review of release 1.0 predicted, for the candidate of n alone, that mains50 P2 becomes uncorrectable. The rule
taken keeps it, so mains50 does not change. The other eight cases keep their expected outputs, and
``python3 model/check.py`` passes all 13.

The bench plays dropped_flags and erasure_limit in its rslimits run. On the RTL of v1.1 with this commit's bench
and cases (the simulator at two threads, outside the sign-off), the rslimits run fails in erasure_limit and the
dropped_flags case alone fails on P2:

.. code-block:: text

   case erasure_limit: 15150 samples, expected bytes 239 239 239
   ERROR cycle 3313651: phase 1 byte 2: 64, expected 62
   BENCH FAIL: 20 errors in rslimits
   case dropped_flags: 21350 samples, expected bytes 239 239 239
   ERROR cycle 2147996: phase 2 byte 5: 22, expected 24
   BENCH FAIL: 20 errors in case=dropped_flags

On the RTL of release 1.2 both runs pass, and the sign-off's bench check passed all eight runs
(``signoff run --only lock,design,bench``, 44 s, and the whole sign-off runs of runs/rebuild_1_2.rst).

8 Outputs against release 1.1
=============================

``make port-trace`` (reference v1.1) runs every bench run on the RTL of v1.1 and of the work tree with this
commit's bench and cases. Six runs give the same outputs cycle for cycle. The rslimits and mains runs fail on the
reference, because their cases now expect 1.2's outputs:

.. code-block:: text

   modulations  PASS      PASS      same: clk 1998990 tck 0 unknown 0 bytes 1276 digest 2d7f8b66958f33dd ...
   resets       PASS      PASS      same: clk 1959176 tck 450 unknown 0 bytes 1021 digest ff950007f3fb7745 ...
   rslimits     FAIL      PASS      bench run failed or gave no trace: clk 5657974 ... bytes 2567 ...
   mains        FAIL      PASS      bench run failed or gave no trace: clk 3204803 ... bytes 2358 ...

The same script with the rule switched off in the work copy (``noise_first &&`` replaced by ``1'b0 &&``,
commit 42b9aa0) gave the reference's trace in both runs, to the failing cycle and the digest (rslimits ends at
cycle 3313688 with 1,083 bytes, mains at 3169214 with 1,641), so the rule is the only cause of the differences.
That commit also held the demapper clock-gate change of weakness W13, which moved the resets run (1,024 bytes in
place of 1,021) and was withdrawn for that reason (commit 2069d3e). The final RTL gives the reference's resets run.

9 Cost in the RTL
=================

Only rx_demapper changed. In the synthesis that keeps every module (``make area``), it has 8,146 cells and 779
registers against 7,823 and 765 in release 1.1 (106,528 um2 against 102,559). The flat synthesis of the block gives
35,027 cells against 34,901 (sign-off size check). The DATA job keeps its 383 cycles and 30 noise-map accesses, and the bench's latency
run measures 19,340 cycles as before. The new path from the error register through both steps, the compare and the
multiplexer into the weighting shift has +0.972 ns at the slow corner in func mode on the routed layout of release
1.2 (``scripts/worst_paths.tcl`` settings, the flow's extracted parasitics), against +0.928 ns for the same
endpoint in release 1.1.

10 Not run
==========

The sweeps use one noise seed a level except the random frames and the case seeds above. Levels under impulses,
frames after the first, and 60 Hz outside mains60 were not swept. The gain bound rests on g held at 0.5 in the
model, which the RTL cannot be set to. The rules that were not taken ran only in the scratch experiments named in
section 5.
