.. ------------------------------------------------------------------
.. power_recovery.rst
.. Power of release 1.2 and the plan of release 1.3
.. ------------------------------------------------------------------

============================================
Power of release 1.2 and the plan of release 1.3
============================================

1 Where the power goes
======================

Release 1.2 draws 24.1 mW at the peak workload in the sign-off's power check (typical corner, workload at
8.333 ns, run release-frozen-1.2). The classes below come from its power/instances.tsv, read by
``scripts/power_classes.py``.

.. list-table:: Power of release 1.2 by class, peak workload (release-frozen-1.2)
   :header-rows: 1
   :widths: 28 10 14 14 12 12

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - Registers
     - 6,030
     - 12.264
     - 0.109
     - 12.377
     - 51.3%
   * - Clock-tree buffers and wires
     - 1,019
     - 3.797
     - 3.748
     - 7.546
     - 31.3%
   * - Unit clock gates
     - 10
     - 0.024
     - 0.008
     - 0.032
     - 0.1%
   * - Combinational logic
     - 30,678
     - 0.179
     - 0.422
     - 0.604
     - 2.5%
   * - Other buffers
     - 6,890
     - 0.034
     - 0.146
     - 0.181
     - 0.8%
   * - Macros
     - 15
     - 3.277
     - 0.005
     - 3.284
     - 13.6%
   * - Fill, decap, taps, antenna and tie cells
     - 132,571
     - 0
     - 0
     - 0.084
     - 0.3%

Registers and the clock tree that reaches them take 82.6%. The library has no flip-flop with an enable, and a
scan flip-flop clocked at 120 MHz draws about 5.2 uW whether its value moves or not, so a register that holds
through a multiplexer costs as much as one that loads. The tree adds about 1.2 uW for each register it reaches.
Logic between registers draws little: the workload changes most data words seldom. The table below gives the
registers by unit.

.. list-table:: Register power of release 1.2 by unit, peak workload (release-frozen-1.2)
   :header-rows: 1
   :widths: 40 12 14 14

   * - Unit
     - Registers
     - Power (mW)
     - uW a register
   * - Front ends (three)
     - 1,536
     - 2.040
     - 1.33
   * - Configuration (u_config)
     - 303
     - 1.557
     - 5.14
   * - Frame control
     - 243
     - 1.093
     - 4.50
   * - FFT (unit gate open 40.4% of cycles)
     - 395
     - 1.010
     - 2.56
   * - SRAM wrappers (15), read registers and mode switch
     - 621
     - 2.842
     - 4.58
   * - BIST controllers (five)
     - 275
     - 1.441
     - 5.24
   * - Spare flip-flops (113 clusters of two)
     - 226
     - 1.169
     - 5.17
   * - Deinterleaver, output stream, symbol port, reset synchronizer
     - 116
     - 0.529
     - 4.56
   * - Viterbi decoder (unit gate open 7.6%)
     - 892
     - 0.330
     - 0.37
   * - RS decoder (unit gate open 7.7%)
     - 497
     - 0.195
     - 0.39
   * - Demapper (unit gate open 3.7%)
     - 779
     - 0.175
     - 0.22
   * - TAP and IJTAG network (tck stopped in the workload)
     - 147
     - 0
     - 0

The units behind the unit gates of specification 6 already draw little. Most of the register power is in units
that run on the ungated clock although they load seldom: configuration, frame control, the wrappers' read
registers, the BIST controllers, which never run in functional mode, and the spare flip-flops.

2 Register banks and their load
===============================

Section 2 lists each register bank of the units on the ungated clock and of the FFT, with its width and the
fraction of workload cycles on which it loads in release 1.2. The fraction was counted in the bench's workload run
(``+test=workload``, 2,586,421 cycles) from the load condition of each bank as written in the 1.2 RTL.

The table below lists the banks by unit. A bank is a group of registers of one unit that share one load condition.
Where a bank's registers load on different conditions, the fraction is that of their union.

