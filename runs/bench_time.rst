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

8. Cost of the bank gates in simulation
=======================================

With the bench and cases of release 1.2, the runs on the RTL of release 1.3 simulate 17,172,821 cycles. The sign-off's bench check was repeated alone on the RTL of release 1.3 and of v1.2, one right after the
other, with four runs side by side and no other simulation or build on the machine (load average 0.1 before bench-0
and bench-3 and at most 1.8 during the runs, of 15 cores). The figure of bench-alone-1.3 was not reproduced, and the
ratio between the releases is 2.1 rather than 2.5.

.. list-table:: Bench time alone, sign-off ``--only design,bench -j 4``
   :header-rows: 1
   :widths: 20 20 20 20

   * - Run
     - RTL
     - Bench runs in all
     - Per cycle
   * - bench-0
     - v1.3
     - 54.3 s
     - 3.16 us
   * - bench-3
     - v1.3
     - 54.7 s
     - 3.18 us
   * - bench-v12b
     - v1.2
     - 26.4 s
     - 1.54 us

8.1 Cost of a cycle
-------------------

The latency run (1,329,072 cycles) was built with the sign-off's simulator options and profiled with perf on both
releases, once more from a build with ``--prof-cfuncs`` that names the source line of each function, and counted
with uprobes on the scheduler's functions. It takes 3.17 us a cycle on 1.3 and 1.48 us on 1.2 in the sign-off. The
table below splits that time by the part of the simulator's schedule, from the shares of the perf profile.

.. list-table:: Latency run, us per simulated cycle
   :header-rows: 1
   :widths: 50 15 15 15

   * - Part
     - v1.2
     - v1.3
     - Growth
   * - Active region (register processes, latch cells, clock logic)
     - 0.63
     - 1.61
     - 0.98
   * - NBA region (register updates, combinational logic)
     - 0.46
     - 0.83
     - 0.37
   * - Trigger evaluation
     - 0.14
     - 0.45
     - 0.31
   * - Bench scheduling (clock generator, waits, process resumes)
     - 0.19
     - 0.20
     - 0.01
   * - Evaluation loop and the rest
     - 0.07
     - 0.07
     - 0.00
   * - Total
     - 1.48
     - 3.17
     - 1.69

Both releases evaluate a cycle in the same steps, so the nested gates add no iterations. Each clock edge is one
evaluation with four trigger computations, two active passes and one NBA pass, and the counts are equal in the latency
run of both (10,632,600 trigger computations, 5,316,300 active passes and 2,658,150 NBA passes). The first active pass
resumes the bench's clock process and the second runs the edge. What grows is the work in each pass. The list of
triggers grows from 21 to 85 (74 of them gated clocks), and it is computed eight times a cycle. Every active pass
tests the trigger groups of all gated domains. Each latch cell is evaluated in both active passes and again in the NBA
pass, because its inputs come from the bench's clock process and from registers. One cell was called 1,254,953 times
in the 203,846 cycles of the tap run, so the 74 cells take about 444 evaluations a cycle, against about 60 for the 10
gates of release 1.2 at the same rate. In the ``--prof-cfuncs`` build the two lines of the cell model (its latch and
its AND) take 27.7% of the time against 4.5% in release 1.2.

The bench costs 0.20 us a cycle in both releases, and its waits add no evaluations (2,658,150 evaluations for
1,329,072 cycles). The growth therefore comes from the 64 added clock domains, through the triggers and guards of
the simulator's schedule and the kit cell's model at each edge.

8.2 Attempts
------------

The per-cycle processes at both edges were first folded into the clock process, so that one process drives the
clock, checks the streams and drives the inputs. The latency run took 4.74 to 5.07 s of user time against 4.73 to
4.87 s unchanged, in three paired runs. It also moves the order of the checker against the tasks that wait for
the same edge, so the runs changed their cycle counts (config 232,100 against 232,535, the other runs 1 to 41
cycles fewer). The change was dropped.

The clock gate wrapper was then written as a latch and an AND, so that the simulator would evaluate a plain latch
in place of the kit cell's model. The bench took 46.4 s in all (bench-4), 15% less than bench-3, but synthesis
stops at the latch of the first gate, because latches are kept out of the cell list and clock gates come only from
the kit cell. No netlist was written, so it cannot equal that of v1.3, and the change was dropped.

To size the share of the cell model alone, a copy of the sign-off's build took a falling-edge register and an AND
in place of the generated model. The latency run took 3.73 to 4.16 s of user time against 4.73 to 4.87 s, about
19% less. This is a measurement only, because the kit cell's model belongs to the sign-off.

