.. ------------------------------------------------------------------
.. design_review.rst
.. Review findings of the plan and their coverage
.. ------------------------------------------------------------------

=====================
santee-rx plan review
=====================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases through it. Each finding below keeps its
number. R1 to R18 come from the first review of the plan, and R19 to R23 from a second reading of the plan and the
requirements. R24 and R25 close two known weaknesses by RTL changes after freeze, and R26 to R29 come from a review
of those two changes. R30 to R42, R43 to R51, R53 to R63, R64 to R72 and R73 to R83 come from the reviews of the
change plans of releases 1.1 (area recovery, runs/area_recovery.rst), 1.2 (the first noise update after a fill,
runs/w11_levels.rst), 1.3 (power recovery, runs/power_recovery.rst), 1.4 (the bench plan, specification 10.1) and
1.5 (the scan test plan, specification 8.1), each made against the requirements and the specification before the
RTL or the bench changed. R52 comes from a probe of the mutants work of release 1.2. R84 to R88 come from a
simulation of release 1.5 at its ports (runs/repair_1_6.rst).

The test column names the bench run (``+test=NAME`` in ``tb/santee_rx_tb.sv``), the sign-off check or the own check
that covers the finding, and the status column names the run in which it last passed, or the release whose runs
are meant where no run is named. Every bench run and sign-off check of the table is part of the whole sign-off, and
all of them passed again in signoff-1.6 (runs/repair_1_6.rst).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - A D8PSK symbol carries 216 soft values and 4,096 / 216 = 18.96, so block 2 starts inside data symbol 19 and
       overwrites unread block 1 values in the deinterleaver.
     - Serious
     - Each FEC block is padded to whole symbols (19, 29 or 57 data symbols).
     - ``modulations`` (two-block frames)
     - passes
   * - R2
     - At ACS_UNITS = 8, three phases ending block 1 in one symbol period make the third phase's next symbol write
       into its unread deinterleaver.
     - Serious
     - Frame control holds a phase's first demapping of a new block until the Viterbi decoder releases that phase's
       deinterleaver. The symbol waits in its buffer. A write onto an unread position counts as an overrun.
     - ``workload``
     - passes
   * - R3
     - 40 positions of 300 samples fill a 50 Hz half cycle exactly, so a faster mains or one sample of crossing
       jitter cuts the last symbol.
     - Serious
     - A configured number of positions (39 at 50 Hz, 32 at 60 Hz) leaves at least 250 samples of guard. Crossings
       are accepted within 2% of the prediction.
     - ``mains``
     - passes
   * - R4
     - Sync-search transforms of idle phases delay a frame's last FFT by 8,800 cycles and break the latency bound.
     - Serious
     - A phase inside a frame has priority at the FFT and the demapper. A search transform is suspended at a
       butterfly boundary.
     - ``latency`` for the bound, in which no urgent job meets a running transform; the suspension itself is
       reached in ``rslimits``, ``resets`` and ``crossings``, where the output time of specification 4.1 and
       ``make rules`` check it
     - passes
   * - R5
     - An offset of 16 samples between the two ends' crossings rotates every differential product by 22.5 degrees.
     - Serious
     - The demapper estimates the common rotation on the sync symbol and removes it. Offsets beyond the half cyclic
       prefix (22 samples) fall outside the FFT window's tolerance and are not corrected.
     - ``mains`` (offsets of 8 and 20 samples either way)
     - passes up to 22 samples of offset
   * - R6
     - Clock gates stay shut in bist mode, so the read registers never capture.
     - Serious
     - A running MBIST controller enables the gates of its macros' users, and the wrappers' read registers are not
       gated.
     - ``tap``
     - passes
   * - R7
     - TopMetal2 density of 0% fails the kit's density rule.
     - Serious
     - Floating fill on every layer, TopMetal2 included, in the GDS only. The integration notes ask the chip to
       replace the TopMetal2 fill.
     - sign-off ``drc`` with density
     - passes
   * - R8
     - BIST can start while frames arrive, and trst_n can abort it mid-access.
     - Moderate
     - A started controller waits until frame control parks every unit. The wrapper idles one cycle on each side of
       every A_BIST_EN change. The noise maps are filled again after BIST.
     - ``resets`` (BIST in traffic, trst_n abort)
     - passes
   * - R9
     - rst_n alone cuts an output packet, and a MAC that is not reset appends the next packet to it.
     - Moderate
     - Both stream partners take rst_n as AXI4-Stream requires of ARESETn. The first transfer after reset starts a
       new packet.
     - ``resets``
     - passes
   * - R10
     - Fifteen macros in March C- at once draw far more than the reception workload, and no run covers bist mode's
       drop.
     - Moderate
     - Each controller tests its instances one at a time. The specification states BIST power against the
       workload's.
     - specification, BIST power
     - stated in the specification, section 9
   * - R11
     - A run that stalls the output stream must overrun, yet the locked goal bounds every printed overrun figure.
     - Moderate
     - Only the workload and latency runs print the figure. Stall runs check the counters with assertions.
     - sign-off ``goals``
     - passes
   * - R12
     - The noise map is undefined after reset and after BIST.
     - Moderate
     - Frame control has every word written with the configured initial estimate before the first demapping.
     - ``resets``, four-state reset check (``make reset-check``)
     - passes
   * - R13
     - A cyclic impulse on the header position erases every header.
     - Moderate
     - Sync and header soft values are never erased. The header carries a CRC, and a corrupt header drops the frame
       and is counted.
     - ``workload`` (blanked header of the second frame)
     - passes
   * - R14
     - One two-block frame and two one-block frames give the same trace at the output.
     - Moderate
     - Superseded by R19: a packet is one codeword, and tuser on the first byte marks the second codeword of a frame.
     - ``modulations``
     - passes
   * - R15
     - Priority of a read response against a waiting frame, a counter read racing its update and a mid-frame
       threshold write are unstated.
     - Low
     - doc/interface.rst states each outcome. Neither stream source holds the stream for more than one packet.
     - ``config``, ``modulations`` (read during a codeword), ``rslimits`` (back-pressure)
     - passes; a threshold write in mid-frame and a counter read in the cycle of its update are stated but not
       tested, because neither is visible at the ports within a short run
   * - R16
     - 24 of 40 symbols straddle two noise slots.
     - Low
     - A symbol belongs to the slot of its middle sample.
     - model comparison
     - passes (model/check.py, every case)
   * - R17
     - One blanked symbol spread over a block gives erased inputs to many bytes.
     - Low
     - The specification derives the default erasure threshold from the interleaver geometry.
     - ``workload``, ``rslimits``
     - passes
   * - R18
     - The locked ceiling of 62,000 cells allows a runaway netlist.
     - Not changed
     - The ceiling is a guard. The design is held to about 31,000 instances by the ACS_UNITS sizing rule.
     - sign-off ``size``
     - passes
   * - R19
     - Two-block frame packets held open across 19 symbols fill both RS buffers and hang the output. A read response
       can never leave.
     - Serious
     - A packet is one codeword (tlast after every 239 bytes), arbitrated per codeword. tuser on the first byte marks
       the second codeword of a frame.
     - ``workload``, ``modulations``
     - passes
   * - R20
     - The rotation is estimated once a frame, but a crossing inside the frame can change the offset by 16 samples.
     - Serious
     - The first position after each crossing inside a frame carries the sync symbol again, and the rotation is
       estimated anew there.
     - ``mains`` (offset changing sign at a crossing)
     - passes
   * - R21
     - Crossing tracking cannot start without a prediction, and a mains phase jump rejects every later pulse.
     - Serious
     - Pulses are accepted freely until two successive intervals agree. A missing pulse restarts the grid at the
       predicted crossing. Four successive misses drop the frame and start acquisition again.
     - ``mains`` (phase jump), ``crossings`` (rejected pulse, flywheel restart, late and early pulses)
     - passes
   * - R22
     - The plan tests a controller's instances both one at a time and in parallel.
     - Moderate
     - Each controller tests its instances in sequence, with a comparator and a fail bit for each instance.
     - ``tap``
     - passes
   * - R23
     - A release synchronizer on trst_n makes the TAP miss its first two TCK edges after reset.
     - Moderate
     - Every tck register is reset directly by trst_n. TMS must be 1 while trst_n rises.
     - ``tap`` and ``resets`` (TMS 0, 1, 0, 0 straight after trst_n)
     - passes
   * - R24
     - Two adjacent blanked D8PSK symbols flag every row of a codeword at the reset ERASE_THRESHOLD of 6. With more
       than 16 flags the decoder skipped the solver and marked the codeword uncorrectable, although the Viterbi
       decoder had delivered it with at most 8 wrong bytes (formerly weakness W3).
     - Serious
     - With more than 14 flags the RS decoder drops every flag and decodes errors-only, up to 8 byte errors
       (specification, section 3.8, limit as amended by R26). RTL change after freeze.
     - ``rslimits`` with case ``dropped_flags`` phase 0 (8 byte errors, 64 flags, corrected; the frozen RTL fails it) and
       case ``rslimits`` phase 1 (64 flags, 9 errors, uncorrectable)
     - passes
   * - R25
     - March C- with solid backgrounds alone leaves coupling between bits of one word untested in all fifteen macros
       (formerly weakness W4).
     - Serious
     - Each instance gets a second March C- pass with column stripes (55...55, then AA...AA). A second inject bit
       (inject_coupling) copies write-data bit 1 into bit 0 of the first instance, a fault that only the stripes
       find. RTL change after freeze; the test time per controller doubles (specification, section 8).
     - ``tap`` (inject_coupling fails the first instance of each controller only) and ``bistpower``
     - passes
   * - R26
     - With exactly 16 flags (blanked DQPSK data symbols 0 and 4 at the reset threshold) and one unflagged byte
       error, Berlekamp-Massey has no syndrome left as a check: the decoder fills the flagged bytes to the codeword
       that agrees with the wrong byte, and 17 wrong bytes leave unmarked.
     - Serious
     - A flagged decoding is accepted only when 2e + f <= 14, so two syndromes stay as a check. More than 14 flags
       are dropped, and a rejected flagged decoding is repeated errors-only. RTL change after freeze.
     - ``rslimits`` with cases ``dropped_flags`` phase 1 (16 flags and one error, corrected) and ``erasure_limit`` (16
       flags and 16 errors, uncorrectable); the RTL of R24 fails both
     - passes
   * - R27
     - The bytes and marks of an uncorrectable codeword were given three ways (every byte marked, byte 238 marked,
       corrections added at roots).
     - Moderate
     - Section 3.8 follows the interface: tuser on byte 238, bytes as received, corrections only for an accepted
       decoding.
     - ``rslimits`` (uncorrectable codewords compared byte by byte with their marks)
     - passes
   * - R28
     - The latency table kept the RS figure of a decoding without dropped flags, and section 6 left the inject bits
       out of the crossings.
     - Minor
     - Section 9.5 takes the worst case of a rejected flagged decoding (1,543 cycles, total 20,811 at ACS_UNITS = 8),
       and section 6 names the inject bits.
     - ``latency``; sign-off ``crossings``
     - passes
   * - R29
     - The inject bits were said to act on every write and to prove that the stripes pass runs, and neighbouring bit
       positions were taken for neighbouring cells.
     - Minor
     - Sections 8 and the interface say that inject_coupling acts on BIST writes only, is set with start, and shows
       the stripes pass only with inject clear, and that bit positions need not be neighbouring cells.
     - ``tap`` (inject_coupling alone, inject alone, clean run)
     - passes
   * - R30
     - The change plan relies on an accepted decoding having L <= 14.
     - Minor
     - It holds: errors-only needs 2L <= 16, and a flagged decoding keeps at most 14 flags and needs 2L - f <= 14.
       Specification 3.8 states the bound and why it holds.
     - ``rslimits``; RS unit bench, 19,012 words (runs/area_recovery.rst, section 3.1)
     - passes
   * - R31
     - Locator coefficients 15 and 16 and previous entries 14 and 15 must not reach the discrepancy, the evaluator
       or the Forney values of an accepted decoding.
     - Minor
     - They cannot: L never decreases, no coefficient above L is nonzero, and once L reaches 15, 2L = 30 lies above
       every span limit, so L stays and the decoding fails by its degree.
     - RS unit bench, 1.0 and 1.1 on the same words: same bytes, marks and (f, L, verdict, retry) sequence for every
       decoding
     - passes
   * - R32
     - The plan took the slowest decoding of specification 3.8 (1,543 cycles) for one rejected by its root count. It
       is rejected by its degree (four flags, six errors, L = 10), as almost every flagged decoding beyond the
       capacity is.
     - Serious
     - The skip of the Chien search was dropped (R33), so that decoding keeps its 1,543 cycles. Specification 3.8
       says why the slowest decoding is rejected.
     - RS unit bench: decoding-time table equal for 1.0 and 1.1, slowest 1,543 cycles (word with f = 4, L = 10)
     - passes
   * - R33
     - Skipping the Chien search for a decoding rejected by its degree is not needed, changes the cycles of every
       such decoding (bench run ``rslimits`` included), and leaves logic whose faults change only timing.
     - Moderate
     - No skip. The verdict fails a decoding on its root count or its degree as in 1.0, and only a decoding with
       L >= 15, which searches a truncated locator, can take other cycles.
     - ``make port-trace`` (every bench run gives 1.0's outputs cycle for cycle); RS unit bench (the 2,676 words
       with L >= 15 end 2 to 31 cycles sooner, no other word changes)
     - passes
   * - R34
     - With the skip, a rejected decoding would release its buffer earlier and write no error values into bits 15
       to 8, which section 3.8 describes.
     - Minor
     - Not taken (R33), so section 3.8's text on bits 15 to 8 stands.
     - ``make port-trace``
     - passes
   * - R35
     - With 15, 16 or 17 flags the truncated erasure locator is wrong during the read pass.
     - Minor
     - The flag count stays exact up to 17, and more than 14 flags are dropped before the solver starts, which
       clears the locator.
     - ``rslimits`` (cases dropped_flags and erasure_limit); RS unit bench words with 15 to 17 flags
     - passes
   * - R36
     - The plan said the ports were unchanged while the skip changed their timing, so top-level equivalence with
       1.0 could not be claimed.
     - Moderate
     - No skip. The outputs of every bench run are compared with 1.0's cycle for cycle, and each unit with its 1.0
       form in simulation and, where the checker finds a mapping, by equivalence.
     - ``make port-trace``; unit comparisons of runs/area_recovery.rst, section 3.1
     - passes
   * - R37
     - The plan named none of the documents that the change moves: specification 3.8, 9.1, 9.2 and 9.5, W9 and W10,
       the mutants record, the pending list, the README and the integration notes.
     - Serious
     - Each was brought up to date in release 1.1.
     - Release record (runs/release_1_1.rst)
     - done
   * - R38
     - The plan left out the ZC_INVERT ECO, which must be made again on the new layout.
     - Serious
     - The ECO was made again on the 1.1 layout. Its script now finds the load gate of CONTROL bit 3 in either form
       that synthesis gives it, the patch still applies, and the base layers equal the frozen GDS.
     - ``make eco`` (base layers); sign-off of signoff/santee_rx_eco.toml with [frozen]; own check spare reach
     - passes (signoff-eco-1.1: equiv and frozen pass, base layers equal; spare reach 146.9 um)
   * - R39
     - The mutants draw follows the RTL, so mutant 24 leaves with its logic and another takes its place, and
       coverage must stay above its bar.
     - Moderate
     - No change is made for a mutant. The new draw is recorded against 1.0's, mutant by mutant.
     - Sign-off mutants and coverage (runs/mutants.rst)
     - passes (mutants-1.1: 26 of 30 and 18 of 20; coverage 97.1% and 94.9% in signoff-1.1)
   * - R40
     - Timing, scan and the reset state must be checked again on the new netlist.
     - Minor
     - The layout is rebuilt from synthesis and signed off, and the own checks run on it.
     - Sign-off timing; own checks reset check and scan shift
     - passes
   * - R41
     - Bits 7 to 1 of previous entry 0 are always 0, and the flag count could stop at 15.
     - Minor
     - Previous entry 0 is one bit. The flag count keeps counting to 17, as section 3.8 describes.
     - RS unit bench; ``rslimits``
     - passes
   * - R42
     - The unit bench's reference decoder of earlier work follows the rules before R26 (16 flags, 2L - f <= 16).
     - Serious
     - The unit bench of this change takes its expected bytes and marks from model/fec.py, which follows R26.
     - RS unit bench (both versions pass against the model)
     - passes
   * - R43
     - The off-grid results of the plan rest on one noise seed. Over seeds 1 to 40, phase 2 of mains50 loses 23
       codewords against 22 in 1.1 and mains60 14 against 12, and at seed 1 mains50 ends at 8 corrected bytes, the
       limit of errors-only decoding.
     - Moderate
     - The counts over seeds are in the record and in specification 9.9, and the cost stands as weakness W12. The
       bench keeps seed 1, whose low_snr and mains cases already show any difference between the RTL's soft values
       and the model's.
     - ``levels.py --case-seeds`` (runs/w11_levels.rst, section 6); ``mains``
     - passes
   * - R44
     - The new path into the weighting shift holds both steps, the compare and the multiplexer in one cycle, and a
       build of that path alone gave it 1.6 ns more delay than 1.1's, more than the block's worst slack.
     - Moderate
     - The routed layout was measured before a change was made: the endpoint has +0.972 ns at the slow corner
       (+0.928 ns in 1.1), so the shift keeps its form.
     - Sign-off slack; worst paths (runs/w11_levels.rst, section 9)
     - passes
   * - R45
     - The plan's area estimate of 13 flops and 60 to 90 gates is low by two to three times.
     - Minor
     - The demapper grew by 323 cells and 14 registers in the synthesis that keeps every module, and the block by
       126 cells in the flat synthesis (35,027). Utilization stays within 53% plus or minus one point.
     - ``make area``; own check utilization
     - passes
   * - R46
     - The rule cannot help at a low NOISE_INIT, and specification 9.9 and the integration notes still advised
       NOISE_INIT 16, which now only costs off-grid frames (mains50 P2 loses 33 of 40 seeds at 16).
     - Moderate
     - The advice is withdrawn. Specification 9.9 gives the levels of 1.2 at NOISE_INIT 16, 32, 64 and 4,095.
     - ``levels.py`` sweeps of runs/w11_levels.rst, section 6
     - done
   * - R47
     - After a saturated error on one carrier, A stays above N_f for about 11 carriers, not "a few".
     - Minor
     - The table of section 3.4 states the figure.
     - Specification 3.4
     - done
   * - R48
     - A NOISE_INIT write during a fill, two writes before the fill starts, and a write while parked had no stated
       outcome.
     - Minor
     - The interface states each (section 5, table of NOISE_INIT writes), as frame control already behaved in 1.1.
     - Interface 5; ``config`` (write during traffic)
     - done; the three meetings have no bench step of their own
   * - R49
     - A DATA job offered in the cycle of a NOISE_INIT write had no stated order.
     - Minor
     - The interface states that a job offered by that cycle runs first on the old estimates.
     - Interface 5
     - done; no bench step of its own
   * - R50
     - The unused fields of word 16 s + 14 and word 16 s + 15 had no stated content.
     - Minor
     - Specification 3.4: word 14's other fields are written back as read, word 15 only by the fill.
     - Specification 3.4
     - done
   * - R51
     - Slot 31 receives no symbol with the reset POSITIONS, and the BIST row named only the noise-map controller.
     - Minor
     - Both rows of the flag table are corrected.
     - Specification 3.4 and 9.9
     - done
   * - R52
     - While the demapper's clock gate is closed, its last noise-map request stays registered, so the three maps
       are written at word 511 on every idle cycle after a fill (229,896 of 232,535 cycles in the config run).
     - Minor
     - Holding the gate open until the request is cleared changed the cycle timing of the resets run, which must
       stay as in 1.1, so the change was withdrawn and the cost stands as weakness W13.
     - ``make port-trace`` (runs/w11_levels.rst, section 8); in release 1.3 ``make side-by-side``
     - closed in release 1.3 (specification 6.2)
   * - R53
     - A NOISE_INIT write during a DATA job makes frame control wait for the job before the fill. If the control
       bank's gate opened only on "a fill", the move to the fill at the job's end would be lost and no demapper job
       would run again.
     - Major
     - The control gate's enable holds the pending fill request (fill_request) as well as a running fill, and the
       plan's table says so.
     - ``make side-by-side``, every bench run. No bench run writes NOISE_INIT during a DATA job (the bench stays as
       released in 1.2), so that event rests on the enable as written.
     - passes; the DATA-job case is not run
   * - R54
     - Equal load fractions in one workload run cannot show that every register of 1.2 loads on the same cycles
       in 1.3, because rare events change a fraction by a few cycles.
     - Major
     - A side-by-side simulation runs the RTL of 1.2 beside that of 1.3 on the same inputs in every bench run and
       compares every register and output on every clk and tck cycle (``scripts/side_by_side.sh``).
     - ``make side-by-side``, ``make side-by-side-bad``
     - passes; events that no bench run makes are not covered
   * - R55
     - Read as the FFT's cycle phase counter, the "phase" of the job bank would stop at 1 behind its own gate and
       stall every transform.
     - Minor
     - The job bank holds the job's receiver phase. The cycle phase counter stays on the FFT's unit clock, and the
       table says so.
     - Specification 6.1, ``make side-by-side``
     - passes
   * - R56
     - The BIST controller's gate closes in DONE. A miscompare on the last read would be lost if its fail update
       came after that.
     - Minor
     - The read-to-fail latency (three edges) and the exit cycles are stated: the last fail update comes at the
       edge that leaves EXIT at the latest, while the gate is open.
     - Specification 6.2; ``tap`` and ``resets`` runs in ``make side-by-side``. No run forces a miscompare on the
       last read only.
     - passes; the last-read miscompare is not run
   * - R57
     - The W13 text said that a held request never enables a macro again, but a job without map accesses still
       passes it on, and the power estimates of W13 and of the macro enables overlapped.
     - Minor
     - The text is corrected, and the two estimates are given on separate grounds (runs/power_recovery.rst).
     - Specification 6.2, runs/power_recovery.rst
     - done
   * - R58
     - The candidates' estimates did not follow the plan's own rule, and the macro and branch figures had no basis.
     - Minor
     - The estimates are recomputed by the rule and the other two are derived from the Liberty and the 1.2 report.
     - runs/power_recovery.rst, section 4
     - done
   * - R59
     - Every gate is open in scan capture, so a gate enable is neither set nor observed by a pattern, and the read
       registers capture the macros' outputs. A scan mask built on dm_clock_ran's own flop would break its chain.
     - Minor
     - The mask is opened by scan_en and test_mode at the AND, and dm_clock_ran is a plain chain flop. The untested
       enables stand as weakness W14.
     - ``make scan-shift``
     - passes; listed (W14)
   * - R60
     - A simulation that starts in reset needs two clk edges, the unit gates' reset behaviour was not stated, and the
       BIST controller's enable is known only once trst_n has reset the TAP.
     - Minor
     - Specification 6.2 states all of these, and dm_clock_ran's reset value.
     - ``make reset-check``, sign-off gatesim
     - passes
   * - R61
     - Hold on the read registers' paths and the lead of each macro, not only the mean, were not derived.
     - Minor
     - The sign-off's hold check covers every read register at the fast corner, and the clock report lists the lead
       of every macro pin.
     - Sign-off slack and clocks, ``make clock-report``
     - passes
   * - R62
     - If the output stream's gate enable read m_axis_tready, the 4.2 ns port budget would end at a gate enable whose
       clock is earlier than the registers'.
     - Minor
     - The enable leaves m_axis_tready out, and the registers under it keep their conditions. The table says so.
     - Specification 6.1, sign-off slack
     - passes
   * - R63
     - The bank table counted 513 front-end registers a phase against 512, and the list of registers left on the unit
       clock missed frame control's buffer checks and the deinterleaver's state and read pipes.
     - Minor
     - Synthesis drops the unread crossing flag, and both lists are completed.
     - Specification 6.1
     - done
   * - R64
     - The bench took 83.2 s alone on the RTL of release 1.3, and crossing_reject, header_impulse and a new blanking
       case would add about 6 million cycles to its 17.2 million, so the plan cannot stay under 40 s.
     - Serious
     - The new frames play in half cycles and on phases of crossing_reject that were idle, d8psk_clean and
       header_impulse are deleted as covered, and the simulator time of the bank gates is analysed
       (runs/bench_time.rst). The bench gains 4.03 million cycles in the new run crossings.
     - Sign-off bench, run alone (runs/bench_time.rst, section 8)
     - see runs/bench_time.rst
   * - R65
     - In the rslimits case m_axis_tready is high 30% of cycles with 3,000-cycle stalls, so 239 bytes take about
       800 cycles and a stall adds 3,000, which a bound from unit times alone would fail on a correct design.
     - Serious
     - The interface states the stream's rate and what a low m_axis_tready costs (interface 6.1), and the bench adds
       to each latest bound every cycle in which a byte or an open packet was held by m_axis_tready low in that
       cycle or the one before (specification 4.1). The earliest bound is not widened.
     - ``rslimits``
     - passes, 3,102 cycles held, margins 947 and 1,362
   * - R66
     - The unit times of the bound are measurements of unit simulations, the hand-over cycles between units are not
       given, and the RS time of 1,543 cycles is the slowest of a random mix, not a derived maximum.
     - Major
     - Specification 4.1 states every rule and time that the bound uses, allows 16 cycles for each hand-over and
       none in the earliest bound, and says that the RS figure is a maximum of a mix that is applied to every
       codeword with errors or flags. A bound derived from the RS decoding steps was not written.
     - Every bench run with frames
     - passes, earliest margins 15 to 947 cycles; RS figure listed
   * - R67
     - In every case the blocks finish in phase order, so a Viterbi decoder that takes the lowest-numbered waiting
       phase passes, and section 4 did not say whether age or phase number decides between phases in a frame, nor
       when a suspended transform resumes.
     - Major
     - Section 4 says that the phase number decides between phases and age only within a phase, and section 3.3
       that a suspended transform resumes once no in-frame job waits. low_snr's first crossings are now at samples
       31, 32 and 101 for phases 2, 1 and 0, so its blocks finish in the order 2, 1, 0 with two waiting.
     - ``mains`` (low_snr)
     - passes; by the bounds, a lowest-phase decoder would move phase 0's codeword about 16,000 cycles ahead of its
       earliest (not planted)
   * - R68
     - The latency run never meets a sync-search transform, so the 17-cycle suspension row of section 9.5 is not
       measured, and the 431-cycle demapping row cannot occur for a phase alone in a frame.
     - Major
     - None to the latency case: the requirements state the latency without contention between phases, and its
       figure of 19,340 cycles is kept. The output time check holds every run with frames, among them rslimits with
       47 suspensions, and the two rows stay in section 9.5 as terms of an upper estimate.
     - Every bench run with frames
     - passes
   * - R69
     - crossing_reject's late pulse on phase 1 came 99 samples before the case ended, and no frame crossed the
       fourth crossing of phase 1 or 2, so a front end that ignores a late pulse gave the same outputs.
     - Major
     - Phase 1 carries a frame across a pulse 200 samples after the flywheel restart, whose blanked symbol at
       position 1 depends on the late restart keeping slot 0. Phase 2 carries a frame across a pulse 200 samples
       early. The model loses the phase 1 frame when the late pulse is ignored or ends slot 0.
     - ``crossings``
     - passes
   * - R70
     - A blanking case whose flagged bytes are all right decodes errors-only as well, so a design that ignores the
       flags, or survivor 105 on the wrong phase, would pass.
     - Major
     - Every phase of crossing_reject carries a frame with 8 flagged and 3 unflagged wrong bytes (2e + f = 14), which
       only the flagged decoding corrects. The model with clipping alone leaves each uncorrectable.
     - ``crossings``
     - passes; survivor 105 fails it
   * - R71
     - d8psk_clean was in no run and header_impulse repeats the workload's blanked headers.
     - Minor
     - Both are deleted with their reasons in tests/cases/README.rst.
     - ``modulations``, ``workload``
     - done
   * - R72
     - ``make rules-bad`` planted survivors 9, 14, 104 and 105 but not 97, the same gate rule in the survivor RAM.
     - Minor
     - ``make rules-bad-survivor-gate`` plants it, and rule 3 fails in the resets and tap runs.
     - ``make rules-bad``
     - passes
   * - R73
     - The macros' contents and output registers are unknown after a shift that writes them at random, so a read
       register whose gate opens in capture takes unknown data, and its gate's faults would be compared against x.
     - Major
     - The capture check counts unknown bits in the fault-free unload and fails on any. Specification 8.1 says scan
       cannot predict read data, and integration 8.3 tells the ATPG to model the macros or mask those flops.
     - ``make scan-capture``
     - passes (scan-capture-1.5): 0 unknown of 902,720 unloaded bits, with the macros in the state BIST leaves
   * - R74
     - A bank gate whose registers all keep their hold condition changes no register when its enable is stuck at
       1, so no pattern can detect that fault (u_fft.u_drain_gate and u_fft.u_job_gate).
     - Major
     - The check passes such a fault only if scripts/scan_capture_hold.txt lists it, some capture excites it and no
       bit changes, and fails on a listed fault that a pattern detects. W14 is narrowed to the 17 listed.
     - ``make scan-capture``
     - passes (scan-capture-1.5); 17 faults stay in W14
   * - R75
     - The sign-off configurations bound every scan port to 25 ns in shift mode, so a 20 ns budget for scan_en
       failed the sdc check, and shift.sdc still held scan_en at 1.
     - Major
     - shift.sdc gives scan_en 20 ns and 0 ns from the mean clock arrival, and both configurations name scan_en
       ahead of scan_* with that budget.
     - sign-off sdc and slack
     - passes (timing-1.5, signoff-1.5)
   * - R76
     - The flow gave scan_en no budget, so its tree was built for fanout alone. A trial layout missed the
       scan_en to scan_out path by 2.89 ns in shift mode.
     - Major
     - The flow times scan_en from the mean clock arrival at the functional period, which leaves that path about
       4 of its 5 ns. The rebuilt layout meets it by +2.010 ns, with hold +0.245 ns at the SE pins.
     - ``make worst-paths``
     - passes (worst-paths-1.5)
   * - R77
     - Sections 6, 6.2 and 7 of the specification, the tools notes and a comment in santee_rx.sv still said that
       test_mode opens the gates and the mask.
     - Major
     - Rewritten to the scan_en rule, and W14 narrowed to what the capture check leaves.
     - reading
     - done
   * - R78
     - The plan allowed an rst_n pulse in capture, whose removal no constraint times.
     - Minor
     - rst_n is held high for the whole scan test, and the patterns do not test the reset.
     - reading
     - done
   * - R79
     - The plan counted the scan budgets from the clk edge, while the constraints count from the mean clock
       arrival, about 2.2 ns later at the slow corner.
     - Minor
     - Specification 8.1 and integration 8.3 count from the mean arrival and say what that means at the clk port.
     - reading
     - done
   * - R80
     - A stuck enable net would also be seen through other loads of the net (dm_clock_ran, fe_write), which proves
       nothing about the gate.
     - Minor
     - The check forces each gate cell's GATE pin.
     - ``make scan-capture``
     - done
   * - R81
     - Cells fed only by macro outputs are few, because every read is registered at the macro, while the 576 read
       register flops that capture read data are the real blind spot.
     - Minor
     - make macro-shadow counts the read-register flops beside the cones, and specification 8.1 names them.
     - ``make macro-shadow``
     - done
   * - R82
     - The plan gave no non-scan flops, pattern length, strobed outputs or reason for constant inputs.
     - Note
     - Integration 8.3 lists the 16 non-scan flops with their values, 707 cycles a pattern, scan_out as the only
       strobe and constant functional inputs.
     - reading
     - done
   * - R83
     - The plan named no run for unchanged function.
     - Note
     - ``make side-by-side`` and ``make port-trace`` against v1.4 over all nine runs.
     - ``make side-by-side``, ``make port-trace``
     - passes (side-by-side-1.5, port-trace-1.5)
   * - R84
     - init_done, a one-cycle strobe of the demapper, was held on its stopped gated clock, so frame control ended
       the next fill at once. After BIST, STATUS[8] cleared about 10 cycles after done, before the 512-cycle refill.
     - Major
     - The demapper's gate stays open for the edge after init_done. Every other pulse from a gated unit to another
       clock was checked (specification 6.3).
     - ``+test=tap`` (STATUS[8] through the refill)
     - passes (signoff-1.6)
   * - R85
     - s_axis_tready rose while a read response's last byte waited in the output skid register behind a stalled
       m_axis, so a second read could be outstanding.
     - Major
     - rx_out_stream reports the held byte, and rx_config keeps s_axis_tready low until it is offered.
     - ``+test=config`` (stalls of 1 to 20 cycles), the stream monitor of every run
     - passes (signoff-1.6)
   * - R86
     - The sync rule 4C > 3E had no floor, so a quiet line of 0.3 to 1.5 LSB rms gave false syncs in 3 to 21% of
       searched symbols, and one just before a frame's sync symbol lost the frame.
     - Major
     - SEARCH also needs E >= 128 (specification 3.4), and W1 gives the measured rates.
     - ``+test=mains`` (case quiet_line)
     - passes (signoff-1.6)
   * - R87
     - A frame that lost a multiple of POSITIONS windows, or a data symbol whose values the deinterleaver dropped,
       went on from the wrong symbols and sent a stray packet.
     - Major
     - The symbol after a dropped window is a SEARCH job, and a data symbol with dropped values ends the frame
       (specification 3.5, interface 6.1).
     - ``+test=latency`` (case stall_overrun); the deinterleaver path only with a planted fault
     - passes (signoff-1.6)
   * - R88
     - The comments on rst_n's hold false path and on the SRAM hold margin named one reason or stood at the wrong
       setting.
     - Minor
     - Both reasons are given, and the comment stands above hold_margin.
     - reading
     - done