.. list-table:: Register banks of release 1.2 and their load in the workload
   :header-rows: 1
   :widths: 22 44 10 12

   * - Unit
     - Bank
     - Bits
     - Load
   * - Front end (each phase)
     - AFE port registers (afe_data_q, afe_valid_q, afe_zc_q)
     - 14
     - every cycle
   * -
     - sample capture, sample_index, offset, position, slot, slot_count
     - 57
     - 2.0%
   * -
     - crossing tracking, period, window
     - 33
     - 3.0%
   * -
     - peak, symbol write and claim registers
     - 39
     - 1.0%
   * -
     - sequencer step, slot end, claim and write flags, pulses
     - 13
     - 10.0%
   * -
     - impulse profile (already behind its own gate)
     - 357
     - 0.003%
   * - FFT (share of all cycles; unit gate open 40.4%)
     - job: stage, butterfly, phase and buffer
     - 15
     - 10.4%
   * -
     - suspended job and done registers
     - 17
     - 0.08%
   * -
     - pipeline entries
     - 36
     - 20.2%
   * -
     - write data
     - 32
     - 20.2%
   * -
     - operands a, b, differences with the twiddle table, lower result
     - 164
     - 10.1% each
   * -
     - multiplier operands, partial products and sums, control
     - 131
     - every FFT cycle
   * - Frame control
     - symbol details, buffer states, pending job, frame state, Viterbi queue, control state
     - 178
     - 0.001% to 0.05%
   * -
     - job offer, pulses and checks
     - 65
     - every cycle
   * - Configuration
     - packet decode and response index
     - 27
     - 0.003%
   * -
     - 13 status counters
     - 208
     - up to 0.0001%
   * -
     - CONTROL and the configuration registers written with it, port_data, response_value, stream flags
     - 68
     - 0.002% (port_data and flags every cycle)
   * - Deinterleaver
     - incoming value and word packing
     - 46
     - 1.7% to 1.9%
   * -
     - state, pulses and read pipes
     - 26
     - most cycles
   * - Output stream
     - packet, source and beat registers
     - 28
     - 0.11%
   * - SRAM wrappers (15)
     - read registers (rdata)
     - 576
     - 0.04% to 3.6%
   * -
     - mode switch and read_pending
     - 45
     - every cycle
   * - BIST controllers (5)
     - every clk register but the synchronizers
     - 245
     - 0.001%
   * - Demapper, behind its unit gate (open 3.7%)
     - correlation and energy; noise word and weight; stage and carrier; previous and current
     - 83, 65, 47, 64
     - 0.8%, 0.7%, 0.7%, 0.7%
   * - Viterbi decoder, behind its unit gate (open 7.6%)
     - path metrics, staging and decisions, each part on one of eight cycles of a step
     - 712
     - 0.9%
   * - RS decoder, behind its unit gate (open 7.7%)
     - syndrome ring, locator and erasures
     - 245
     - 0.23%
   * - Spare cells
     - two scan flip-flops in each of 113 clusters, inputs tied
     - 226
     - never (clocked every cycle)

The fractions of the demapper, Viterbi and RS banks are shares of all cycles, taken from the share of the unit's
open cycles on which they load.

3 Idle power
============

