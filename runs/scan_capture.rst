.. ------------------------------------------------------------------
.. scan_capture.rst
.. Scan capture of the clock gate enables
.. ------------------------------------------------------------------

======================================
Scan capture of the clock gate enables
======================================

1 Check
=======

``make scan-capture`` simulates the final netlist through the scan test sequence of specification 8.1 at 20 MHz:
test_mode at 1, trst_n at 0, the functional inputs constant (AFE inputs and the stream inputs 0, m_axis_tready 1),
a first load of zeros with rst_n low, then each pattern shifted in with scan_en at 1, one capture edge with scan_en
at 0, and the response shifted out while the next pattern goes in. The macros start in the state that memory BIST
and the noise-map refill leave (55...55 in every word, the refill word in the noise maps, the last BIST read at the
outputs), because the kit's models start as x.

The patterns are 160 in all: 96 pseudo-random fills (PRBS31, a seed per chain) and 64 sparse ones in which one bit
in eight is 1. The last sparse pattern also sets the flops listed in scripts/scan_capture_directed.txt, which put the
FFT at the end of its last stage. The sparse patterns bring the front ends' sequencer gates to a closed enable, which needs the sequencer at
rest and several flags low. The directed pattern opens the FFT's drain gate with registers behind it that load,
which random fills reach too seldom: in a trial of 512 random patterns the drain gate's enable was 1 in 13 captures
and no pattern detected it stuck at 0.

Each of the 74 gates' GATE pins is forced to 0 and to 1 in a run of its own (148 faults), and every unloaded bit is
compared with the fault-free run. The check fails on an unknown bit in the fault-free run, on an unknown compared
bit in a faulty run, and on a fault that no pattern detects unless scripts/scan_capture_hold.txt lists it. A listed
fault must be excited in some capture (its enable at the other value) and change no bit, and a listed fault that
a pattern detects fails the check too.

2 Results
=========

Run scan-capture-1.5 on the final netlist of commit 72021d1 (the layout of signoff-1.5), 865 s at eight jobs
beside the run below:

.. code-block:: text

   scan chains: 5642 flops in 8 chains
   scan capture directed: pattern 159 (FFT end of transform) sets 16 flops
   scan capture: 74 clock gates, 148 faults, 160 patterns
   scan capture: fault-free run unloads 902720 bits, 69959 differ from the loaded patterns, 0 unknown, 0 masked
   scan capture: stuck-at-0 74 of 74 detected, patterns per fault min 1 median 59
   scan capture: stuck-at-1 57 of 74 detected, patterns per fault min 4 median 100
   scan capture: 131 of 148 faults detected, 17 hold-only, 0 undetected
   scan capture: pass

runs/scan_capture_faults.txt lists every fault with the patterns that detect it. The fewest are the FFT's drain gate
stuck at 0 (the directed pattern alone), the phase 0 profile gate and frame control's pending gate stuck at 0 (3
patterns each). The 17 hold-only faults were each excited in 3 (frame control's ctrl gate) to 126 captures without a
changed bit. Before the sparse and directed patterns, 128 random patterns left the three sequencer gates stuck at 1
unexcited (their enable never 0), and the drain gate stuck at 0 was detected on one netlist and not on another.

The same check on the final netlist of release 1.4 (``make scan-capture-bad``, run scan-capture-bad-1.5, 839 s)
fails as it must: no capture edge reaches a gate with its test enable low, so no fault is excited or detected.

.. code-block:: text

   scan capture: fault-free run unloads 902720 bits, 179478 differ from the loaded patterns, 0 unknown, 0 masked
   scan capture: stuck-at-0 0 of 74 detected
   scan capture: stuck-at-1 0 of 74 detected
   scan capture: 0 of 148 faults detected, 0 hold-only, 131 undetected
   scan capture: FAIL: 131 of 148 faults undetected

3 What stays open
=================

The 17 hold-only faults are enables stuck at 1 on gates whose registers all keep their hold condition
(specification 6), so the gate held open clocks each register to the value it holds. The check shows this for the
states its patterns reach, and the RTL was read for the front end's sample gate, the output stream's beat gate and
frame control's buffer, queue and ctrl gates, and in the plan's review for the FFT's drain and job gates. No proof covers every state: an equivalence run of a module against a
copy with the gate removed was tried, and the equivalence tool did not pair a clock gate with the enable it stands
for. They stay in weakness W14.

Stuck-at coverage of the whole netlist is not measured, because no ATPG tool is available; this check covers the 148
gate enable faults only. The run takes about 14 minutes at eight jobs, so it runs in ``make checks`` within ``make
signoff`` and not in CI, which has neither the final netlist nor the time.

4 Layout of 1.6
===============

On the final netlist of the 1.6 layout (commit 27ca0f3) the chains hold 5,652 flops, and no capture of the 160
patterns reached frame control's control gate with its enable at 0. Its listed hold-only fault was then never
excited, and the check failed as it must (run scan-capture-1.6a):

.. code-block:: text

   scan capture: 131 of 148 faults detected, 16 hold-only, 0 undetected
   scan capture: FAIL: u_frame_ctrl.u_ctrl_gate.u_cell stuck at 1 is listed as hold-only and never excited

The gate closes only in RUN with no park request, fill request or NOISE_INIT write, ten flops that none of the random
or sparse fills of the new chain order set together. A second directed pattern in scripts/scan_capture_directed.txt sets them
on the last sparse pattern, and the check passes with every count of release 1.5 (run scan-capture-1.6, 1,198 s at
eight jobs beside the two whole sign-offs):

.. code-block:: text

   scan capture directed: pattern 158 (FFT end of transform) sets 16 flops
   scan capture directed: pattern 159 (frame control running) sets 10 flops
   scan capture: fault-free run unloads 904320 bits, 67244 differ from the loaded patterns, 0 unknown, 0 masked
   scan capture: hold-only u_frame_ctrl.u_ctrl_gate.u_cell stuck at 1, excited in 1 of 160 captures, no bit changed
   scan capture: 131 of 148 faults detected, 17 hold-only, 0 undetected
   scan capture: pass
