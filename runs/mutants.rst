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
       still 1, so the macro ignores ``A_MEN`` either way. Frame control also makes no noise-map request then,
       because it stays parked until the controller's park request falls at the end of its exit sequence, and the
       refill starts only after that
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