The table below gives the sign-off figures of each run. The cycles are those of the unchanged bench.

.. list-table:: Sign-off bench check by attempt, seconds per run
   :header-rows: 1
   :widths: 16 12 12 12 12 12

   * - Run
     - bench-3
     - bench-1
     - bench-4
     - bench-v12b
     - Cycles
   * - RTL and bench
     - v1.3
     - folded processes
     - latch and AND
     - v1.2
     -
   * - modulations
     - 6.56
     - 7.94
     - 5.78
     - 3.10
     - 1,998,991
   * - workload
     - 8.40
     - 10.00
     - 7.29
     - 3.92
     - 2,586,421
   * - latency
     - 4.21
     - 5.00
     - 3.81
     - 1.96
     - 1,329,072
   * - resets
     - 6.42
     - 7.68
     - 5.65
     - 3.01
     - 1,959,176
   * - rslimits
     - 17.52
     - 19.68
     - 14.32
     - 8.67
     - 5,657,974
   * - mains
     - 10.11
     - 11.51
     - 8.34
     - 5.09
     - 3,204,806
   * - config
     - 0.78
     - 0.86
     - 0.63
     - 0.34
     - 232,535
   * - tap
     - 0.68
     - 0.80
     - 0.56
     - 0.30
     - 203,846
   * - total
     - 54.7
     - 63.5
     - 46.4
     - 26.4
     - 17,172,821

Run bench-1 shared the machine with another bench for part of its time (load average 1.4 at the start and 3.7 at
the end), so its figures are not comparable with the others. Its paired runs above are.

.. code-block:: text

   bench-3   PASS  bench        12 of 12 items passed, 41 s
               note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
   bench-4   PASS  bench        12 of 12 items passed, 37 s
               note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

8.3 Open points
---------------

The bench stays over 40 s at 54.7 s, and no change of this release is kept. What limits it is the number of gated
clock domains and the kit cell's model at each edge, which are set by the design, by the sign-off and by its
simulator options. The bench's own scheduling is 6% of the time. Even with the cheaper cell model of the
measurement above, the runs would take about 44 s, an estimate from the latency run. No third attempt was made,
because no change of the bench or of the RTL that keeps the netlist of v1.3 was found to reach the triggers or the
cell evaluations. Gate simulation, coverage and mutants were not run for any attempt.

9. Bench of release 1.4
=======================

The bench of release 1.4 plays nine runs of 21,194,570 cycles (sections 6 and 7, runs/bench_1_4.rst). Its output
time check adds no measurable time. Run alone on the quiet machine (load average 0.01 at the start), with four runs
side by side as before, the sign-off's bench check took 46 s and the runs 73 s in all (run bench-alone-1.4, commit
1f6478d). In the whole sign-offs signoff-1.4 and signoff-eco-1.4, side by side, the runs took 85 s and 83 s.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 46 s
           note: the runs took 73 s in all; over 40 s makes gatesim and mutants slow

The figure stays over 40 s and is listed as open. It follows from 23% more cycles than the bench of release 1.3
and from the cost of the bank gates of section 8, which no change within the rules reached. The mutants check took
42 and 54 minutes in the two whole sign-offs.

10. Bench of release 1.5
========================

Release 1.5 keeps the bench of release 1.4 and changes only the test enable of the clock gates, which is 0 in
every bench run. On the machine of run release-eco-1.5 (15 cores, slower than the machine of section 9) the
sign-off's bench check was run with nothing else running, on the working checkout (commit a3bdde6, the RTL of
release 1.5) and on a clone of v1.4, in turn (run bench-alone-1.5):

.. list-table:: Bench alone, release 1.5 against 1.4, one machine
   :header-rows: 1
   :widths: 30 35 35

   * - Jobs
     - 1.5: runs in all, check
     - 1.4: runs in all, check
   * - 8
     - 178 s, 112 s
     - 158 s, 95 s
   * - 8
     - 177 s
     - 148 s
   * - 4
     - 136 s, 100 s
     - 173 s, 111 s

The spread between repeats of the same bench (136 to 178 s for 1.5, 148 to 173 s for 1.4) is as large as the
difference between the releases, so these runs show no change of bench time from 1.4 to 1.5 beyond that spread. On this machine the
1.4 bench takes about twice its 73 s of section 9. In the whole sign-offs of release 1.5 on the earlier machine
the runs took 83 to 111 s, each beside other runs. The figure stays over 40 s and is listed as open.
