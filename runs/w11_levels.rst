.. ------------------------------------------------------------------
.. w11_levels.rst
.. Cause of weakness W11, DQPSK at low input level
.. ------------------------------------------------------------------

==========================================
Weakness W11: DQPSK at low input level
==========================================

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
positions and the wrong payload bytes. The figures below come from the model of this record's commit, run as:

.. code-block:: text

   python3 model/levels.py                                        # 3 modulations, CLIP_LEVEL 480 and 1600
   python3 model/levels.py --clip-level 1600 --carrier 4 5 6 7 8 10 12 14 16 \
       --noise-init 64 32 16 --gain 0.5                           # g held at its worst case
   python3 model/levels.py --modulation dqpsk --clip-level 480 --noise-init 16 32
   python3 model/levels.py --candidate                            # fix candidate, section 5
   python3 model/levels.py --check-cases [--candidate | --noise-init 16]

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

5 RTL and fix candidate
=======================

``levels.py --case`` wrote the 0.85 frame as a bench case whose expected output is the model's (uncorrectable,
114 wrong bytes), and the same frame with NOISE_INIT 16 (clean). The bench played both on the RTL of commit
9888110 in the simulator (``+test=case=NAME``, two threads, about 58 s each), outside tests/cases:

.. code-block:: text

   case levels_dqpsk_085: 21350 samples, expected bytes 0 239 0
   case=levels_dqpsk_085: 2138973 cycles
   BENCH PASS
   case levels_dqpsk_085_init16: 21350 samples, expected bytes 0 239 0
   BENCH PASS

The RTL gives the model's 114 wrong bytes and its uncorrectable count, so the cause is in the receiver as
specified, and model and RTL would change together. No RTL change goes into release 1.0. The candidate for the
next release lets the first DATA update of each slot after a fill take the measured error as N in place of one
eighth of the step from NOISE_INIT (``--candidate``). A DATA job updates every carrier of its slot, so one flag a
slot serves (96 flops, or one of the unused bits 63 to 60 of each noise-map word), with a 12-bit multiplexer ahead
of the write-back. In the model it decoded every point of the first sweep. Played through every bench case in the
model, it leaves 10 of 13 cases' expected outputs as they are and changes the model-derived ones of low_snr,
mains50 and mains60: phase 2 of mains50, whose grid lies 40 samples off, becomes uncorrectable, and phase 2 of
mains60 becomes correctable. NOISE_INIT 16 as a reset value changes the same three cases in the same direction.

6 Not run
=========

The candidate was not written in RTL, and no area or timing figure exists for it beyond the estimate above. Frames
after the first, whose slots have moved N toward the measured error, were not swept, nor were levels under
impulses, at 60 Hz or at other signal-to-noise ratios. The gain bound rests on g held at 0.5 in the model, which
the RTL cannot be set to.