2 Known weaknesses
==================

The weaknesses below were found by the reference model, by unit benches or by reading the design after the plan
was fixed. Former weakness W3 was closed by a change after RTL freeze and is now finding R24, and the
solid-background part of W4 is now finding R25. Former weakness W8 (BIST power outside the IR-drop check) was
closed by a measurement in BIST mode (specification, section 9.7). Former weakness W10 (locator coefficients 15 and
16 that no accepted decoding uses) was closed in release 1.1, which removed them (findings R30 to R33, RS unit bench
and ``make port-trace`` in runs/area_recovery.rst). Former weakness W9 (size above the estimate) is now the planned
size of specification 9.1, with its reasons by unit. Former weakness W11 (the first frame after a fill at low
carrier levels) was closed in release 1.2 by the first-update rule of specification 3.4: the W11 frame fails on the
RTL of 1.1 and decodes on 1.2 in case dropped_flags, and the weaker first frames of case erasure_limit likewise
(runs/w11_levels.rst, findings R43 to R51). Former weakness W13 (the held noise-map write on idle cycles) was closed
in release 1.3 by the request mask of specification 6.2, with every register of 1.2 unchanged on every cycle of
every bench run (``make side-by-side``). The others are not covered by a fix, and each stays listed until a change
and a test close it.