The sign-off measures the peak workload only, while a meter's receiver spends most of its time idle. ``make
idle-power`` measures the idle state with the sign-off's power engine (OpenSTA in openroad) on a sign-off run's
final netlist, layout and typical parasitics. Its own bench (``scripts/idle/idle_tb.sv``) holds the block idle:
every phase enabled (CONTROL's reset value), each locked to 50 Hz zero-crossings, AFE samples of noise alone, no
configuration or TAP traffic and m_axis_tready high. It checks that every phase has locked and none is in a frame,
counts the toggles and high time of every net over one mains half cycle (1,200,000 cycles), and checks afterwards that
no frame or header error was counted. The same engine on the sign-off's own workload activity gives 24.09 mW
against its 24.11 mW (``make idle-power-workload``), so the two methods agree within 0.1%.

.. list-table:: Idle power by class, release 1.2 (on release-frozen-1.2) and 1.3 (on signoff-1.3)
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - 1.2 (mW)
     - 1.3 (mW)
   * - Registers
     - 12.172
     - 3.699
   * - Clock-tree buffers and wires
     - 7.309
     - 3.835
   * - Clock gates
     - 0.031
     - 0.159
   * - Combinational logic
     - 0.484
     - 0.479
   * - Other buffers
     - 0.139
     - 0.090
   * - Macros
     - 2.570
     - 0.171
   * - Fill, decap, taps, antenna and tie cells
     - 0.084
     - 0.085
   * - Total
     - 22.790
     - 8.518

Release 1.2 drew 94.5% of its peak power while idle. Only the Viterbi and RS units stop then: the front ends, the
FFT and the demapper keep running the sync search, and configuration, frame control, the wrappers, the BIST
controllers and the spares ran on the ungated clock. Release 1.3 draws 8.5 mW idle, 63% less. The noise maps drew
0.26 mW idle in release 1.2: with the phases tracking, the searches that follow the fill clear the held request of
W13, so W13 costs nothing in this state. It costs in a state without tracking phases, such as the bench's config
run, where 1.2 wrote the three maps on 229,896 of 232,535 cycles (finding R52); no idle run of that state was made.
The figures are estimates at the typical corner on the SRAMs' typical Liberty, from one noise seed and one half cycle
at 50 Hz.

4 Candidates
============

Each candidate below was estimated before any change was made, from the classes above and the load fractions of
section 2. A register that is gated saves about 6.4 uW times the fraction of cycles on which its gate is closed
(its own 5.2 uW and its share of the tree), and each gate costs about 3 uW with its short branch.

The candidates and their estimates, at the peak workload and at idle, with their area and risk, are below.

.. list-table:: Candidates of release 1.3, estimated before the change
   :header-rows: 1
   :widths: 26 11 11 12 28 12

   * - Candidate
     - Peak (mW)
     - Idle (mW)
     - Area
     - Risk to timing, scan and BIST
     - Taken
   * - Read registers of the 15 wrappers behind gates on read_pending, BIST reads included
     - -3.5
     - -3.6
     - hold multiplexers of 576 bits out, 15 gates in
     - Read register clock behind a gate moves against the SRAM branch's lead. Capture loads the macro outputs.
     - yes
   * - Write and read enables of both macro ports driven only with the macro enable
     - -1.2
     - -1.0
     - 60 AND gates
     - One gate on the enable paths, which have 5 ns to spare
     - yes
   * - W13, no noise-map request without a demapper clock edge
     - -1.0
     - up to -29
     - one register, three AND gates
     - An output cycle moves if a request is masked that the maps need. Shown equal by the side-by-side check.
     - yes
   * - BIST controllers behind one gate each
     - -1.55
     - -1.55
     - 5 gates
     - A closed gate in BIST entry or exit. The enable rests on a reachability argument, shown by simulation.
     - yes
   * - Configuration, frame control, deinterleaver and output stream banks
     - -3.0
     - -3.0
     - 24 gates, some hold multiplexers out
     - The CONTROL structure that the ZC_INVERT change uses must stay as it is.
     - yes
   * - Front-end banks
     - -2.6
     - -2.6
     - 12 gates
     - Enables of every step of the sequencer. Pulses without an enable in 1.2 need an argument.
     - yes
   * - FFT banks behind its unit gate
     - -0.5
     - 0 to -0.5
     - 8 gates, hold multiplexers out
     - The butterfly datapath is the FFT's critical path. Enables are one gate from the phase register.
     - yes
   * - Viterbi path metrics by cycle of the step
     - -0.3
     - 0
     - 8 gates
     - The add-compare-select loop closes in one cycle, and gated metric registers move its clock arrivals.
     - no, the target is met without it
   * - RS and demapper banks
     - -0.2 each
     - 0
     - 4 to 8 gates
     - Small gain
     - no
   * - Spare flip-flops on a stopped clock
     - -1.4
     - -1.4
     - none
     - The ZC_INVERT change would need a clock connection made in metal and a new sink of the tree, which the
       frozen comparison of the ECO sign-off counts.
     - no, listed
   * - SRAM clock branch with the weakest group buffers that keep the lead
     - -0.2
     - -0.2
     - smaller buffers
     - The lead of 0.70 +/- 0.15 ns on the mean
     - yes
   * - Operand isolation of the FFT and demapper multipliers
     - under -0.1
     - 0
     - AND gates on operands
     - Combinational power is 0.6 mW in all, so the gain is small
     - no

The register candidates follow the rule above with the load fractions of section 2. The macro enables rest on the
macros' Liberty: an idle clock edge costs 0.30 to 0.55 pJ with the write or the read enable high (2.6 pJ for the
64 x 64 macro with the write enable high) and nothing with both low. Counting the pin states of every macro on every
cycle of the workload against those energies gives 3.56 mW of macro clock power in release 1.2 and 2.35 mW with the
change (RTL simulation of the workload run). The W13 figures are the Liberty's write energy of a 512 x 64 macro
(80 pJ) at 120 MHz in each of the three maps. Release 1.2 writes them on every idle cycle after a fill, which at the
peak workload are the cycles between the reset fill and the first DATA job, at least 87,700 cycles or 3.4% of the
run (about 1.0 mW), and at idle every cycle. The SRAM branch figure is the power of the six group buffers in the
1.2 report (0.25 mW) less that of buffers of half the size. Section 3 measures the idle power.

