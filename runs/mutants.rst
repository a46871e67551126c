.. ------------------------------------------------------------------
.. mutants.rst
.. Surviving mutants of the testbench and their checks
.. ------------------------------------------------------------------

=================
Surviving mutants
=================

The mutants check of the full sign-off run caught 26 of 30 mutants in the draw over all modules and 19 of 20 in
control logic. Five survived every run, and two more (92 and 99) were counted as caught only because the tap run
hung. Each survivor was traced from the changed bit to the ports, and the specification was searched for a rule
that the change breaks.

One survivor changes the ports, but only after more events than any run can create. For the other four, no port
changes for any input that the specification allows, so no testbench check can catch them. The reasoning is given
below, since the proof step of the mutants check gave no answer for them within its time. Two more survivors came
with the changes of the BIST controller and the RS decoder made meanwhile (mutants 5 and 24 of the fresh draws).

The survivors are listed below.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 6 22 22 50

   * - No.
     - Module and line
     - Change
     - Effect at the ports
   * - 20
     - ``rx_config_counter`` line 16, instance ``u_config.g_phase[0].u_header_errors``
     - bit 5 of ``count`` read as 1 in ``count != 16'hFFFF``
     - HEADER_ERRORS 0 stops at 0xFFDF instead of 0xFFFF. This shows after 65,503 header errors of phase 0. Each
       needs a sync and a header symbol (600 samples, 60,000 cycles), so about 3.9 x 10^9 cycles
   * - 21
     - ``rx_front_end_profile`` line 40, phase 0
     - ``head_slot`` not reset
     - None. ``rst_n`` clears all 32 levels, and the front end turns the ring until ``head_slot`` equals the current
       slot before each use. A ring of equal levels that starts at another ``head_slot`` holds the same profile
       under other position numbers, and every later turn moves ``head_slot`` and the levels together. The first
       sample after the reset takes up to 31 more turns, which stays within the 33 cycles of profile update that
       the specification allows for every sample
   * - 22
     - ``rx_sram_512x64`` line 51, ``u_nm_p1``
     - ``bist_en`` stuck at 0 in ``~bist_en`` of ``func_enable``
     - None. The change only matters in the first cycle after ``bist_sel`` falls. In that cycle ``A_BIST_EN`` is
       still 1, so the macro ignores ``A_MEN`` either way. A noise-map request can be present then, but only the
       write to word 511 that the demapper holds after a fill (weakness W13), never a read, because frame control
       stays parked until the controller's park request falls at the end of its exit sequence
   * - 24
     - ``rx_rs_decoder_gf_multiply`` line 20, ``u_solver.g_scale[15]``
     - bit 4 of ``a`` (locator coefficient 15) stuck at 0
     - None in the bytes. Coefficient 15 is non-zero only for a locator of degree 15 or more. More than 14 flags are
       dropped before the solver starts, and a locator of degree 15 fails the span rule (twice the degree above
       the flags plus 14) whatever roots the Chien search finds, so the codeword is decoded again errors-only or
       leaves as received. Only the length of such a failed Chien search can change, and no case reaches degree
       15. It was caught while the decoder still accepted 16 flags (erasure_limit)
   * - 25
     - ``rx_sync`` line 16, ``u_mbist_di.u_start_sync``
     - ``sync_stage2`` not reset
     - None. The flop still takes ``sync_stage1``, which ``rst_n`` holds at 0, so it is 0 from the first ``clk``
       edge of the reset, and the core is released only at the second edge after ``rst_n`` rises. A controller also
       ignores ``start`` for two cycles after a reset, and starts only after ``start`` has been seen low
   * - 93
     - ``rx_sram_64x64`` line 83, ``u_sv``
     - ``read_issued`` stuck at 1
     - None. ``rdata`` then loads ``A_DOUT`` in every cycle, not only after a read. ``A_DOUT`` changes only on a
       read (a write has ``A_REN`` low), so ``rdata`` differs only between a reset and the first read. The
       traceback and the BIST comparator use ``rdata`` only two cycles after their own read, and ``rst_n`` clears
       both read pipelines

The saturation rule of the block interface (section 5.2) is checked by the config run on BAD_PACKETS, which reaches
0xFFFF after 65,540 bad packets. Mutant 20 sits in another instance of the same counter, because the draw is made on
the flattened design, and a header error cannot be made faster than one per two symbols.