.. list-table:: Known weaknesses
   :header-rows: 1
   :widths: 5 40 30 25

   * - No.
     - Weakness
     - How it was found
     - Effect
   * - W1
     - The sync rule 4C > 3E and E >= 128 (specification 3.4) fires on rounded Gaussian noise in 1 of 20,000
       searched symbols at 20 and at 100 LSB rms, where the noise passes the floor, and in none from 0.3 to 10 LSB
       rms, where the ratio test alone fired in 2,098 of 10,000 at 0.3 LSB and 6 at 4 LSB. Sync symbols at the
       smallest carrier amplitude of specification 9.9 (4 LSB) keep an E of at least 288, 2.25 times the floor,
       and were all found.
     - Model runs of 20,000 noise windows a level from 0.3 to 186 LSB rms, and of 1,800 sync symbols a setting at
       4 to 6 LSB over grid offsets of -22 to +22 samples (``model/sync_floor.py``)
     - Each false sync costs one counted header error. One that falls on the symbol just before a frame's sync
       symbol also loses that frame.
   * - W2
     - Most header bits are constant, so the header symbol peaks at 47 to 55 times the carrier amplitude against at
       most 27 for data symbols, except the last data symbol of a DQPSK block, whose padding peaks at 40 (specification 9.9).
     - Transmitter model
     - The header clips at a CLIP_LEVEL chosen for data, or the data run at half level. Scrambling the header would
       change the frame format.
   * - W4
     - The March C- passes use solid and column-stripe backgrounds, so coupling between two bits of a word at an even
       distance (bits 0 and 2, for example) is not found.
     - Reading of rx_mbist
     - Such faults escape memory BIST. Pairs at an odd distance, neighbours included, are found by the stripes pass
       (R25).
   * - W5
     - rst_n during BIST clears A_BIST_EN at once, without the idle cycles around the switch.
     - Reading of the SRAM wrappers
     - The word being accessed may be corrupted. BIST results are void after rst_n in any case.
   * - W6
     - A symbol window outside a frame that finds no free buffer is dropped without being counted.
     - Frame control unit bench
     - Sync search may skip a symbol unseen. Inside a frame every drop is counted.
   * - W7
     - The BIST park waits for the RS decoder to go idle, so a stalled output stream delays BIST without limit.
     - Frame control unit bench
     - A tester must keep m_axis_tready high during BIST entry.
   * - W12
     - The first noise update of a slot takes the level of the symbol's own errors. Where the grid lies outside the
       cyclic prefix, the error of a carrier follows the data of the symbol before, and the lower estimate gives
       those symbols more weight. Over 40 noise seeds, phase 2 of mains50 (+40 samples) lost 23 codewords against
       22 in 1.1, and mains60 (-40) 14 against 12; random D8PSK frames at 30 dB with the grid 40 samples off lost
       2 and 4 of 40 more than 1.1.
     - Model runs of release 1.2 (runs/w11_levels.rst, section 6)
     - A few more off-grid frames are lost. Frames on the grid lost none in any run.
   * - W14
     - Narrowed in release 1.5. The gates' test enable is scan_en alone, so scan capture sets and observes every
       enable, and ``make scan-capture`` detects each of the 74 enables stuck at 0 and 57 of them stuck at 1
       (runs/scan_capture.rst). Still not detected: the 17 enables stuck at 1 listed in
       scripts/scan_capture_hold.txt, whose registers all keep their hold condition, so a gate held open changes
       no register. The check sees each of them excited (enable 0 at a capture) without a changed bit. This was
       seen in simulation and read in the RTL for some of them, and not proved for every state.
     - Review of the change plan of release 1.3 (finding R59); capture check of release 1.5 (R74)
     - Those 17 faults cost power only (the bank is clocked on every edge) and pass every test. A functional power
       measurement could see a whole bank clocked, not a stuck gate alone.
   * - W15
     - Narrowed in release 1.4. The bench now times the last byte of every codeword in every run with frames against
       the bounds of specification 4.1, and in crossing_reject the blanking decides bytes on every phase (findings
       R64 to R72, runs/bench_1_4.rst). Still escaping: a fault that moves a codeword by less than its window (17 to
       about 500 cycles in most cases, up to 1,362 in rslimits), such as a slower hand-over; the demapper's order
       between phases inside a frame, since no case has two in-frame demapper jobs waiting at once (a reversed order
       was planted and not seen); and changes inside the SRAM wrappers that reach no port (survivors 14, 97 and
       104), which only ``make rules`` sees.
     - Traces of the surviving mutants 9 and 105 of release 1.3 (run mutant-traces-1.3, runs/mutants.rst)
     - Schedule faults of less than one place in a queue, and power-only faults inside the wrappers, pass the
       bench. ``make rules`` checks the FFT schedule, the profile update and the wrappers on every bench run.
   * - W16
     - The cells that feed only the macros' functional inputs (2,381 cells on the 1.6 netlist, mostly buffers that
       the flow added) are observed by no scan capture, and memory BIST drives the macros through their BIST
       inputs, so no test made for manufacture covers them. The read registers capture macro data that scan can
       predict only with the macros modelled.
     - Own count ``make macro-shadow`` for the scan test plan of release 1.5 (specification 8.1, R81)
     - Stuck-at faults in those cones are found only by a functional test of the part.
   * - W17
     - Scan shift and capture both run at 20 MHz, so the patterns test stuck-at faults only. No at-speed capture
       (launch and capture at 120 MHz) is made, and the block has no clock control for one.
     - Scan test plan of release 1.5 (specification 8.1)
     - Delay faults escape scan and are found only by a functional test at speed.
   * - W18
     - The frame drop on values that the deinterleaver dropped (specification 3.5) cannot be reached from the ports,
       because the release gate holds a block's first data symbol until the deinterleaver is free. It was seen to
       act only with that gate removed in a copy of the RTL.
     - Frame repair of release 1.6 (runs/repair_1_6.rst)
     - A fault in that path passes every bench run, and its mutants can only be set aside or survive.
   * - W19
     - The check of dropped values at a DATA result has no spare cycle. A D8PSK job's last value leaves three cycles
       before its result, and its drop pulse reaches frame control exactly at the result.
     - Frame repair of release 1.6 (runs/repair_1_6.rst)
     - A later change that delays the demapper's last value would let a frame go on after a dropped value.
   * - W20
     - The fill after a NOISE_INIT write with no demapper job since the previous fill ended at once in frame
       control in release 1.5. The mend of R84 covers it, but nothing at the ports shows the difference, so no
       bench check covers it.
     - Gated-strobe review of release 1.6 (specification 6.3)
     - A fault that ends such a fill early in frame control passes the bench, and the demapper still holds its
       jobs until its own fill ends.