5 Result
========

The whole sign-off of release 1.3 (run signoff-1.3, runs/rebuild_1_3.rst) measures 9.46 mW at the peak workload,
61% below release 1.2 and below both the target of 20.5 mW and the aim of 19.3 mW. The classes before and after are
listed below, from the two runs' power/instances.tsv (``scripts/power_classes.py``).

.. list-table:: Power by class at the peak workload, release 1.2 (release-frozen-1.2) and 1.3 (signoff-1.3)
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Class
     - 1.2 cells
     - 1.2 (mW)
     - 1.3 cells
     - 1.3 (mW)
   * - Registers
     - 6,030
     - 12.377
     - 6,037
     - 4.245
   * - Clock-tree buffers and wires
     - 1,019
     - 7.546
     - 1,115
     - 4.036
   * - Clock gates
     - 10
     - 0.032
     - 74
     - 0.161
   * - Combinational logic
     - 30,678
     - 0.604
     - 29,139
     - 0.604
   * - Other buffers
     - 6,890
     - 0.181
     - 6,823
     - 0.135
   * - Macros
     - 15
     - 3.284
     - 15
     - 0.194
   * - Fill, decap, taps, antenna and tie cells
     - 132,571
     - 0.084
     - 133,009
     - 0.085
   * - Total
     - 177,213
     - 24.109
     - 176,212
     - 9.460

The macro figure of 1.3 is low for a reason of the engine, not of the design. The Liberty charges a macro's clock
edge by the state of its enables, and the power engine takes the probability of a state as the product of each
pin's share of high time, as if the pins were independent. With the write and read enables now high only together
with the macro enable, that product falls far below the share of cycles with an access. Counted cycle by cycle in
the RTL simulation of the workload (section 4), the macros draw 2.35 mW in 1.3 against 3.56 mW in 1.2. With that
count in place of the engine's 0.19 mW, release 1.3 draws about 11.6 mW, still below the aim.

The spare flip-flops are now the largest single share of register power (1.20 mW, 232 flops on the ungated clock),
followed by the FFT (0.73 mW), configuration (0.35 mW), the Viterbi decoder (0.33 mW) and frame control (0.31 mW).