Mutant 5 of the fresh draws (``rx_mbist`` line 222, ``u_mbist_di``) sets bit 2 of ``bist_sel`` in every exit
cycle, so ``u_di_p2`` stays on its BIST port after the controller ends or aborts a test. The tap run has no traffic
after a test, and the resets run ran its BIST before the mid-run ``rst_n``, which clears ``bist_sel``. The resets
run now also starts all five controllers after that reset and aborts them with ``trst_n`` 500 cycles after the
park, while every controller is inside its March elements (the survivor RAM's run takes 1,287 cycles). The frames
of the second half cycle must then decode on every phase. With the mutant switched on, the run fails::

   ERROR cycle 1951210: phase 2 byte 0: 00, expected 7f
   BENCH FAIL: 20 errors in resets

Mutants 92 (``units_idle`` of frame control stuck at 0) and 99 (``dm_job_valid`` stuck at 1 in ``dm_accept``) keep
frame control from parking, so no BIST controller starts. The tap run waited up to 400,000 cycles in each of its
BIST steps and ran past the check's time limit without a verdict line. A BIST step now fails 60,000 cycles after
its start. The longest controller is done 30,762 cycles after the park. A controller that is not done by then ends
the run with BENCH FAIL, since every later step would wait for it as well.

The tap run also gained the checks for the second inject bit of each TDR. Every controller is run with
inject_coupling set, and with both inject bits set, and must end with its first fail bit alone set. A clean run
follows and must pass, and every poll compares the captured start and inject bits with those written. A copy of
the RTL in the build folder that applied inject_coupling to the last instance failed the tap run with four lines
like this one::

   ERROR cycle 129168: BIST controller 0 fail bits 0000000000100000, expected 0000000000000001

Fresh mutants run
=================

The mutants check was run again on the work tree with the new checks (``signoff run signoff/santee_rx.toml --only
design,bench,coverage,mutants -j 6``, 15 minutes). Design, bench and coverage passed. The mutants check failed the
bar of the draw over all modules by one mutant, because mutant 24 became unobservable with the decoder's limit of
14 flags. Mutants 92 and 99 now fail the tap run instead of hanging it, and mutant 5 fails the resets run.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 915 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The result of each draw is given below.

.. list-table:: Mutants before and after
   :header-rows: 1
   :widths: 30 20 20 30

   * - Draw
     - Before
     - After
     - Survivors after
   * - all (bar 26 of 30)
     - 26 of 30
     - 25 of 30
     - 20, 21, 22, 24, 25
   * - control (bar 14 of 20)
     - 19 of 20, two of them hung
     - 19 of 20, none hung
     - 93

No test can raise the first draw to 26 of 30. Mutant 20 needs 65,503 header errors, and the other four change no
port. The miss stands in ``signoff/pending`` under ``santee_rx:mutants:all`` with its figure, and the README says
that the block is not signed off while it stands. Mutant 24 sits in the scaling of locator coefficient 15, which
cannot change an output since the limit of 14 flags (review finding R26); that logic is listed as a known weakness.

Longer proofs
=============

The proof step of the mutants check gave each survivor about 20 s of processor time at the configuration's
patience of 4, and each ended without an answer. A copy of the configuration with patience 16, kept in the build
folder and not committed, ran the mutants check alone on the final RTL (commit 117d289, 54 minutes at three jobs).
It drew the same 30 mutants and proved none of the survivors equivalent:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3259 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The configuration keeps patience 4, since the longer proofs decided nothing.

Release 1.1 draw
================

The RTL of release 1.1 (runs/area_recovery.rst) changes the draw, because each mutant is drawn from the text of the
RTL. The whole sign-off run signoff-1.1 (commit 0c03f59) drew 30 mutants over all modules and 20 in control logic
with the same seed. Mutant 24 of 1.0, in the scaler of locator coefficient 15, has left with that logic (finding
W10). Most other mutants of 1.0 were drawn again, some under another number, and five sites are new, four of them in
changed code:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 4490 s
           fail pending/all: nothing fails under the pending row santee_rx:mutants:all: remove the row
           note: survivor 20 (all): rtl/rx_config_counter.sv:16: ... u_header_errors.count[5] stuck at 1 ...
           note: survivor 21 (all): rtl/rx_front_end_profile.sv:40: ... u_profile.head_slot is never reset
           note: survivor 22 (all): rtl/rx_sram_512x64.sv:51: u_nm_p1.bist_en stuck at 0 in '~bist_en' ...
           note: survivor 27 (all): rtl/rx_sync.sv:16: u_mbist_di.u_start_sync.sync_stage2 is never reset
           note: survivor 93 (control): rtl/rx_sram_64x64.sv:83: u_sv.read_issued stuck at 1
           note: survivor 110 (control): rtl/rx_viterbi.sv:260: 'step != 12'd0' stuck at 1 in ... acs_step

The draw over all modules catches 26 of 30 and meets its bar of 26, and the draw in control logic catches 18 of 20
against 14. The check failed only on the pending row that 1.0 needed, which was removed; ``signoff run --only
mutants`` then passed on the same RTL (run mutants-1.1, runs/runs.rst).

The table below compares the two draws mutant by mutant. "Same" means the same change at the same place, with at
most its line number moved by the edits above it.

.. list-table:: Mutants of 1.0 and 1.1
   :header-rows: 1
   :widths: 8 40 12 40 12

   * - No.
     - 1.0
     - Verdict
     - 1.1
     - Verdict
   * - 0 to 10
     - as in 1.1
     - caught (10 set aside)
     - same
     - caught (10 set aside)
   * - 11
     - ``rx_front_end`` restart inverted (phase 2)
     - caught
     - ``rx_rs_decoder_solver`` bit 4 of the root sum inverted (1.0's 13)
     - caught
   * - 12
     - ``rx_viterbi_best`` a_first stuck at 0
     - caught
     - ``rx_front_end`` restart inverted (1.0's 11)
     - caught
   * - 13
     - ``rx_rs_decoder_solver`` bit 4 of the root sum inverted
     - caught
     - ``rx_ijtag_sib`` data_shift[2] stuck at 0 (1.0's 14)
     - caught
   * - 14
     - ``rx_ijtag_sib`` data_shift[2] stuck at 0
     - caught
     - ``rx_config`` port_data[7] stuck at 1 in the read command compare (new)
     - caught
   * - 15 to 22
     - as in 1.1
     - 20, 21, 22 survived
     - same
     - 20, 21, 22 survived
   * - 23
     - ``rx_viterbi_acs`` metric_zero[2] inverted
     - caught
     - ``rx_viterbi_best`` group index bit 0 stuck at 1 (new code)
     - caught
   * - 24
     - ``rx_rs_decoder_gf_multiply`` coefficient 15 scaler input bit 4 stuck at 0
     - survived
     - ``rx_viterbi_acs`` metric_zero[2] inverted (1.0's 23)
     - caught
   * - 25
     - ``rx_sync`` sync_stage2 not reset
     - survived
     - ``rx_rs_decoder_gf_multiply`` reduction constant bit 1 stuck at 1 (new)
     - caught
   * - 26
     - ``rx_sram_256x16`` switch_idle inverted
     - caught
     - ``rx_rs_decoder_gf_inverse`` bit 3 of the GF(16) inverse stuck at 0 (new code)
     - caught
   * - 27
     - ``rx_config`` ready_taken stuck at 0
     - caught
     - ``rx_sync`` sync_stage2 not reset (1.0's 25)
     - survived
   * - 28 to 30
     - twiddle index compare, multiplier partial product, demapper gate enable
     - caught
     - ``rx_sram_256x16`` switch_idle, twiddle index compare, multiplier partial product (1.0's 26, 28, 29)
     - caught
   * - 90 to 95
     - as in 1.1
     - 93 survived, 94 set aside
     - same
     - 93 survived, 94 set aside
   * - 96 to 109
     - read_pending, erasure overflow, bist_enable, dm_job_valid, read_issued, fill_request, STEP_PROFILE, tvalid,
       we, sib_open, counter constant, vit_job_valid, a_valid, STEP_OUTPUT
     - caught
     - ``rx_viterbi_best`` b_valid and b_wins stuck at 1 (new code) as 96, then 1.0's 96 to 108 as 97 to 109
     - caught
   * - 110
     - ``rx_viterbi`` 'step != 12'd0' stuck at 1 in acs_step
     - caught
     - same
     - survived

Mutants 12, 27, 30 and 109 of 1.0 (all caught) were not drawn again. Survivors 20, 21 and 22 and survivor 27
(1.0's 25) are those analysed above, and 93 is unchanged. Survivor 110 of
the control draw is new. It lets the ACS units run in step 0 of a job. In 1.0 a job start loaded the start metrics
into the registers, so step 0 overwrote them and the mutant was caught (mains run). In 1.1 step 1 takes the start
metrics at the unit inputs in place of the registers (runs/area_recovery.rst, candidate C6), and every metric,
staging and decision register that step 0 writes is written again in step 1 before it is read. The survivor RAM is
written from step 2 and the best-state search from a later step, so no port changes. The term still keeps the ACS
units and their 600 registers from switching in step 0. No test can catch it, and the control draw meets its bar
with it.

Release 1.2: tests for the survivors
====================================

With the bench no longer locked, each survivor of the 1.1 draw was attacked with a test at the block's ports in
every mode that the specification allows. Each mutant was applied by hand to a copy of the RTL of 1.1 (only in the
named instance), and each attempt ran in the simulator at two threads, from registers at 0 as the sign-off's own
simulation starts, and at the simulator's four-state default. No test killed a survivor, so the bench gained no
step and its time is unchanged. The attempts and the reason each survivor stays are below.

.. list-table:: Survivors of the 1.1 draw against port tests
   :header-rows: 1
   :widths: 6 44 50

   * - No.
     - Attempt
     - Result
   * - 20
     - The fastest header errors that the specification allows: samples 45 cycles apart, an unlocked phase with a
       crossing every 578 samples, a sync at position 0 and a bad header at position 1.
     - HEADER_ERRORS 0 reaches the changed value only after 65,503 errors, 1.70 x 10^9 cycles at that rate, about
       80 minutes in the sign-off's simulator against 48 s for the whole bench. No register presets a counter, and
       only ``rst_n`` clears it. Visible at the ports, but not within any bench run.
   * - 21
     - A mid-run ``rst_n`` while phase 0's ``head_slot`` was 19, then a frame whose header is blanked by an impulse
       learned after that reset; ``test_mode`` during reception.
     - ``head_slot`` stayed 19 after the reset on the mutant, and every output was equal: the ring is turned to the
       slot before each use within the 33 cycles allowed for a sample. With ``test_mode`` only the exit cycle of the
       profile update moves, inside the same bound. At the simulator's four-state default the config and resets
       runs fail on the mutant, because ``head_slot`` starts unknown and never resolves; a register with any
       power-up value behaves as argued, so this is not counted as a kill.
   * - 22
     - A probe of every cycle after ``bist_sel`` falls in the tap and resets runs, including the ``trst_n`` abort
       of all five controllers under traffic.
     - The only request present in that cycle is the held write of weakness W13, which the macro ignores while
       ``A_BIST_EN`` is 1. No read can reach the map then. All runs pass on the mutant.
   * - 27
     - ``rst_n`` with ``clk`` stopped and ``test_mode`` set while the deinterleaver controller ran its March
       elements, then TDR and STATUS reads and a second start.
     - The mutant's first-stage value reached the controller for the one cycle before the first edge, but a
       controller ignores ``start`` for two cycles after a reset and arms only after seeing it low, so TDR and
       STATUS were equal.
   * - 93
     - A probe of every cycle in which the traceback or the BIST comparator uses ``rdata`` in the tap and resets
       runs (3,853 and 24,149 cycles).
     - No cycle differed from the mutant's value. All eight runs pass on the mutant.
   * - 110
     - Runs with erased soft values in step 0 (rslimits) and with uncorrectable codewords that leave as the
       decoder gives them (low_snr).
     - Step 1 writes every metric and decision bit before any is read, so step 0's values never reach a port. All
       eight runs pass on the mutant.

The probe for mutant 22 also showed that the demapper's last noise-map write stays on the request after a fill
while its clock gate is closed (finding R52, weakness W13).

Release 1.2 draw
================

The whole sign-off run signoff-1.2 (runs/rebuild_1_2.rst) drew the same 30 mutants over all modules and 20 in
control logic as signoff-1.1, with the same numbers, sites and changes (compared row by row in the check's
mutants.csv of both runs); none of them lies in the lines that release 1.2 changed. Every verdict is the same, 26 of 30 and 18 of 20 caught, with
survivors 20, 21, 22 and 27 and 93 and 110 as analysed above. Two rows name another catching run: mutants 6
(deinterleaver write phase) and 9 (RS buffer phase) were caught by the resets run in place of the modulations run.
The ECO's run signoff-eco-1.2 gave the same result.

Release 1.3 draw
================

The whole sign-off run signoff-1.3 (runs/rebuild_1_3.rst) drew again, because release 1.3 rewrote the lines of the
units that gained bank gates. Compared by change text with the draw of release-frozen-1.2, 38 of its 54 rows are the
same mutants as in 1.2, and each of those has the same verdict (caught, set aside or survived). Sixteen rows are new:
three in the FFT, front end and configuration counters, eleven in the SRAM wrappers and clock gates, one at the top
and one in a BIST controller. Fourteen rows of 1.2 are no longer drawn, among them the survivors 20 (header-error
counter), 22 (noise-map mode switch), 93 (survivor RAM read issue) and 110 (Viterbi step 0).

The check caught 25 of 30 over all modules, against a bar of 26, and 17 of 20 in control logic. Three rows were
replaced: 0 and 17 proved equivalent, 8 set aside as in 1.2. The survivors are listed below. 22 and 27 are 1.2's
survivors 21 and 27 with the same argument (section above). The bench is locked as released in 1.2 for this
release, so no test was added for the new ones, and ``santee_rx:mutants:all`` stands in signoff/pending.

.. list-table:: New survivors of the 1.3 draw
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Change
     - Why no bench run catches it
   * - 9
     - rx_fft.sv: ``running && !current_urgent`` becomes ``running && current_urgent`` in the yield request
     - The mutant changes the ports, and the bench passes it because no check outside the latency run looks at when
       a codeword leaves. It suspends an urgent transform whenever another phase's urgent job arrives and never a
       sync-search transform, against the FFT rules of specification 3.3 and 4. In workload, resets, rslimits and
       mains each phase's codewords then leave between 16,400 cycles earlier and 35,071 cycles later than on the
       original, with the same bytes, tlast and tuser, and the FRAMES reads of rslimits and mains return the same
       values in another order. The original suspends a sync-search transform only in rslimits (47 times) and
       resets (twice), and in the latency run no urgent job waits for a running transform. The mutant's effect on
       the 24,000-cycle latency bound was not measured, since no run times a frame that meets a sync-search
       transform.
   * - 14
     - rx_sram_512x64.sv: u_nm_p2's read-register gate enable stuck at 1
     - The read register then loads the macro's output on every cycle. The macro drives that output only from reads,
       so it holds the last read word, and the register takes the same value again. Only the register's power
       changes. The sign-off's proof cuts the macro out, so the macro's output is free there and the mutant is not
       proved equivalent.
   * - 16
     - rx_config_counter.sv: bit 11 of phase 1's UNCORRECTABLE counter stuck at 0
     - The bit is first set by the 2,048th uncorrectable codeword of one phase, which no bench run reaches.
   * - 97 (control)
     - rx_sram_64x64.sv: read_pending stuck at 1 in the survivor RAM's read-gate enable
     - As mutant 14: the read register reloads the word that the macro holds.
   * - 104 (control)
     - rx_sram_512x32.sv: u_di_p1's BIST read stuck at 1
     - The kit's macro model writes through when its BIST write and read enables are both high. In the tap run each
       of the 25,600 BIST writes to u_di_p1 therefore puts the written word on the macro output for one cycle, and
       the read register, now loaded on every cycle, takes it one cycle later. The BIST comparator samples that
       register two cycles after each read, and on all 25,600 compare cycles the register, the mismatch bits and
       the fail bits equal the original's, as does TDO. In the seven functional runs A_BIST_EN stays low, the
       register differs only from a reset to the first phase-1 read after it, never on a cycle where the Viterbi
       decoder takes a read result, and no port differs. The hard macro's own behaviour with both enables high was
       not examined, and no gate-level run was made.
   * - 105 (control)
     - rx_front_end.sv: the profile-update condition of ``peak <= 0`` stuck at 1 in phase 0
     - The mutant changes the learned level at every profile update of phase 0 in every run with samples, and its
       highest level is 191 against up to 1,183 on the original. Only workload and rslimits have samples above the
       clip level (480). There the original blanks 61 and 125 of them and flags 4 symbols as erased in each run,
       while the mutant clips them and flags none. In workload no byte reaches the RS decoder with a flag on either
       design, and the decoder's input is equal. In rslimits the original's 16 and 64 flags are more than the 14
       that the decoder keeps, so both designs decode errors-only with the same verdicts, and the mutant's two
       codewords leave one cycle earlier with equal bytes (480 cycles of port difference that the bench does not
       check). The phase-0 soft values, the noise map and the cases outside the eight runs (header_impulse among
       them) were not compared.

Mutants 9, 104 and 105 were traced in run mutant-traces-1.3. Each was built from the RTL with the sign-off's
simulator options and the change confined to the mutated instance, and all eight runs were traced on it and on the
unchanged RTL from the random and the zero start (64 runs, every one BENCH PASS). The traces hold every output on
every clk and tck edge and the signals at each mutant's site. The sign-off's own mutant program, run with the
arguments of its logs, gave the same cycle counts in all eight runs for 9, 104, 105 and no mutant (rslimits
5,663,473 and mains 3,206,306 cycles on mutant 9, against 5,657,974 and 3,204,806).

Mutants 9 and 105 therefore move output cycles in runs that the bench passes, because the bench checks bytes,
packet rules and register values, and times only the latency run. This is weakness W15 of doc/design_review.rst.
Since release 1.3 gives release 1.2's outputs on every cycle of all eight runs, ``make port-trace`` against v1.2
would report both as differing outputs; it was not run on the mutants.

The own check ``make rules`` (run rules-1.3) binds checkers of the specification's rules into all eight bench runs:
the FFT schedule of sections 3.3 and 4, the impulse profile update of section 2.2 and the SRAM wrappers' enables and
read gates of sections 6.1 and 6.2. It passes on the RTL of release 1.3, and ``make rules-bad`` plants survivors 9,
105, 104 and 14 of this draw, each limited to its instance as the draw has it, and sees each fail its rule in the
resets or tap run. The check stands outside the locked bench, so the sign-off's count stays 25 of 30. Survivor 97
changes the same gate enable as 14 in another wrapper and was not planted, and survivors 16, 22 and 27 are not
covered by the check.

The table gives the events that each assertion of run rules-1.3 checked over the eight runs, from its summary.

.. code-block:: text

   rule   assertion      checked   failed
   1      suspend           1562        0
   1      arrival             49        0
   2      update            1930        0
   3      access         8203892        0
   3      enable         8203892        0
   3      gate           4151445        0

The 49 arrivals (47 in rslimits, 2 in resets) were accepted 12 to 15 cycles after they arrived. No run has a
flywheel or late restart, so those branches of the profile checker's slot model were not exercised.

Mutants 14 and 97 are power-only changes of the kind the sign-off replaces where its proof can decide them, but
the proof cuts the macros out.

The ECO's run signoff-eco-1.3b, on the same RTL with the ZC_INVERT patch, drew the same 30 and 20 mutants with the
same verdicts: 25 of 30 and 17 of 20.

Release 1.4 bench
=================

Release 1.4 keeps the RTL of release 1.3, so the sign-off draws the same 30 and 20 mutants, and adds to the bench
the output time of every codeword and the crossing_reject case with blanking that decides bytes (runs/bench_1_4.rst).
Run function-1.4a (``signoff run --only lock,design,bench,coverage,mutants``, commit 081ba6e) caught 26 of 30 over
all modules and 18 of 20 in control logic, against bars of 26 and 14. The pending row of release 1.3 was then
removed, because nothing failed under it.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 666 s
           fail pending/all: nothing fails under the pending row santee_rx:mutants:all: remove the row
           note: survivor 14 (all): rtl/rx_sram_512x64.sv:111: u_nm_p2.u_read_gate.enable stuck at 1
           note: survivor 16 (all): rtl/rx_config_counter.sv:28: u_config.g_phase[1].u_uncorrectable.count[11] stuck at 0
           note: survivor 22 (all): rtl/rx_front_end_profile.sv:40: g_phase[0].u_front_end.u_profile.head_slot is never reset
           note: survivor 27 (all): rtl/rx_sync.sv:16: u_mbist_di.u_start_sync.sync_stage2 is never reset
           note: survivor 97 (control): rtl/rx_sram_64x64.sv:111: u_sv.read_pending stuck at 1 in 'read_pending | ~rst_n'
           note: survivor 104 (control): rtl/rx_sram_512x32.sv:71: u_di_p1.bist_read stuck at 1

Survivor 9 now fails the output time in workload, resets, rslimits and mains, and survivor 105 fails the crossings
run with 20 byte errors on phase 0. The remaining survivors keep the arguments of the release 1.3 draw above and of
release 1.2: 14, 97 and 104 change no port on any cycle and fail ``make rules`` when planted (rules-bad-read-gate,
rules-bad-survivor-gate, rules-bad-bist-read); 16 shows only after 2,048 uncorrectable codewords of one phase,
which take at least 33.7 million cycles of Viterbi decoding; 22 and 27 are 1.2's survivors 21 and 27. No test was
written for 16, 22 or 27 in this release.
