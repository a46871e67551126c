.. ------------------------------------------------------------------
.. specification.rst
.. Functional specification and derivations of santee_rx
.. ------------------------------------------------------------------

=======================
santee-rx specification
=======================

1 Design
========

santee_rx is a narrowband power-line OFDM receiver for the three phases of the mains. Each phase has its own AFE,
which delivers one 12-bit sample every 100 cycles of the 120 MHz core clock (1.2 MS/s) and a pulse at each zero
crossing of the mains voltage. Each phase has its own front end, two symbol buffers, a noise map and a deinterleaver
memory. One FFT, one demapper, one Viterbi decoder and one RS decoder, the common units, serve the three phases in turn. Decoded bytes
leave on an 8-bit AXI4-Stream master, and the MAC configures the block through an 8-bit AXI4-Stream slave. A TAP
gives access to the memory BIST controllers through an IEEE 1687 network.

The data flow of one phase is shown below.

.. code-block:: text

   AFE -> front end -> symbol buffer -> FFT (in place) -> demapper -> deinterleaver -> Viterbi -> RS -> m_axis
                                                             |
                                                         noise map

Frame control (rx_frame_ctrl) keeps the frame state of every phase, owns the symbol buffers and queues the phases
for the common units. The ports, the packet formats, the registers and the outcome of requests that meet on one
resource are given in doc/interface.rst.

The reference model in model/ implements the signal processing of sections 2 and 3 bit for bit, though not the
cycle timing or the scheduling. ``model/gen_cases.py`` generates the test cases in tests/cases/, and
``model/check.py`` runs the receiver model on them.

2 Frame format
==============

2.1 Samples, symbols and carriers
---------------------------------

A symbol is 300 samples, a cyclic prefix of 44 samples followed by 256 samples. The receiver's FFT window takes
samples 22 to 277 of each 300-sample symbol slot, the middle of the prefix, so the window tolerates an offset of
up to 22 samples either way between the transmitter's and the receiver's symbol grids.

Bin 8 is the phase reference and bins 9 to 80 carry data, 72 carriers numbered c = k - 9. Every other bin is 0.
The transmitter sets X_8 to the carrier amplitude and X_k = X_(k-1) exp(j phi_c) for k = 9 to 80, takes the real
signal as twice the real part of the inverse transform and copies the last 44 samples ahead of the 256 as prefix.

The information is in the phase step phi_c between neighbouring bins. With z = X_k conj(X_(k-1)), the receiver
decides each bit from the sign of a metric m_b, where a positive metric means bit 0. The mapping is Gray coded.

.. list-table:: Differential mapping
   :header-rows: 1
   :widths: 12 10 38 40

   * - Modulation
     - Bits
     - Phase step
     - Metrics
   * - DBPSK
     - b0
     - 0 for b0 = 0, 180 degrees for b0 = 1
     - m0 = Re z
   * - DQPSK
     - b0 b1
     - (0,0) 45, (1,0) 135, (1,1) 225, (0,1) 315 degrees
     - m0 = Re z, m1 = Im z
   * - D8PSK
     - b0 b1 b2
     - 22.5 + 45 n degrees, b0 = 1 iff Re < 0, b1 = 1 iff Im < 0, b2 = 1 iff abs(Re) < abs(Im)
     - m0 = Re z, m1 = Im z, m2 = abs(Re z) - abs(Im z)

A symbol therefore carries 72, 144 or 216 values (72 x bps with bps = 1, 2 or 3 bits per carrier). Value j of a
symbol belongs to carrier c = j div bps and bit b = j mod bps, so the carriers come in ascending order, each with
b0 first.

Because the window starts 22 samples into the prefix, every product z is rotated by -2 pi (22 + d) / 256, where d
is the offset of the transmitter's grid behind the receiver's. This is -30.9 degrees at d = 0, and it changes by a
further -22.5 degrees for every 16 samples of offset. The demapper estimates the rotation on every sync symbol and removes it
(section 3.4).

2.2 Symbol grid and noise slots
-------------------------------

The symbol grid of a phase restarts at every accepted or predicted zero crossing (section 3.1). Sample n = 0 is
the sample that carries the zero-crossing pulse. Positions 0 to P - 1 are 300 samples each, where P is the
POSITIONS register (39 at 50 Hz, 32 at 60 Hz). The rest of the half cycle up to the next crossing is guard and
carries no symbol. At 50 Hz the half cycle is 12,000 samples and the guard 300 samples, and at 60 Hz 10,000 and 400.

Every half cycle is divided into 32 noise slots of L = floor(H / 32) samples, where H is the measured half-cycle
length in samples (section 3.1), so sample n belongs to slot min(31, floor(n / L)). A position belongs to the slot
of its middle sample, sample 150 of its 300.

2.3 Frame structure
-------------------

A frame is a sync symbol, a header symbol and the data symbols of one or two FEC blocks. The sync symbol may sit at
any position. A frame continues across the guard into the next half cycle, and inside a frame the first position
after every crossing (position 0) carries the sync symbol again. This re-sync carries no data, and the receiver
re-estimates the rotation on it. A frame whose sync symbol is at position 0 needs no extra re-sync there. The header
never sits at position 0, because a frame whose sync is at position P - 1 gets a re-sync at position 0 first.

.. list-table:: Frame lengths in symbols, without re-syncs
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Modulation
     - Data symbols per block
     - One block
     - Two blocks
     - Payload bytes
   * - DBPSK
     - 57
     - 59
     - 116
     - 239 or 478
   * - DQPSK
     - 29
     - 31
     - 60
     - 239 or 478
   * - D8PSK
     - 19
     - 21
     - 40
     - 239 or 478

The longest frame, which the latency figure refers to, is the two-block D8PSK frame. It spans one crossing, or two
when its sync is at position 38 or later, and takes a re-sync after each.

2.4 Sync symbol
---------------

The sync symbol is a DQPSK symbol with known bits, the first 144 outputs of a PRBS7 generator (x^7 + x^6 + 1). Its
7-bit register starts at all ones. Each step outputs bit 6 XOR bit 5 of the register and shifts that output in at
bit 0. Carrier c gets b0 = output 2c and b1 = output 2c + 1. The 72 values (b1, b0) form the constant below, with
carrier c in bits 2c + 1 and 2c.

.. code-block:: text

   SYNC_PATTERN = 144'h18207f54cee9637b5b2470be57344f143040

2.5 Header
----------

The header symbol is DBPSK and carries 24 bits h0 to h23, each three times: bit i is sent on carriers i, i + 24
and i + 48. The fields are listed below.

.. list-table:: Header fields
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - h[1:0]
     - Modulation of the data symbols: 1 DBPSK, 2 DQPSK, 3 D8PSK, 0 invalid
   * - h[2]
     - Number of FEC blocks minus 1
   * - h[7:3]
     - 0, not checked by the receiver
   * - h[15:8]
     - Frame sequence number, not used by the receiver
   * - h[23:16]
     - CRC-8 over h0 to h15, h0 first, polynomial x^8 + x^2 + x + 1 (0x07), initial value 0, no reflection and no
       final inversion, CRC bit k in h[16 + k]

The CRC register shifts toward its most significant bit. For each header bit, the feedback is register bit 7 XOR
the header bit, the register shifts left by one, and 0x07 is added when the feedback is 1. A two-block D8PSK header
with sequence number 0 has h[15:0] = 0x0007 and CRC 0x43.

The receiver takes the sum of the three derotated real parts of bit i (section 3.4) and decides h_i = 1 where the
sum is negative. A header with a wrong CRC or modulation 0 is dropped and counted in HEADER_ERRORS, and the phase
returns to sync search.

2.6 FEC block
-------------

The 239 payload bytes of a block are encoded in RS(255,239) over GF(256) with primitive polynomial 0x11D, alpha = 2
and generator roots alpha^0 to alpha^15. Byte 0 is the coefficient of x^254, and the parity bytes are 239 to 254.
The 2,040 codeword bits, byte 0 first and each byte most significant bit first, enter a K = 7 rate-1/2
convolutional encoder with generators 133 and 171 (octal). Its register w holds the input u_t in bit 6 and the six
previous inputs below it, so c0 = parity(w AND 133) and c1 = parity(w AND 171). The encoder starts in state 0 and
six zero tail bits end the block, which gives 2,046 steps and 4,092 coded bits. Coded bit i is c0 of step i div 2
for even i and c1 for odd i.

Four zero bits pad the coded bits to 4,096, which a block interleaver of 64 rows and 64 columns writes by rows and
reads by columns. Coded bit i (row r = i div 64, column q = i mod 64) is sent at position t = 64 q + r. Positions
t = 0 to 4,095 fill the block's data symbols in order, value j of data symbol s being position s x 72 bps + j. The
last data symbol of a block has room beyond position 4,095 (8 values in D8PSK, 80 in DQPSK, 8 in DBPSK), and the
transmitter sends 0 there. Every FEC block is thus padded to whole symbols, so the second block of a frame starts
with a new symbol.

2.7 Soft values
---------------

A soft value is 4 bits in two's complement, from -7 to +7, where a positive value means bit 0. The code 4'b1000
(-8) marks an erased value, which the Viterbi decoder counts as 0. Eight soft values form a 32-bit word, value v
in bits 4v + 3 to 4v.

3 Units
=======

3.1 Front end
-------------

There is one front end per phase (rx_front_end). It registers the AFE inputs at the port and handles each sample in
8 cycles plus 1 to 33 cycles of profile update, so samples must come at least 45 cycles apart (they come every 100).

**Crossings.** Tracking starts with the first zero-crossing pulse after reset. The samples before it are ignored
entirely. The sample that carries an accepted pulse is sample n = 0 of the new grid, and the interval count of each
later sample is cand = min(n, 16,383). H, the half-cycle estimate, is 12,000 after reset, and the acceptance window
is W = floor(5 H / 256), 234 samples at 50 Hz (2%). The rules are listed below.

.. list-table:: Crossing rules
   :header-rows: 1
   :widths: 22 78

   * - State
     - Rule
   * - Unlocked
     - Every pulse is accepted and restarts the grid. From the second pulse on, H takes the interval cand. The phase
       locks when an interval was already known and H - W <= cand <= H + W (H and W before the update) with
       cand below 16,383.
   * - Locked
     - A pulse with H - W <= cand <= H + W is accepted, restarts the grid and sets H to cand. Other pulses are
       ignored. When cand reaches H without an accepted pulse, the grid restarts there (flywheel).
   * - After a flywheel restart
     - A pulse with cand <= W, counted from the flywheel restart, is accepted late, restarts the grid again and sets
       H to min(H + cand, 16,383). At cand = W + 1 without one the crossing counts as missed. The fourth missed
       crossing in a row unlocks the phase, keeps H and raises lock_lost, on which frame control drops a frame in
       progress. The unlock also clears the known interval, so the first pulse after it only sets H.

Every restart raises the crossing pulse, so a late crossing gives two. A pulse outside the window, such as the one
after a mains phase jump beyond 2%, is ignored and the grid runs on from the prediction.

**Slots and impulse profile.** The slot length L of section 2.2 takes H as set by the restart, and a length of 0
acts as 1. The slot advances every L samples and stays at 31 until the next restart. A slot ends when the slot
advances and at every restart after the first, except the restart on a late pulse, which keeps slot 0 of the
flywheel grid and its peak running. The impulse profile holds one value P[s] per slot, 0 after reset and at most
2,047. At the end of slot s it is updated as P[s] = P[s] + ((peak_s - P[s]) >>> 2), where peak_s is the largest
sample magnitude of the slot in this half cycle, and the magnitude of -2048 is taken as 2047.

Each sample x is handled after the grid and slot update, with the profile value of its slot before that slot's own
update. A sample with abs(x) > CLIP_LEVEL is blanked (set to 0) where P[slot] > CLIP_LEVEL too, and clipped to plus
or minus CLIP_LEVEL otherwise. Every other sample passes unchanged.

A full-scale impulse raises its slot's profile to 511, 895, 1,183, 1,399, 1,561 and 1,682 in six half cycles, so
at the reset CLIP_LEVEL of 1,600 an impulse that recurs in one slot is blanked from the seventh half cycle on, and
at a CLIP_LEVEL below 511 from the second.

**Windows.** Positions count to 63 and then stay there. For positions below POSITIONS, the samples at offsets 22
to 277 of the position form the window. The sample at offset k is written at address k - 22 of a symbol buffer of
the phase as I = sample <<< 3, sign-extended to 16 bits, and Q = 0. At the window's first sample the front end claims buffer a if it is free, else
b. When neither is free, or while frame control has parked the units, the window is dropped and counted as one
overrun. A park that begins during a window also drops it with one overrun. One cycle after the window's last write
the front end reports the symbol with its buffer, its position, the slot of its sample 150, a re-sync flag for
position 0 and the erased flag, which is set when any of the 256 window samples was blanked. A restart during a
window abandons the window without an overrun, and the front end keeps the claimed buffer for its next window.

3.2 Symbol buffers
------------------

Each phase has two 256 x 32 symbol buffers, a and b. A word holds I in bits 31 to 16 and Q in bits 15 to 0, 16 bits
each in two's complement. Frame control gives each buffer one owner at a time, front end, FFT or demapper, and
rx_symbol_port connects the owners to the buffers. Read data arrive two cycles after the request. A buffer is free
from the end of its demapping until its front end claims it for the next window.

3.3 FFT
-------

rx_fft computes a 256-point radix-2 decimation-in-frequency transform in place in a symbol buffer. The input is in
natural order, and bin k ends at address bitrev8(k). Stage s = 0 to 7 has span 128 >> s. Its butterflies combine
a at address i and b at i + span, for every i whose bit log2(span) is 0, with twiddle index (i mod span) << s. The
twiddle W^n = exp(-j 2 pi n / 256) is stored as wr = round(4096 cos(2 pi n / 256)) and wi = round(-4096 sin(2 pi n
/ 256)), 14 bits signed. No value falls on a rounding tie.

Every component is an integer, and >>> is an arithmetic shift, which rounds toward minus infinity. The butterfly is

.. code-block:: text

   sum  = a + b
   diff = a - b
   A'    = sat16((sum + 1) >>> 1)
   B'.re = sat16((diff.re * wr - diff.im * wi + 4096) >>> 13)
   B'.im = sat16((diff.re * wi + diff.im * wr + 4096) >>> 13)

so each stage halves the values and the transform returns the DFT divided by 256. A carrier of amplitude a in the
AFE samples gives a bin of magnitude about 4a.

The FFT starts one butterfly every four cycles (read a, read b, write the results of earlier butterflies) and
drains each stage before the next, which gives 8 x 131 x 4 = 4,192 cycles. In the unit's simulation a transform took
4,194 cycles from job acceptance to done_valid. A job that is not urgent is suspended at a butterfly boundary when
an urgent job arrives, and resumed after it once no job of a phase inside a frame waits, and the urgent job was accepted 10 to 17 cycles after it arrived. At
most one job is suspended, and an urgent job is never suspended.

3.4 Demapper
------------

rx_demapper reads bins 8 to 80 of a transformed symbol and runs one of four jobs: SEARCH, SYNC (re-sync), HEADER or
DATA. Every job handles one carrier every five cycles in a fixed pipeline. In the unit's simulation HEADER and DATA
jobs took 383 cycles from acceptance to result_valid, and SEARCH and SYNC jobs 413 + sh cycles (413 to 431), because
the sync decision is formed one bit a cycle and R is shifted one bit a cycle. sat20 clamps to 20 bits signed.

The differential products are, with X_k = a + jb and X_(k-1) = g + jh,

.. code-block:: text

   z.re = sat20((a*g + b*h) >>> 6)
   z.im = sat20((b*g - a*h) >>> 6)

SEARCH and SYNC correlate the products with the sync pattern. With sr = 1 - 2 b0 and si = 1 - 2 b1 of carrier c's
sync bits, each carrier adds z conj(sr + j si) = (sr z.re + si z.im) + j (sr z.im - si z.re), which is exact and
carries a gain of the square root of 2, to r (28 bits signed). E is the sum of abs(z.re) + abs(z.im) over the 72
carriers and C = abs(r.re) + abs(r.im). SEARCH finds the sync when 4C > 3E and E >= E_MIN, with E_MIN = 128. A
clean sync symbol gives C / E between 1.0 and 2.0, depending on the rotation. Both jobs write the phase's rotation
estimate R, found or not:

.. code-block:: text

   m    = max(abs(r.re), abs(r.im))
   sh   = max(0, bitlength(m) - 10)
   R.re = r.re >>> sh
   R.im = r.im >>> sh          (11 bits signed, 0 after reset)

The floor E_MIN keeps the ratio test off a quiet line. Under noise of about 1 LSB rms most samples round to 0 or plus
or minus 1, and the shift of z toward minus infinity leaves most products at 0 or -1, so a few nonzero products can
give a C / E near 1. A sync symbol of carrier amplitude a gives products of about a^2 / 4 (section 9.9), and each
adds between abs(z) and 1.41 abs(z) to E, so E is at least about 18 a^2, which is 288 at the smallest carrier
amplitude of section 9.9 (4 LSB). Noise windows up to 10 LSB rms give an E of at most 95. E_MIN lies between the two,
and as a power of two it takes one OR of E[26:7]. SYNC makes no decision, because frame control places the re-sync at
position 0 inside a frame, so the floor does not apply to it.

``model/sync_floor.py`` measured both sides on Gaussian noise rounded to integers. The table below gives the sync
decisions on 20,000 noise windows a level. Above 10 LSB rms the noise windows pass the floor, and the ratio test
decides alone.

.. list-table:: Syncs found per 10,000 noise windows
   :header-rows: 1
   :widths: 25 25 25 25

   * - Noise (LSB rms)
     - 4C > 3E alone
     - 4C > 3E and E >= E_MIN
     - Largest E
   * - 0.3
     - 2,098
     - 0
     - 24
   * - 0.8
     - 692
     - 0
     - 29
   * - 1.5
     - 319
     - 0
     - 41
   * - 3
     - 13.5
     - 0
     - 63
   * - 5
     - 1.5
     - 0
     - 81
   * - 10
     - 0
     - 0
     - 95
   * - 20
     - 0.5
     - 0.5
     - 187
   * - 100
     - 0.5
     - 0.5
     - 4,401
   * - 186
     - 0
     - 0
     - 15,376

Sync symbols at carrier amplitudes of 4, 5 and 6 LSB were found in every one of 1,800 windows a setting, under noise
of 0.3, 1.5 and 10 LSB rms (the channel noise of the frames of section 9.9) and at grid offsets of -22 to +22
samples with 40 noise draws each. These offsets turn the products by 0 to -62 degrees, which holds the rotations of
the smallest C / E (offset -22) and of the smallest E (offset +10). The smallest E was 288, 453 and 652, which is
2.25, 3.5 and 5.1 times E_MIN, and at 3 LSB it was still 178.

HEADER and DATA derotate the products by R:

.. code-block:: text

   z'.re = sat20((z.re * R.re + z.im * R.im) >>> 10)
   z'.im = sat20((z.im * R.re - z.re * R.im) >>> 10)

HEADER sums z'.re of carriers i, i + 24 and i + 48 and checks the header as in section 2.5.

DATA forms the metrics of section 2.1 from z' and decides b0 = (z'.re < 0), b1 = (z'.im < 0) and
b2 = (abs(z'.re) < abs(z'.im)). The decided point d is a unit vector in Q10, listed below. The sign of d.re
follows b0 and the sign of d.im follows b1 (1 = negative).

.. list-table:: Decided points
   :header-rows: 1
   :widths: 25 75

   * - Modulation
     - abs(d.re), abs(d.im)
   * - DBPSK
     - 1024, 0
   * - DQPSK
     - 724, 724
   * - D8PSK
     - 946, 392 for b2 = 0, and 392, 946 for b2 = 1

The error across the decided point updates the noise estimate N of the symbol's slot and the carrier, and the
estimate scales the soft values:

.. code-block:: text

   e      = (z'.im * d.re - z'.re * d.im) >>> 10
   n      = min(4095, abs(e))
   N_f    = N + ((n - N) >>> 3)
   A      = A + ((n - A) >>> 2)            (A = N of carrier 0 before carrier 0)
   N_new  = F ? min(A, N_f) : N_f          (12 bits, written back with F = 0)
   shift  = max(bitlength(N_new) - 2, 0)
   soft_b = clamp(m_b >>> shift, -7, +7)

Each estimate normally moves one eighth of the way to the measured error (N_f). The first update of a slot after a
fill of the noise maps uses the level A instead, a running mean of the errors across the symbol's carriers, which
the job forms in ascending carrier order from the stored estimate of carrier 0. Only a level below N_f is taken, so
no update gives a larger estimate than N_f. The first-update flag F marks an estimate that no DATA job has updated
since the last fill. Taking A in place of each carrier's own error n keeps one carrier's chance small error from
weighting that carrier alone, and taking the lower of A and N_f keeps an impulse on one carrier from raising the
estimates of the carriers after it. Section 9.9 gives the input levels that this rule serves.

A DATA job for a symbol with the erased flag sends every value as 4'b1000 and neither reads nor writes the noise
map. SEARCH, SYNC and HEADER jobs ignore the erased flag and never touch the noise map, so sync and header symbols
never give erased values.

The noise map of a phase holds 32 slots x 72 carriers. The estimate of carrier c in slot s is in word
16 s + c div 5, bits 12 k + 11 to 12 k with k = c mod 5. Bit 60 is the first-update flag F of the word's five
estimates and bits 63 to 61 are 0. Word 16 s + 14 holds only carriers 70 and 71, and its other three fields are
written back as they were read. Word 16 s + 15 is written only by the fill. A DATA job reads and writes back the
15 words of its slot, 30 accesses a symbol, and the flag adds no access and no cycle. After reset, after memory BIST and after every write to NOISE_INIT, the demapper writes every word of the
three maps with five copies of NOISE_INIT and F = 1, the three maps in parallel in 512 cycles. Frame control starts the fill
once the demapper is idle and starts no demapper job until it ends, and symbols wait in their buffers meanwhile.

Every job of a slot updates all 15 words of the slot, so the words of one slot always hold the same F. The
events that touch F are listed below.

.. list-table:: First-update flag F
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Effect on F and the estimates
   * - Reset (rst_n), BIST exit or abort, NOISE_INIT write
     - The fill that follows writes NOISE_INIT and F = 1 into every word. A DATA job in flight at a NOISE_INIT write
       ends first and writes its words with F = 0, which the fill then overwrites.
   * - BIST run of any set of controllers
     - The noise-map controller's March elements overwrite every bit of the maps, F included. Whichever controllers
       ran, no demapper job runs until the refill at the end has set F again.
   * - Write of another register (CLIP_LEVEL, POSITIONS, ERASE_THRESHOLD, CONTROL)
     - None. A phase that is disabled and enabled again keeps its estimates and flags, as it keeps them in a
       jump or loss of the zero-crossing grid, which changes the samples that a slot covers but not its words.
   * - DATA job of a symbol with the erased flag (blanked)
     - None, because the job neither reads nor writes the map. The next DATA job of the slot makes the first update.
   * - SEARCH, SYNC and HEADER jobs
     - None. They never touch the map.
   * - First update on a clipped symbol, or with one carrier hit by an impulse
     - F is cleared as on any other symbol. The estimates are at most N_f, so they are never larger than those of
       the normal update. A takes a quarter of each carrier's error, so after a saturated error (4,095) it stays
       above N_f for about the next 11 carriers, which then take N_f as in release 1.1.
   * - Slot that no symbol falls in
     - F stays 1. With the reset POSITIONS, slot 31 holds no position at 50 Hz or 60 Hz.
   * - lock_lost during a DATA job
     - The job runs to its end and updates the map, although frame control ignores its result.

The soft values go to the deinterleaver at most one a cycle, carriers in ascending order with b0 first, at position
t = symbol_index x 72 bps + c bps + b, where symbol_index counts the data symbols of the block from 0. Values with
t >= 4,096 are not sent.

3.5 Frame control
-----------------

rx_frame_ctrl keeps a state for each phase: SEARCH, HEADER or DATA. The kind of a symbol's demapper job is fixed when
the job is offered, from the state after every earlier result of that phase, as listed below.

.. list-table:: Demapper job of a symbol
   :header-rows: 1
   :widths: 25 30 45

   * - State
     - Symbol
     - Job, and state after its result
   * - SEARCH
     - any
     - SEARCH. HEADER when the sync is found.
   * - HEADER or DATA
     - position other than the one expected, or the first symbol after a dropped window
     - SEARCH. The frame is dropped without a count.
   * - HEADER or DATA
     - position 0
     - SYNC. No change.
   * - HEADER
     - other position
     - HEADER. DATA with the header's modulation and block count, with frame_start, or SEARCH with header_error.
   * - DATA
     - other position
     - DATA with the block's data symbol index. After the last data symbol of a block (19, 29 or 57), block_done
       and a Viterbi job. SEARCH after the last block.

The expected position is the one after the phase's last symbol, position + 1, or 0 when that reaches POSITIONS. A
frame that loses a symbol is dropped rather than decoded from the wrong symbols, and no packet comes from the block
that lost it. The position alone does not show every loss, because a loss of POSITIONS windows, or a multiple of
it, leaves the next symbol at the expected position. Frame control therefore marks the first symbol that a front end
stores after a dropped window of its phase, whether the phase was inside a frame or not, and that symbol is a SEARCH
job. The frame is dropped when the demapper accepts that job, and the phase searches from that symbol on. A DATA job
whose soft values the deinterleaver dropped (section 3.6) ends the frame at its result, as lock_lost does, so it
gives no block_done and no Viterbi job, and the next symbol is a SEARCH job. A block that was complete before the
loss is decoded and sent as usual. lock_lost returns the phase to SEARCH at once, and the result of its job in
flight is ignored. The erased flag goes only with DATA jobs.

OVERRUNS (section 4) counts a dropped window when, as it is dropped, the phase is inside a frame by the results of
the symbols demapped so far, or the units are parked. The loss does not end the frame. The frame ends when the
demapper accepts the SEARCH job of the symbol after the gap, or earlier when a symbol buffered ahead of the gap ends
it, and every window of the gap dropped before that end counts. A stall that drops one half cycle of a frame's
windows at POSITIONS 39 therefore counts 39. A window dropped after the end counts only once the phase has entered
a new frame. A DATA job with dropped values counts once, whatever the number of values.

Each symbol buffer is FREE, FILLING (owned by the front end), FULL, FFT (owned by the FFT), TRANSFORMED or DEMAP
(owned by the demapper). A front end's claim takes a FREE buffer to FILLING, its symbol report to FULL, the FFT
takes it to FFT and TRANSFORMED, and the demapper to DEMAP and back to FREE. Only the FILLING, FFT and DEMAP states
connect the buffer to a unit, so a front end can write only the buffer it claimed. Frame control also runs the
noise-map fill after reset, after BIST and after a write to NOISE_INIT, parks the units for BIST and counts
overruns (section 4).

3.6 Deinterleaver
-----------------

rx_deinterleaver holds one 4,096-value block per phase in its 512 x 32 memory. It packs eight values of positions
8w to 8w + 7 into word w and writes the word when the value with t mod 8 = 7 arrives. The Viterbi decoder reads
coded bit i at position t = 64 (i mod 64) + i div 64, which is word {i[5:0], i[11:9]} and nibble i[8:6], with the
value two cycles after the request.

A phase's block goes from free to filling with its first value, to full when frame control reports the last value,
to decoding with the first Viterbi read, and back to free when the Viterbi decoder releases it after reading every
coded bit. A value that arrives for a full or decoding block is dropped and counted as an overrun of its symbol, and
that symbol's frame is dropped (section 3.5). A block that a dropped frame leaves filling stays filling. The phase's
next block takes it over and writes all of its 4,096 positions, because 19, 29 or 57 data symbols carry at least
4,096 values, so no value of the dropped frame reaches the Viterbi decoder.

3.7 Viterbi decoder
-------------------

rx_viterbi decodes one block at a time with ACS_UNITS add-compare-select units (8 by default, or 16, section 9.1), so
a trellis step takes 64 / ACS_UNITS cycles.

The state after step n is S = (u_(n-5), ..., u_n) with the newest bit in the least significant bit, and the decoder
starts in state 0. The transition from p with input b goes to s = ((p << 1) | b) AND 63, and the encoder register
of that step is w = (p << 1) | b with bit order reversed against section 2.6 (bit 0 newest). The predecessors of s
are p0 = s >> 1 and p1 = (s >> 1) | 32, and the decision bit of s is 1 when p1 was chosen.

The branch metric of expected bits (e0, e1) is (e0 ? -s0 : s0) + (e1 ? -s1 : s1), with s0 and s1 the soft values of
coded bits 2n and 2n + 1 and an erased value counting 0. Path metrics are 9 bits in two's complement, modulo 512,
and larger is better. Two metrics compare by the sign of their difference taken modulo 512. Any state reaches any
other in six steps, so the 64 metrics spread by at most 6 x 28 = 168 once n >= 6, and by at most 64 + 5 x 28 = 204
before that. Two candidates thus differ by less than 256 and 9 bits compare exactly. Before step 0, state 0 starts
at 0 and every other state at -64. p1 wins only when its candidate is strictly larger, so on equal metrics the
predecessor with the smaller state number wins.

The survivor memory holds the 64 decision bits of step n at address n mod 64. The traceback depth is 32 and the
decode block 16 steps. Traceback m = 0 to 124 starts after step T = 16m + 47 from the best state (largest metric,
smallest state number on equal metrics), walks S_n = (S_(n+1) >> 1) | (D[n][S_(n+1)] << 5) back to step T - 47, and
outputs u_(16m) to u_(16m+15). The final traceback starts after step 2,045 from state 0, the tail, and outputs
u_2000 to u_2039. Byte j is u_(8j) (most significant bit) to u_(8j+7).

Byte j is flagged erased when at least ERASE_THRESHOLD of the 16 coded bits i = 16j to 16j + 15 were erased. The
threshold is read when the byte's last input is fetched. The bytes go to the RS buffer in the order 1, 0, 3, 2, ...,
249, 248, 254, 253, 252, 251, 250, each with its flag. In the unit's simulation a block took 8,247 cycles from job
acceptance to the last codeword write (cw_done) at ACS_UNITS = 16 and 16,443 at 8, and the deinterleaver was
released about 60 cycles before cw_done.

3.8 RS decoder
--------------

rx_rs_decoder owns the two 256 x 16 codeword buffers, which the Viterbi decoder fills in turn while the RS decoder
corrects and sends the other. A word holds the byte in bits 7 to 0 and its erased flag in bit 8. Address b holds
byte b.

The decoder computes the 16 syndromes S_j = r(alpha^j) and the erasure locator of the f flagged bytes, runs
Berlekamp-Massey from the erasure locator, finds the roots by a Chien search over the 255 positions and the
error values by Forney's formula (first root alpha^0). L is the length of the Berlekamp-Massey locator and e = L - f
the number of errors outside the flagged bytes. The decoder accepts a decoding as follows.

.. list-table:: Acceptance of a decoding
   :header-rows: 1
   :widths: 30 40 30

   * - Flags
     - Accepted when
     - Corrects
   * - f = 0 (errors-only)
     - 2L <= 16 and the Chien search finds exactly L roots
     - up to 8 byte errors
   * - 1 <= f <= 14
     - 2L - f <= 14 and the Chien search finds exactly L roots
     - 2e + f <= 14
   * - f > 14
     - flags dropped before the solver starts, then as f = 0
     - up to 8 byte errors

The solver keeps locator coefficients 1 to 14, because an accepted decoding has L <= 14: an errors-only decoding
needs 2L <= 16, and a flagged decoding keeps at most 14 flags and needs 2L - f <= 14, so L = e + f <= 14.
Berlekamp-Massey never shortens L, and no coefficient above L is nonzero. A decoding that would need coefficient 15
or 16 therefore ends with L >= 15, and 2L >= 30 lies above every span limit (at most 28), so it fails by its degree
whatever its Chien search finds. That search runs on the locator without coefficients 15 and 16, finds at most 14
roots, and only its length (two cycles a root, three for a root at the last position) can differ from a search of
the whole locator.

A flagged decoding keeps two syndromes as a check. Without that check, a decoding that spends all 16 syndromes on
flags and errors accepts almost any received word. With 16 flags, Berlekamp-Massey runs no iteration, L = 16
meets 2L - f = 16, the erasure locator has its 16 roots, and Forney's formula rewrites the flagged bytes into the
one codeword that agrees with the 239 unflagged bytes, whatever they hold. When a flagged decoding is not accepted, or when more than 14
bytes are flagged, the decoder drops every flag and decodes the codeword again errors-only. Dropping the flags
before the solver takes one cycle. After a flagged decoding that is not accepted, the decoder reads the codeword
again from its buffer with bit 8 masked, so the errors-only decoding starts from the same syndromes. The codeword is
uncorrectable only when the errors-only decoding is not accepted either.

A received word that lies within the accepted distance of another codeword is corrected to that codeword, as with
any bounded-distance decoder. A random word is accepted by an errors-only decoding with probability
V(255, 8) / 256^16 = 2.1e-5, where V(255, 8) counts the words within 8 byte errors of a codeword. A flagged
decoding accepts a random word with probability at most 2^-16 = 1.5e-5 (at f = 14), because two syndromes must
vanish by chance, so a word beyond the capacity passes both decodings with probability below 3.6e-5.

An uncorrectable codeword leaves with its 239 bytes as received. It is marked by m_axis_tuser on its byte 238
(interface, section 6.2), and counts in UNCORRECTABLE. The mark of byte 0 of a second codeword does not depend on
the verdict.

The Chien search writes each error value into bits 15 to 8 of its byte's word. The output pass steps the Chien
search once more and adds bits 15 to 8 only to a byte at a root of the accepted decoding, and only when the
codeword is corrected. Bit 8 may still hold a dropped flag, and bits 15 to 8 of other bytes may hold values of a
flagged decoding that was not accepted.

The decoding times below were measured in the unit's simulation, from the end of a codeword's writing to the
handshake of its last byte with the output ready, one codeword at a time. The RTL of releases 1.0 and 1.1 gives the
same figures on the same words.

.. list-table:: RS decoding time per codeword
   :header-rows: 1
   :widths: 60 20

   * - Codeword
     - Cycles
   * - Clean
     - 502
   * - Errors-only, eight errors (slowest accepted first decoding)
     - 891
   * - More than 14 flags dropped, eight errors
     - 891
   * - Flagged decoding not accepted, then eight errors errors-only (slowest)
     - 1,543

The slowest figure is the maximum over 16,000 random received words: 8,000 with 0 to 16 flags and 0 to 10 wrong
unflagged bytes, 4,000 with up to 14 flags and 6 to 9 wrong unflagged bytes, and 4,000 with 2 to 6 flags and 8
wrong unflagged bytes. A flagged decoding that is not accepted costs a second read pass, solver run and Chien
search, about 650 cycles. The slowest codeword has four flags and six wrong bytes: its flagged decoding reaches
L = 10 and fails by its degree, as almost every flagged decoding beyond the capacity does. No word of the mix
failed by its root count alone. Of 3,012 further words with 12 to 17 flags and up to 40 wrong bytes, none took
longer than 1,543 cycles. The 2,676 words of all 19,012 whose flagged decoding reached L >= 15 took 2 to 31 cycles
fewer in release 1.1 than in 1.0, and every other word took the same time (runs/area_recovery.rst).

3.9 Output stream and configuration
-----------------------------------

rx_out_stream sends one packet per codeword (239 bytes) or per register read response and arbitrates at packet
boundaries in round-robin order. rx_config decodes the configuration packets and holds the registers and counters.
Both are specified at their ports in doc/interface.rst.

4 Scheduling
============

The common units follow the rules below.

* The FFT takes the oldest complete symbol of a phase first. Between phases, phases inside a frame (HEADER or DATA)
  go first, and then the phase number decides, 0 before 1 before 2, whatever the age of their symbols. The job of a phase inside a frame is urgent and suspends a running sync-search
  transform at a butterfly boundary, so an idle phase's transform delays it by at most 17 cycles.
* The demapper runs one job at a time, phases inside a frame first, then phases 0, 1 and 2, and each phase's
  symbols in order. A job is offered two cycles after the previous result at the earliest, so an idle phase's
  demapping delays a frame by at most one SEARCH job (431 cycles).
* The first data symbol of a new FEC block is not demapped until the Viterbi decoder has released the phase's
  previous block, seen as di_free falling and rising again after block_done. The symbol waits in its buffer, which
  the front end needs again only for the window after next, about 30,000 cycles later.
* The Viterbi decoder takes complete blocks in the order in which they finished, at most one a phase, and waits
  while no RS buffer is free.

With ACS_UNITS = 8 a block takes 16,443 cycles in the Viterbi decoder. Three phases with coincident grids that complete
a block with the same symbol queue three blocks for the Viterbi decoder, and the third is released about 54,000
cycles after that symbol's window ended. The phase's next data symbol, which completes 30,000 cycles after the
last one, waits in its buffer meanwhile. That buffer is needed again only when the window after next starts, about
64,000 cycles after the block's last symbol, so no symbol is dropped.

A window that finds no buffer free, a window that meets a park, and a demapping whose values the deinterleaver
dropped are counted in OVERRUNS of their phase, once per symbol. A front end's dropped window counts only while its
phase is inside a frame or the units are parked, because a sync search may skip a symbol. Symbols held in buffers
when BIST takes over are dropped without a count.

The noise-map fill runs with the demapper idle. After reset it starts at once, and after a NOISE_INIT write it
starts when the demapper job in flight ends. FFT jobs go on during a fill, and no demapper job starts until the
fill ends. A park request stops new FFT and demapper jobs at once, lets queued Viterbi jobs run, and acknowledges
when the FFT, the demapper, the Viterbi decoder and the RS decoder are idle, at which point every buffer is free and
every frame dropped. A stalled output stream therefore delays the start of a BIST run.

4.1 Output time
---------------

The rules above fix the order in which the symbols of phases inside a frame pass the common units, and the unit
times of section 3 fix how long each pass takes. Together they give every codeword an earliest and a latest cycle
for the handshake of its last byte. ``model/schedule.py`` applies the rules to the jobs that the reference model
finds in a test case, and ``model/gen_timing.py`` writes the bounds of every codeword into the case's
``timing.mem``, counted from the first strobe of AFE port 0, for the phases as written and as the testbench rotates
them. The testbench compares the handshake of every codeword's last byte with its bounds.

Only jobs of phases inside a frame are scheduled one by one. A sync search of an idle phase enters the bounds only
through the two limits of section 4, 17 cycles at the FFT and one SEARCH job of 431 cycles with its two-cycle offer
at the demapper. A transform that an in-frame job has suspended resumes only when no in-frame job waits, because
phases inside a frame go first. The rules are applied as listed below.

.. list-table:: Scheduling rules of the output time
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Rule
   * - Symbol complete
     - 1 to 10 cycles after the strobe of the window's last sample (port register, 8 cycles of handling, report one
       cycle after the write). A window whose last sample also ends a noise slot may take 33 cycles more, since
       the profile update comes first (section 3.1).
   * - FFT
     - In-frame jobs one at a time, oldest first within a phase and by phase number when jobs of several phases
       wait. A job is accepted 0 to 17 cycles after it is complete and the FFT is free, and is done 4,194 cycles
       later.
   * - Demapper
     - In-frame jobs one at a time in the same order, each at least 2 cycles after the previous result. Acceptance
       may wait 433 cycles more for a job of an idle phase and 16 cycles of hand-over. HEADER and DATA jobs take
       383 cycles, SEARCH and SYNC jobs 413 to 431.
   * - Block release
     - The first data symbol of a block is ready only when the phase's previous block is released, between 120
       cycles before that block's cw_done and 16 cycles after it.
   * - Viterbi decoder
     - Blocks in the order of their last data symbol's result. A block is accepted at the latest of that result,
       the previous block's cw_done and the last byte of the codeword two ahead, which frees its RS buffer, with 0
       to 16 cycles of hand-over. cw_done follows 16,443 cycles later (8,247 at ACS_UNITS = 16).
   * - RS decoder
     - One codeword at a time in the order of decoding, from the later of its cw_done and the previous codeword's
       last byte. The last byte leaves 502 cycles later for a codeword without errors or flags and 502 to 1,543
       cycles later for any other, with 0 to 16 cycles of hand-over.

The RS decoder's upper figure is the slowest codeword of the random mix of section 3.8, not a bound derived from
the decoding steps, and it is applied to every codeword with errors or flags, those beyond the decoder's capacity
too. Every codeword of the present test cases meets it.

The units' own figures leave out the cycles in which a job passes from one unit to the next. The latency run of
section 9.5 measured 19,340 cycles where the figures add up to 19,322 (-2,200 + 4,194 + 383 + 16,443 + 502), so the
hand-overs of that chain took 18 cycles together. The latest bound allows 16 cycles for each hand-over, which also
covers a 3-byte read response sent between two codeword packets. The earliest bound allows none.

The bounds of a block that meets no other in-frame job are listed below, counted from the strobe of the window's
last sample of the block's last data symbol.

.. list-table:: Output time of a block without contention, ACS_UNITS = 8
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Earliest
     - Latest
     - Source
   * - Symbol complete
     - 1
     - 10
     - section 3.1
   * - FFT acceptance
     - 0
     - 17
     - section 3.3
   * - FFT
     - 4,194
     - 4,194
     - section 3.3
   * - Idle phase's job and hand-over ahead of the demapping
     - 0
     - 449
     - section 4
   * - DATA job
     - 383
     - 383
     - section 3.4
   * - Hand-over to the Viterbi decoder
     - 0
     - 16
     -
   * - Viterbi decoder to cw_done
     - 16,443
     - 16,443
     - section 3.7
   * - RS decoding and 239 bytes out, clean codeword
     - 502
     - 518
     - section 3.8
   * - Total, clean codeword
     - 21,523
     - 22,030
     -
   * - Total, codeword with errors or flags
     - 21,523
     - 23,071
     -

The bounds of a codeword hold only if every choice of the rules is the same for all timings within the bounds of
the jobs involved. Where two in-frame jobs could reach a unit in either order, or a phase could enter or leave a
frame after its next symbol is complete, the generator marks every later codeword as loose. A loose codeword keeps
an earliest bound, its own last symbol through every unit at the shortest times, and has no latest bound. No
present test case has a loose codeword.

The testbench adds to the latest bound every cycle in which a byte or an open packet was held by m_axis_tready low
in that cycle or the one before, because each such cycle delays the later codewords by one cycle at most.
A codeword whose bound rests on jobs that a reset or a park may have removed is not timed. The generator gives the
earliest cycle on which each bound rests, and the testbench leaves out a codeword whose span from that cycle to its
handshake meets a reset or a BIST run that it applied.

5 Memory organisation
=====================

The block holds fifteen single-port SRAM macros, each behind a wrapper (rx_sram_*) that also serves its BIST port.
Every read is registered at the macro's pins, and read data are usable two cycles after the request. The
organisation is listed below.

.. list-table:: Memories
   :header-rows: 1
   :widths: 24 12 36 14 14

   * - Instances
     - Words x bits
     - Content and word layout
     - Owner
     - Peak rate
   * - u_sb_p0_a, u_sb_p0_b, u_sb_p1_a, u_sb_p1_b, u_sb_p2_a, u_sb_p2_b
     - 256 x 32
     - one symbol, I in 31:16 and Q in 15:0, sample or bin n at address n or bitrev8(n)
     - frame control selects front end, FFT or demapper
     - one access a cycle while the FFT runs
   * - u_nm_p0, u_nm_p1, u_nm_p2
     - 512 x 64
     - 32 slots x 15 words of five 12-bit noise estimates (section 3.4)
     - demapper
     - 30 accesses a symbol
   * - u_di_p0, u_di_p1, u_di_p2
     - 512 x 32
     - 4,096 soft values of one FEC block, eight a word
     - deinterleaver
     - two reads a trellis step while decoding
   * - u_rs_0, u_rs_1
     - 256 x 16
     - one codeword, byte and erased flag
     - RS decoder (Viterbi writes through it)
     - one access a cycle while decoding
   * - u_sv
     - 64 x 64
     - decisions of 64 trellis steps, bit s = state s
     - Viterbi decoder
     - one write a step and traceback reads between

The survivor memory needs 64 words because a traceback reads 47 steps back while the decoder goes on writing, which
makes 32 steps of depth and two decode blocks of 16.

6 Clocks and resets
===================

The block has two clock domains. clk runs the whole datapath, the registers and the BIST controllers at 120 MHz.
tck runs the TAP, its instruction register, the SIBs and the test data registers at up to 20 MHz, asynchronous to
clk. The only crossings are the BIST start and inject bits into clk and the done and fail bits back into tck, each
through a two-stage synchronizer (rx_sync) with a level handshake.

Clock gates (rx_clock_gate, a latch-based gate with a test enable) are of two kinds. Unit gates stop each front end
while its phase is disabled and each common unit while it is idle with no job waiting, and a front end's impulse
profile runs on a gate of its own that opens only while the profile turns. Bank gates (section 6.1) stop a group of
registers of one unit that share one load condition. A bank gate is open on every cycle on which a register behind it
can change, and where it also opens on cycles on which some of them hold, those registers keep their hold condition.
Every gate's test enable is scan_en (section 8.1). The macros' clock pins, the wrappers' mode switch and read-pending
registers, the synchronizers and the reset synchronizer run on the ungated clock. Memory BIST needs no unit gate
open, because the controllers' and read registers' bank gates open on BIST activity of their own.

rst_n resets the clk domain. It is asserted asynchronously and released through rx_reset_sync, which test_mode
bypasses. A reset of the clk domain alone clears every front end, common unit, buffer state, register and counter,
drops any frame and packet in progress and stops a running BIST controller without a result, while the TAP keeps its
state, instruction and SIB settings. While rst_n is low and until its release has passed the synchronizer,
s_axis_tready and m_axis_tvalid are low, so neither stream accepts a transfer while the logic behind it is in reset.
After the release frame control fills the noise maps (512 cycles), and the first crossing pulse of each phase
restarts its grid.

trst_n resets the tck domain directly, without a release synchronizer. A reset of the tck domain alone returns the
TAP to Test-Logic-Reset with IDCODE selected and every SIB closed, and aborts a running BIST through the normal exit
sequence, while reception, configuration and output go on without a gap. The observable behaviour of both resets at
the ports is specified in doc/interface.rst.

6.1 Bank clock gates
--------------------

The bank gates are listed below. Each opens on the condition given, and also while the unit's reset is asserted,
because a simulation that starts in reset sees no reset edge and its registers then take their reset values only on
a clock. The load fraction is the share of clk cycles with the gate open in the bench's workload run
(``+test=workload``, 2,586,421 cycles). Gates inside the FFT sit behind the FFT's unit gate.

.. list-table:: Bank clock gates
   :header-rows: 1
   :widths: 16 18 34 22 10

   * - Unit
     - Gate
     - Registers (bits)
     - Opens on
     - Load
   * - Front end (each phase)
     - u_sample_gate
     - sample capture, sample_index, offset, position, slot, slot_count (57)
     - a sample in IDLE, step APPLY
     - 2.0%
   * -
     - u_track_gate
     - crossing tracking, period, window (33)
     - steps MEASURE, APPLY and BOUND
     - 3.0%
   * -
     - u_output_gate
     - peak, symbol write and claim registers (39)
     - slot end, step OUTPUT
     - 1.0%
   * -
     - u_sequence_gate
     - step, slot_end, claim and write flags, pulses (13, of which synthesis drops the unread crossing flag)
     - step not IDLE, a registered sample, symbol_valid or overrun set, a park while claimed or writing
     - 10.0%
   * - FFT
     - u_job_gate
     - stage, butterfly, the job's receiver phase and buffer (15)
     - not running, cycle phase 0, cycle phase 3 of a stage's last butterfly
     - 10.4%
   * -
     - u_drain_gate
     - suspended job and done registers (17)
     - the pipeline drained
     - 0.08%
   * -
     - u_entry_gate
     - entry_valid, entry_addr (36)
     - running in cycle phase 0 or 3
     - 20.2%
   * -
     - u_write_gate
     - fft_wdata (32)
     - cycle phase 2 or 3
     - 20.2%
   * -
     - u_a_gate, u_b_gate, u_difference_gate, u_lower_gate
     - butterfly operands and differences, twiddle (39, 48, 61, 16)
     - cycle phase 3, 0, 1 and 2
     - 10.1% each
   * - Frame control
     - u_symbol_gate
     - buffer slot, position, resync and erased flags (78)
     - a symbol report into a filling buffer
     - 0.01%
   * -
     - u_buffer_gate
     - buffer_state, oldest (21)
     - any buffer transition
     - 0.05%
   * -
     - u_pending_gate
     - demapper pending job (5)
     - a demapper job accepted
     - 0.01%
   * -
     - u_frame_gate
     - frame state, next position, modulation, block and data counts (54)
     - a dispatch, a result, a lost lock, a park release
     - 0.02%
   * -
     - u_queue_gate
     - Viterbi queue and count (11)
     - a push or an accept
     - 0.001%
   * -
     - u_ctrl_gate
     - control state, drain count, fill and park flags (9)
     - not in RUN, a park request, a fill requested or running, a NOISE_INIT write
     - 0.02%
   * - Configuration
     - u_decode_gate
     - packet byte count, command, address, data (17)
     - a byte taken
     - 0.002%
   * -
     - u_response_gate
     - response index and address (10)
     - a read packet, a response byte handed over
     - 0.003%
   * -
     - u_count_gate (13 counters)
     - each status counter (16)
     - its increment below saturation
     - 0 to 0.0001%
   * - Deinterleaver
     - u_arrival_gate
     - incoming phase, position, value (18)
     - a soft value
     - 1.9%
   * -
     - u_pack_gate
     - word packing (28)
     - a soft value other than a word's eighth
     - 1.7%
   * - Output stream
     - u_beat_gate
     - packet, source and beat registers (28)
     - a beat taken, a skid beat waiting (m_axis_tready stays out of the enable)
     - 0.11%
   * - SRAM wrappers (15)
     - u_read_gate
     - rdata (16 to 64)
     - read_pending, a functional or BIST read in the cycle before
     - 0.04% to 3.6%
   * - BIST controllers (5)
     - u_controller_gate
     - every clk register but the synchronizers (39 to 58, 245 in all)
     - start not yet armed, or a state other than IDLE with start low and DONE with start high
     - 0.001%

The registers that load every cycle stay on their unit's clock: the AFE port registers, the symbol port, the FFT's
cycle phase counter, running flag and multiplier pipeline, the frame control's job offer, pulses and buffer checks,
the deinterleaver's state, pulses and read pipes, and the configuration's stream input, CONTROL and read-response
registers. CONTROL (cfg_phase_enable and the configuration registers written with it), port_data and
response_value keep their hold multiplexers on the ungated clock, because the ZC_INVERT change is made in metal on
that structure (integration notes, section on the ECO). The demapper, the Viterbi decoder and the RS decoder keep
their unit gates alone. In the workload they are open on 3.7%, 7.6% and 7.7% of cycles and their registers draw
0.7 mW together, so a bank gate would save a small share of that (runs/power_recovery.rst).

6.2 Gates in each mode
----------------------

Reset
  Every register's asynchronous reset bypasses its gate. While rst_n is asserted, and until the release has passed
  rx_reset_sync, every bank gate is open. The unit gates of the FFT, demapper, Viterbi and RS decoders stay closed in
  reset as in release 1.2, and a front end's unit gate opens once CONTROL has taken its reset value, so a simulation
  that starts in reset without a reset edge needs at least two clk edges with rst_n low. Right after the release each
  enable is a function of registers that the reset set (dm_clock_ran resets to 0), so no enable is unknown. The
  BIST controllers' enables read start behind its synchronizer, and start is known only once trst_n has reset the
  TAP, as in the four-state reset check.

Reset release and the fill
  Frame control holds its control gate open outside RUN, and the demapper's unit gate opens for the fill and for
  the edge after it, at which init_done falls (section 6.3). The noise maps' read gates stay closed, since the fill
  only writes.

Scan shift and capture
  scan_en holds every gate open in shift, so each chain flop is clocked on every shift edge, and the noise maps see
  the demapper's requests unmasked. In capture scan_en is 0 and every gate follows its enable as in function, so a
  pattern sets and observes the enables (section 8.1). The wrappers' read registers then load the macros' outputs
  only where a read is pending.

Memory BIST
  Entry, run and exit keep the wrappers' mode switch (bist_en, switch_idle) and read_pending on the ungated clock.
  A controller's gate opens when start is seen after arming and stays open through ENTER, RUN, DRAIN and EXIT. It
  closes only in IDLE with start low and in DONE with start high, where no register of the controller can change.
  A read request registered at edge n reaches the macro at edge n + 1 and the read register at n + 2, and the
  compare updates the sticky fail bit at n + 3. The last request of a test or an abort is registered at the edge
  that leaves RUN at the latest, and EXIT lasts at least two cycles and ends only once the wrapper's ready has
  fallen (the third edge), so the last fail update comes while the gate is still open. BIST reads set read_pending
  and so open the read registers' gates.

tck crossings
  No tck register is gated. The synchronizers of start, inject, done and fail stay on the ungated clock, and a
  controller's enable reads start only behind its synchronizer.

Phase enable and disable
  A front end's unit gate stops the whole front end, its bank gates and profile gate included, as before.

Noise maps after a job
  The demapper's noise-map request register holds its last value while the demapper's unit gate is closed. A
  request reaches the maps only in the cycle after a clock edge that the demapper received (register dm_clock_ran
  at the top; scan_en opens the mask), so a held request is not repeated while the demapper is
  stopped. Every job ends with the register at 0, and so does every fill, at the edge after init_done, so in
  function the mask finds no request to stop. In release 1.2 the three maps were also written at word 511 on every
  idle cycle after a fill.

Macro enables
  Each wrapper drives a macro's write and read enables of both ports only together with that port's macro enable,
  so an idle macro sees every enable low. The macros' models and timing checks read neither while the macro
  enable is low.

6.3 Pulses from gated units
---------------------------

A register behind a closed gate holds its value, so a one-cycle pulse set at the edge after which its gate closes
would stay asserted. Every pulse that a gated unit sends to logic on another clock is therefore either cleared
while its gate is still open or taken by the receiver only in the state that the pulse ends, as listed below.
Every other gated register that reaches another clock holds a state, data or a count.

.. list-table:: Pulses that leave a gated unit
   :header-rows: 1
   :widths: 24 18 58

   * - Pulse
     - Receiver
     - Why it is taken once
   * - init_done (demapper)
     - frame control
     - The demapper's unit gate stays open for the edge after it, at which it falls. Frame control reads it only
       in its fill state.
   * - result_valid (demapper)
     - frame control
     - Taken only with a job in flight, which its first cycle clears. The next job's acceptance clocks the
       demapper and clears the pulse.
   * - soft_valid, dm_req (demapper)
     - deinterleaver, symbol buffers
     - Cleared at the first edge in FINISH at the latest. FINISH lasts three cycles or more, with the demapper busy.
   * - nm_req (demapper)
     - noise maps
     - Passed on only in the cycle after a demapper edge (dm_clock_ran, section 6.2)
   * - done_valid (FFT)
     - frame control
     - Taken only while the named buffer is in the FFT state, which the first cycle leaves. The next job's
       acceptance clocks the FFT and clears the pulse.
   * - fft_req, fft_we (FFT)
     - symbol buffers
     - A transform stops or yields only with its pipeline drained, so fft_req is 0 from that edge on, and fft_we
       acts only with it
   * - di_release, rd_req, cw_wr_valid, cw_done (Viterbi decoder)
     - deinterleaver, RS decoder
     - Each falls at an edge that the decoder receives while busy, the one that leaves DONE at the latest. The RS
       decoder's gate is open while the Viterbi decoder is busy.
   * - uncorrectable (RS decoder)
     - status counters
     - Set on leaving VERDICT and cleared in OUTPUT, while the codeword's buffer is still full
   * - bist_req (BIST controller)
     - SRAM wrappers
     - Cleared in DRAIN or EXIT, which keep the controller's gate open
   * - buf_claim, symbol_valid, overrun, lock_lost, sb_req (front end)
     - frame control, symbol buffers
     - The sequence bank stays open while symbol_valid or overrun is set, and the others are set on steps
       followed by another. While a phase is disabled its pulses can be held, and frame control and the buffer
       write take them only with the phase enable. A held pulse is then taken once, in the cycle before the front
       end's first edge after the enable, from which the front end goes on with the step after the pulse.

7 Modes
=======

The block has three modes, set by ports and by the TAP as listed below.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 10 26 40

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Activity
   * - func
     - 0
     - 0
     - clk 120 MHz, tck 20 MHz
     - reception, configuration, TAP IDCODE and BYPASS
   * - shift
     - 1
     - 1, 0 to capture
     - clk 20 MHz, tck 20 MHz
     - scan shift through eight chains with every clock gate open, and capture with every gate on its enable;
       reset synchronizer bypassed (section 8.1)
   * - bist
     - 0
     - 0
     - clk 120 MHz, tck 20 MHz
     - one or more March C- controllers started through the TAP

8 Test access
=============

The TAP follows IEEE 1149.1 with a 4-bit instruction register (IDCODE 0001, selected after reset, IJTAG_ACCESS 1000
and BYPASS 1111 and every other code). IJTAG_ACCESS places an IEEE 1687 network between tdi and tdo, a chain of five
segment-insertion bits (SIBs) in the order sb, nm, di, rs, sv from tdi. Each SIB sits ahead of one memory BIST
controller's test data register (TDR), and when open it inserts the TDR behind itself, on its tdo side, as the
select-instrument bit of the IEEE 1687 gateway in the references does. A SIB captures its own open state and takes
the shifted value in Update-DR. The bit layout of the TDRs is given in doc/interface.rst.

There is one March C- controller per macro shape (six symbol buffers, three noise maps, three deinterleavers, two
RS buffers and the survivor memory). Each tests its instances one at a time, in the order of their fail bits, at
120 MHz, with a comparator and a sticky fail bit per instance. The six elements up (w0), up (r0, w1), up (r1, w0),
down (r0, w1), down (r1, w0), down (r0) run twice on every instance, one operation a cycle, before the controller
moves to the next instance. The first pass uses the solid background, in which 0 is the all-0 word and 1 the all-1
word. The second pass uses column stripes, in which 0 is the word 0101...01 (bit 0 set, 55...55 in hexadecimal) and
1 is its inverse. Two bits of a word whose positions differ by an odd number, every pair of neighbouring bit
positions included, thus take all four value combinations over the two passes, so coupling between them is found.
Note that the kit's description of the macros places the cells of one word's bits in separate column groups, so
neighbouring bit positions need not be neighbouring cells. Pairs at an even
distance hold equal values in both passes and are not covered. An instance takes 20 x 2^AW cycles plus 7 for the
switches.

Two test bits let a test program check the BIST on a good part. The inject bit inverts bit 0 of the expected data of
the first instance, so a run with it set must end with that instance failed. The inject_coupling bit makes every
BIST write to the first instance copy bit 1 of the word into bit 0, as a coupling fault between these bits would.
Functional writes are never changed. Solid words hide this fault, so only the stripes pass can fail the instance in
a run with inject_coupling alone set. With inject also set, the solid pass fails the instance first, so a test
program that checks that the stripes pass runs keeps inject clear. Both bits are set together with start, and a
change of either while its controller runs gives no defined result.

The table below gives the cycles from the clock edge that takes the park acknowledge to the edge that sets done,
N x (20 x 2^AW + 7) for N instances, and the time at 120 MHz. Controllers started together run at the same time,
so all five are done 30,762 cycles (256.350 us) after the park.

.. list-table:: BIST test times at 120 MHz, after the park
   :header-rows: 1
   :widths: 20 25 25 30

   * - Controller
     - Instances
     - Cycles
     - Time
   * - sb
     - 6 of 256 words
     - 30,762
     - 256.350 us
   * - nm
     - 3 of 512 words
     - 30,741
     - 256.175 us
   * - di
     - 3 of 512 words
     - 30,741
     - 256.175 us
   * - rs
     - 2 of 256 words
     - 10,254
     - 85.450 us
   * - sv
     - 1 of 64 words
     - 1,287
     - 10.725 us

Before it switches a macro to BIST, a controller asks frame control to park every unit. The wrapper then holds the
macro idle for one cycle, switches A_BIST_EN and idles one more cycle, and the same sequence ends a test, an abort
and a trst_n reset. When every controller is idle again, frame control refills the noise maps and resumes sync
search.

Every clk flop except the first stage of a synchronizer is a scan flop, stitched into eight chains in placement.
The tck domain is not scanned, because it is the test controller.

8.1 Scan test
-------------

Scan test runs with test_mode at 1 throughout. Each pattern is shifted in with scan_en at 1, captured by one clk
edge with scan_en at 0, and shifted out while the next pattern is shifted in. clk runs at 20 MHz (50 ns) for shift
and capture alike, so the patterns test stuck-at faults only. No at-speed (transition) test is made. With chains of
at most 706 flops, a pattern takes 707 cycles (35.35 us).

Every clock gate's test enable is driven by scan_en alone, for the 10 unit gates (three front ends, three impulse
profiles, FFT, demapper, Viterbi and RS decoders) and the 64 bank gates of section 6.1. In shift scan_en opens every
gate, so each chain flop moves on every edge. In capture every gate follows its enable, as in function, so a
pattern sets each enable from the chain flops and ports that feed it, and the registers behind the gate show
whether it opened. A register behind a closed gate keeps its shifted value, and one behind an open gate loads its
next value. A bank gate behind a unit gate (the FFT's banks, a front end's banks and profile) opens in capture only
when both enables are 1. The ATPG model of the block must therefore include the gates, each a latch that is
transparent while its clock is low and an AND of the latch and the clock, with scan_en as the test enable. scan_en
changes only while clk is high, so the latches pass it without a glitch.

test_mode keeps one use. It bypasses rx_reset_sync, so the core reset follows rst_n directly in shift and capture.
Without the bypass the core reset would be driven by sync_stage2, a chain flop, and a shifted 0 would reset the clk
domain in the middle of a pattern. The noise maps' access mask, which stands for the demapper's unit gate
(section 6.2), is opened by scan_en like the gates, and no longer by test_mode. In capture it follows
dm_clock_ran as in function. In func and bist modes test_mode and scan_en are both 0, so the change leaves
function and memory BIST as they were. ``make side-by-side`` compares every register with release 1.4 on every
cycle of every bench run, and ``make port-trace`` every output.

The tester applies the sequence below. Times count from the mean arrival of the clk edge at the registers, as the
port budgets of doc/interface.rst do. That arrival is the clock tree's insertion delay after the edge at the clk
port (doc/integration.rst, section 6).

.. list-table:: Scan test sequence
   :header-rows: 1
   :widths: 16 18 18 48

   * - Port
     - Shift
     - Capture edge
     - Timing and reason
   * - test_mode
     - 1
     - 1
     - set with rst_n high before the first shift edge and held until after the last unload
   * - scan_en
     - 1
     - 0
     - changes within 20 ns after a rising edge and is held at least 0 ns after it. It falls after the last shift
       edge of a pattern and rises after the capture edge. scan_out[i] is the chain's last flop gated by scan_en,
       and the tester strobes it 25 ns after the edge, so scan_en keeps 5 ns less than scan_in for the path through
       its buffer tree and the gate
   * - scan_in
     - pattern
     - any
     - changes within 25 ns after a rising edge and is held at least 0 ns after it
   * - scan_out
     - response
     - 0
     - valid from 25 ns after a rising edge, and the only outputs strobed
   * - rst_n
     - 0 in the first load, then 1
     - 1
     - low while the first pattern of zeros is shifted in, so that the flops without reset fill from the chains
       while the rest hold, and no macro sees an unknown enable at a clock edge. Then held high. It acts directly
       on the flops while test_mode is 1, and the patterns do not test the reset
   * - trst_n, tck
     - 0
     - 0
     - hold the tck domain, which is not scanned, in reset, so every BIST start bit stays 0
   * - other inputs
     - constant
     - constant
     - held for the whole test, so the chain flops at the ports capture a known value
   * - clk
     - 20 MHz
     - 20 MHz
     - 50 ns period, 50% duty

Sixteen clk flops are not scan flops: the first stages of the start, inject and inject_coupling synchronizers of the
five BIST controllers, which take 0 from the TAP held in reset, and the first stage of rx_reset_sync, which takes 1
from rst_n. Each holds that value from the first clk edge of the test.

Scan test follows a memory BIST run of all five controllers and the noise-map refill after it, so every macro word
holds a known value (55...55, and the refill word in the noise maps) and each macro's output holds the last BIST
read. From there a pattern's shift writes and reads the macros in a known way, and the read registers capture known
data, as the kit's models give it. A part whose macros do not behave as the models when the shift drives their
enables at random would differ there, so the ATPG must model the macros or mask the read-register flops.

Memory BIST needs nothing of the test enables. It runs with test_mode and scan_en at 0, and the controllers' and read
registers' bank gates open on BIST activity of their own (section 6.2).

The shift mode of the constraints (constraints/shift.sdc) times this sequence at the 50 ns clock with test_mode held
at 1. scan_en is an input with the budget above, so both of its edges are timed to every scan flop's scan enable,
every gate's test enable and every scan output, with setup at the slow corner and hold at the fast corner. The
capture paths through the functional inputs of the chain flops are timed in the same mode, and the reset through
the bypass keeps the 50 ns bound of the asynchronous inputs. The layout flow times scan_en too, at the functional
period from the mean clock arrival, which leaves the path to scan_out about 4 ns of the 5 ns that the shift mode
allows.

Scan capture neither observes logic whose every path ends at an SRAM macro's inputs, nor controls logic whose every
path starts at a macro's outputs. The own count ``make macro-shadow`` (scripts/macro_shadow.py) gives these cones on
the final netlists of release 1.4, which the plan was made from, and of release 1.5:

.. list-table:: Logic around the macros that scan capture misses
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cone
     - Cells, 1.4
     - Area, 1.4
     - Cells, 1.5
     - Area, 1.5
   * - Feeds only the macros' functional inputs
     - 2,743
     - 22,852 um2
     - 2,424
     - 19,865 um2
   * - Feeds only the macros' BIST inputs
     - 916
     - 8,094 um2
     - 1,001
     - 8,078 um2
   * - Fed only by macro outputs
     - 379
     - 2,743 um2
     - 176
     - 1,281 um2
   * - All combinational cells
     - 35,960
     -
     - 36,193
     -

On the final netlist of release 1.6 the three cones hold 2,381 cells (20,004 um2), 760 cells (6,104 um2) and 270 cells
(1,920 um2), with 576 read-register flops as before (run macro-shadow-1.6). About 2,990 of the 3,659 cells on the
input side of 1.4 are hold, slew and timing buffers that the flow added, so the count moves with each layout. The 576
read-register flops whose D input comes from a macro output capture read data, which scan cannot predict after a shift
has written the macros at random. Memory BIST drives the macros through their BIST inputs, so the cells before the
functional inputs are tested by neither scan nor BIST, only by function (weakness W16 of doc/design_review.rst).

The own check ``make scan-capture`` simulates the final netlist through this sequence, with pseudo-random patterns,
once fault-free and once with each gate's GATE pin stuck at 0 and at 1 (148 faults), forced at the pin so that no
other load of the enable net can show the fault. It compares every unloaded bit. No compared bit may be unknown in
the fault-free run, and every fault must be detected by at least one pattern. Stuck-at coverage of the whole
netlist is not measured, because no ATPG tool is available.

9 Sizes and margins
===================

9.1 Size and ACS_UNITS
----------------------

The number of add-compare-select units sets the size. ACS_UNITS, a parameter of santee_rx and rx_viterbi, takes 16
or 8, and is set to the value whose synthesized cell count comes nearest the planned 31,000 instances. Both values
must meet the latency and throughput figures of this section. The counts so far are listed below.

.. list-table:: Synthesized cell counts
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - ACS_UNITS = 16
     - ACS_UNITS = 8
     - Source
   * - rx_viterbi alone
     - 7,307
     - 6,047
     - unit synthesis
   * - santee_rx
     - 39,428
     - 38,223 (36,541 without buffers and ties)
     - synthesis script of tools/; sign-off run signoff-record
   * - santee_rx, release 1.0
     - not synthesized
     - 38,554
     - synthesis script of tools/, commit 3dbdc04
   * - santee_rx, release 1.1
     - not synthesized
     - 34,901
     - synthesis script of tools/, commit 692ac97 (runs/area_recovery.rst)
   * - santee_rx, release 1.2
     - not synthesized
     - 35,027
     - synthesis script of tools/ (runs/w11_levels.rst)
   * - santee_rx, release 1.3
     - not synthesized
     - 33,392
     - synthesis script of tools/, sign-off run signoff-1.3 (runs/rebuild_1_3.rst)

The block synthesized to 39,428 cells at ACS_UNITS = 16, 27% above the plan, so the default is 8, the value nearer
to 31,000. Halving the units saves about 1,260 cells of the Viterbi decoder and doubles its block time (section
3.7), which the latency budget still covers (section 9.5). Release 1.1 recovers area in the demapper, the Viterbi
and RS decoders, the front ends and the FFT with every unit's schedule kept, 9.5% of the cells, and stays at 8
units; 16 units were not synthesized again. Release 1.3 puts 64 bank clock gates in place of hold multiplexers
(section 6.1), 4.7% fewer cells than 1.2.

The planned size is therefore 35,000 cells at ACS_UNITS = 8, the lowest accepted value, with every unit and macro
at its specified size. It lies above the estimate of about 31,000 for the reasons below, taken unit by unit from
the synthesis of release 1.1 that keeps every module (runs/area_recovery.rst), against the unit shares of the plan.

.. list-table:: Planned size by unit, release 1.1
   :header-rows: 1
   :widths: 40 15 15 30

   * - Unit
     - Share of the estimate
     - Cells
     - Reason for the difference
   * - Demapper
     - 4,500
     - 7,823
     - Four jobs in one pipeline, the 28-bit correlation and energy sums, the rotation estimate and the noise
       update, with a hold multiplexer on each of about 600 enabled registers
   * - RS decoder
     - 4,500
     - 4,915
     - Errors-and-erasures solver with its 128-register syndrome ring and 337 locator registers
   * - Front ends (3)
     - 5,100
     - 4,987
     - Near the share
   * - Viterbi decoder
     - 7,000 (16 units)
     - 5,470
     - 8 units
   * - FFT
     - 5,000
     - 3,209
     - One multiplier, serial butterflies
   * - Frame control, configuration, output stream, TAP, IJTAG, BIST, deinterleaver
     - 5,800
     - 5,598
     - Near the shares
   * - SRAM wrappers (15), symbol port, clock gates, reset synchronizer
     - not in the estimate
     - 3,227
     - Read registers of every macro, BIST multiplexers and the gates that the estimate left out
   * - Top-level buffers
     - not in the estimate
     - 105
     -
   * - Sum of the units, and the flat synthesis
     - 31,900
     - 35,334 and 34,901
     - Flat synthesis merges logic across units

The demapper and the wrappers account for the difference. Neither padding nor a cut of function follows from it,
and the locked ceiling of 62,000 cells is not at risk.

9.2 Outline
-----------

The outline is a rectangle twice as wide as tall at 53% utilization, counted as standard-cell area (without fill and
decap) plus macro area over the core area. The macro area follows from the macro sizes below.

.. list-table:: Macro area
   :header-rows: 1
   :widths: 34 22 10 34

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 6
     - 296,931
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 3
     - 450,307
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 3
     - 239,160
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - 2
     - 56,254
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 1
     - 50,489
   * - Total
     -
     - 15
     - 1,093,141

The core area is A = (1.093 mm2 + A_cells) / 0.53, and with a width of twice the height the core is sqrt(2A) wide
and sqrt(A/2) tall. The macros alone set a lower bound of 2.06 mm2, 2,031 x 1,016 um.

The core margins hold the grid's Metal5 buses, 52.92 um north and south and at least 30.24 um east and west. The die
is a whole number of 3.78 um rows tall and twice as wide as tall, and the core is a whole number of 0.48 um sites
wide. Of the row counts, the one whose utilization comes nearest 53% is taken (scripts/outline.py).

Release 1.0 took A_cells = 815,794 um2, the standard-cell area after clock tree, repair, antenna diodes and spare
cells (without fill and decap) of its first signed-off layout. Release 1.1 takes the floorplan stage's prediction for
its recovered netlist, A_cells = 742,111 um2: the synthesized cells with scan flops, the spare clusters and the
growth that placement and repair added to 1.0 (7% and 3.5%), and the clock tree from its sinks. For 1.0 that
prediction was 821,011 um2 against 812,176 um2 measured on its final layout. The outlines are listed below.

.. list-table:: Outline at 53% utilization
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.0 (um)
     - Release 1.1 (um)
     - Release 1.1 area (um2)
   * - Die
     - 2,819.88 x 1,409.94
     - 2,766.96 x 1,383.48
     - 3,828,034
   * - Core
     - 2,759.04 x 1,304.10
     - 2,706.24 x 1,277.64
     - 3,457,600

The widest macro row is the south one, with the pin gap: 2,511.20 um at 40 um channels, so the fifteen macros keep
their rows at the new width, with the floorplan's positions scaled to the core. The locked limits keep 1.0's die
area (at most 3,976,000 um2) as a ceiling. The floorplan stage takes the die, the core origin (30.24, 52.92 um) and
the core size as fixed figures from the layout settings, so an ECO cannot move the outline, and the floorplan
check holds every placed layout to them and to 53% within one point.

The layout of RTL freeze (run signoff-53) took 799,074 um2 of standard cells on 1.0's outline, 52.6% of the core, and
1.0's final layout (run signoff-final) 812,176 um2, 52.95%. The layout of release 1.1 takes 746,363 um2, 53.20% (run
signoff-1.1), and that of release 1.2 759,306 um2, 53.58% (run signoff-1.2).

9.2.1 RTL freeze
^^^^^^^^^^^^^^^^

The RTL was frozen at commit 488a4dd. From then on an RTL change needs a reason from a report, a review or a
failing test, and the layout is rebuilt from synthesis. The changes of release 1.1 have their reason in the area
against the plan (weaknesses W9 and W10) and their review in findings R30 to R42. The change of release 1.2 has its
reason in weakness W11 and its review in findings R43 to R52.

9.3 SRAM read path
------------------

The slowest macros are the 512-word ones. At the slow corner (1.08 V, 125 C) the Liberty of the 512 x 64 macro gives
a clock-to-output of 6.48 ns for a clock slew of about 0.15 ns and 10 fF of load on DOUT, and 6.42 to 6.73 ns over
its whole table. With 5% OCV on it, 250 ps of setup uncertainty and the 0.40 ns setup of the scan flop that
registers DOUT, the path leaves

.. code-block:: text

   8.333 - 0.25 - 6.48 x 1.05 - 0.40 = 0.88 ns

for the DOUT wire and the clock skew. The read register therefore sits at the macro's pins, and the macro clock is
fed about 0.7 ns ahead of the register leaves, which raises the margin to about 1.6 ns. A DOUT load or clock slew at
the far end of the table (6.73 ns) would take 0.26 ns of the 0.88 ns.

9.4 Port budgets
----------------

The AFE inputs arrive 3.3 ns after the clock edge, because the AFE abuts the block, and the streams have 4.2 ns in
and out, because the MAC sits across the die. With 250 ps of setup uncertainty that leaves 8.333 - 3.3 - 0.25 =
4.78 ns for the AFE inputs and 8.333 - 4.2 - 0.25 = 3.88 ns for the streams inside the block, so every port
register sits at its pins.

9.5 Latency
-----------

The latency is counted from the AFE strobe of the last sample of a longest frame (sample 299 of its last symbol
slot) to the handshake of its last decoded byte, with m_axis_tready high and no other phase inside a frame. The
window of the last symbol ends at sample 277, 22 samples (2,200 cycles) before the last sample. The stages that
follow are listed below with their cycle counts from the units' schedules.

.. list-table:: Latency of a two-block D8PSK frame
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stage
     - ACS_UNITS = 16
     - ACS_UNITS = 8
     - Source
   * - Window end ahead of the last sample
     - -2,200
     - -2,200
     - section 2.1
   * - Suspension of an idle phase's transform
     - 17
     - 17
     - section 3.3
   * - FFT of the last symbol
     - 4,194
     - 4,194
     - section 3.3
   * - Wait behind an idle phase's demapping
     - 431
     - 431
     - section 3.4
   * - Demapping of the last symbol
     - 383
     - 383
     - section 3.4
   * - Viterbi, job acceptance to the last codeword write
     - 8,247
     - 16,443
     - section 3.7
   * - RS decoding and 239 bytes out, a flagged decoding not accepted, then eight errors
     - 1,543
     - 1,543
     - section 3.8
   * - Total, against 24,000
     - 12,615
     - 20,811
     -

Every row was measured in the unit's own simulation, but the sum leaves out the hand-over cycles between units, so
it is an estimate. The testbench's latency run (test case latency, Verilator) at ACS_UNITS = 16
measured 11,143 cycles on the RTL, and 19,340 cycles at ACS_UNITS = 8 (FIGURE latency_cycles). That run has no
wait behind an idle phase and clean codewords (502 cycles in the RS decoder), which the table's worst case
includes. The RS row is the slowest codeword of section 3.8, in which a flagged decoding is not accepted and the
codeword is decoded again errors-only, failed by its degree. The total at ACS_UNITS = 8 stays 3,189 cycles under
the limit. Release 1.1 keeps every unit's schedule, its latency run gives the same 19,340 cycles, and the rows of
the table are unchanged (runs/area_recovery.rst).

9.6 Static IR drop
------------------

The static IR drop may reach 2% of the supply on each rail at 1.25 times the power of the peak workload. Static drop
is proportional to current, so at the workload's own power the limit is 2 / 1.25 = 1.6% of the supply on each rail
(19.2 mV at 1.20 V). santee_rx is one flat level, and this figure is its share. The peak workload is all three
phases receiving back-to-back longest D8PSK frames under cyclic impulse noise (test case workload).

9.7 BIST power
--------------

Each controller tests one instance at a time, so at most five macros run March C- together, one of each shape. The
typical-corner Liberty of the macros gives the energy per access at A_CLK listed below. The figures are read from
the kit's files and are estimates of macro power only.

.. list-table:: Macro energy per access, typical corner
   :header-rows: 1
   :widths: 30 18 18 34

   * - Macro
     - Write (pJ)
     - Read (pJ)
     - Note
   * - 256x32
     - 33.4
     - 26.0
     - symbol buffer
   * - 512x64
     - 80.0
     - 68.9
     - noise map
   * - 512x32
     - 42.3
     - 36.0
     - deinterleaver
   * - 256x16
     - 18.5
     - 14.2
     - RS buffer
   * - 64x64
     - 50.5
     - 39.1
     - survivor memory

With one access a cycle at 120 MHz and every access a write, five macros (one per shape) draw at most 27.0 mW,
against 78.6 mW for all fifteen at once. The peak workload accesses the macros far less often. Its largest share
is the FFT's 4,096 accesses a symbol on the symbol buffers, and the access counts of sections 3 and 5 give about
2 mW of macro power over a symbol period of 250 us. BIST mode thus draws more than ten times the workload's macro
power, and the static IR-drop check of the workload does not cover it.

BIST mode therefore has a power and IR-drop check of its own (signoff/santee_rx_bist.toml, ``make bist-power``). It
takes the activity of the testbench run bistpower on the final netlist in bist mode, over the 9 us in which all
five controllers run March C- together at 120 MHz, until the survivor memory's controller is done. The measured
figures of release 1.3 are listed below (run bist-1.3 of runs/rebuild_1_3.rst), with those of the peak workload from
the whole sign-off run signoff-1.3 and those of release 1.2 (run bist-1.2 of runs/release_1_2.rst and run
release-frozen-1.2). Release 1.1 measured 66.8 mW in BIST mode and 23.2 mW at the peak workload, release 1.0
68.7 mW and 25.6 mW.

.. list-table:: BIST-mode power and static IR drop, typical corner
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - BIST, 1.3
     - Workload, 1.3
     - BIST, 1.2
     - Workload, 1.2
   * - Total power
     - 37.5 mW
     - 9.46 mW
     - 67.7 mW
     - 24.1 mW
   * - Macro power
     - 26.5 mW
     - 0.19 mW
     - 46.9 mW
     - 3.3 mW
   * - Static drop, VDD
     - 4.09 mV (0.34%)
     - 1.49 mV (0.12%)
     - 5.92 mV (0.49%)
     - 2.39 mV (0.20%)
   * - Static drop, VSS
     - 4.04 mV (0.34%)
     - 1.61 mV (0.13%)
     - 6.23 mV (0.52%)
     - 2.75 mV (0.23%)

Both rails stay under the 1.6% share of section 9.6 in BIST mode, so the grid needs no change and the controllers
need no staggering. The macros of 1.3 make the same accesses on the same cycles as in 1.2, and only their idle
cycles became cheaper. The power engine takes the probability of a macro's enable state as the product of its pins'
high times, which with enables that are high only together falls far below the share of cycles with an access, so
the macro figures of 1.3 are low. With 1.2's macro power in their place, 1.3 draws about 58 mW in BIST mode and
would drop about 0.52% on each rail, also under the share. The measured macro power of 1.2 is higher than the
27.0 mW estimate above, and the difference was not broken down.

9.8 Erasure threshold
---------------------

An erased D8PSK symbol covers 216 consecutive positions t of its block. Because position t is column q = t div 64
and row r = t mod 64 of the interleaver, 216 = 3 x 64 + 24 positions cover 3 full columns and 24 rows of a fourth,
and every row r loses 3 or 4 consecutive coded bits i = 64 r + q. A row of 64 coded bits is four decoded bytes of
16 coded bits each, and the erased bits of a row fall into one byte, or into two neighbouring bytes where a column
group of 16 ends among them. One erased D8PSK symbol thus gives at most 4 erased inputs to any byte, in 24 rows
(bytes 4r + q div 16). A DQPSK symbol gives at most 3 and a DBPSK symbol at most 2.

The bytes that a single erased D8PSK symbol flags at each threshold are listed below.

.. list-table:: Bytes flagged by one erased D8PSK symbol
   :header-rows: 1
   :widths: 30 70

   * - ERASE_THRESHOLD
     - Flagged bytes
   * - 3 or less
     - one byte in every row, up to 64
   * - 4
     - up to 24, in the rows with four erased columns
   * - 5 or more
     - none

The RS decoder takes at most 14 erasures and decodes a codeword with more flags errors-only (section 3.8), so a
threshold of 4 or less can cost a codeword all its erasures for one blanked symbol. The Viterbi decoder bridges
such a symbol by itself, because 4 erased coded bits are two trellis steps and the code's free distance is 10.
In test case workload the codewords with one blanked symbol, or two that lie 16 symbols apart, decode without a
corrected byte. Two adjacent erased D8PSK symbols cover 432 positions, 6.75 columns, and give 6 or 7 consecutive
erased inputs to every row. The reset value of ERASE_THRESHOLD is therefore 6, the smallest count that two adjacent
erased D8PSK symbols always reach in a byte that holds their columns, and more than one erased symbol of any
modulation can give.

Note that a burst erases the same columns in every row, so a flagged byte is flagged in every row that holds it.
Two erased data symbols of one block that lie within four symbols of each other flag one byte in nearly every row
where their columns share a 16-column group (64 bytes for data symbols 0 and 1, and 8 bytes for data symbols 9
and 10, where the group boundary at column 32 splits most rows). One cyclic impulse that spans the 44 samples
between two symbol windows blanks both. Some pairs flag exactly 16 bytes: DQPSK data symbols 0 and 4
(bytes 0, 4, ..., 60), 1 and 5, 2 and 6, 8 and 12, and D8PSK data symbols 6 and 9, 9 and 12, 9 and 13. With more
than 14 flagged bytes, or when the flagged decoding is not accepted, the RS decoder drops the flags and decodes
errors-only (section 3.8), so the codeword is still corrected when the Viterbi decoder leaves at most 8 wrong bytes.
In test cases dropped_flags (both phases) and rslimits (phase 1), the Viterbi
decoder delivers every byte correctly in the model apart from the byte errors put into the codeword. The threshold
thus protects against single blanked symbols, and a codeword that holds two nearby ones loses its erasures but can
still be corrected.

Blanking decides the output only where the flags are kept. In test case crossing_reject, impulses that ring inside
the band blank D8PSK data symbols 0, 5, 9 and 15 of one frame on every phase. The model decodes each of these
codewords with 8 flags, and with the profile held at CLIP_LEVEL (clipping alone) it leaves each one uncorrectable.
A second frame on phase 1 crosses a crossing whose pulse comes 200 samples after the flywheel restart. Its data
symbol 10 at position 1 is blanked only because the late restart keeps slot 0 and its profile (section 3.1), and
together with data symbols 0 and 9 it flags 8 bytes.
No register counts blanked samples, so the bytes, tuser and UNCORRECTABLE are all that shows the difference.

The test cases below cover the flagged limits, each on phase 0 unless named.

.. list-table:: Test cases of the flagged limits
   :header-rows: 1
   :widths: 22 12 20 46

   * - Case
     - Flags
     - Wrong bytes
     - Outcome
   * - dropped_flags, phase 0
     - 64
     - 8
     - corrected errors-only
   * - dropped_flags, phase 1
     - 16
     - 1, unflagged (byte 200)
     - corrected errors-only
   * - erasure_limit
     - 16
     - 16, all flagged
     - uncorrectable, 16 errors exceed errors-only decoding
   * - rslimits, phase 1
     - 64
     - 9
     - uncorrectable
   * - rslimits, phase 2
     - 8
     - 4, unflagged
     - 2e + f = 16 not accepted, corrected errors-only
   * - crossing_reject, each phase, second half cycle
     - 8
     - 11, all 8 flagged and 3 unflagged
     - 2e + f = 14 accepted, corrected with the flags
   * - crossing_reject, phase 1, late crossing
     - 8
     - 11, all 8 flagged and 3 unflagged
     - 2e + f = 14 accepted, corrected with the flags

9.9 Input level and NOISE_INIT
------------------------------

The soft values grow with the square of the carrier amplitude, and the noise estimate that weights them starts at
NOISE_INIT after every fill of the noise maps. A carrier of amplitude a (in LSB of the AFE samples) gives a bin of
about 4a and a product z of about a^2 / 4. Derotation scales z by g = abs(R) / 1024. Only the larger part of R is
normalised into 512 to 1,023 (section 3.4), so g lies between 0.5 and 1.42 and changes from frame to frame with the
magnitude and angle of the sync correlation, not steadily with the level. A slot holds none, one or two positions
a half cycle, so the estimates move slowly. Before release 1.2 every update took one eighth of the step, N stayed
near NOISE_INIT through the whole first frame after a fill, and carriers below 14 LSB at NOISE_INIT 64 gave soft
values of mostly 0 and -1 and lost the frame with every hard decision right. The first update of each slot now
takes the level A of the symbol's own errors where that is lower (section 3.4), so the first frame is weighted by
its own noise.

The smallest carrier amplitudes at which a clean frame (30 dB, no impulses) decodes without a wrong byte as the
first frame after a fill are listed below, with g held at its worst case of 0.5 in the model and every larger
amplitude swept also clean (runs/w11_levels.rst). The sweep started at 4 LSB.

.. list-table:: Smallest carrier amplitude for the first frame after a fill (LSB)
   :header-rows: 1
   :widths: 25 25 25 25

   * - NOISE_INIT
     - DBPSK
     - DQPSK
     - D8PSK
   * - 16, 32 or 64 (reset)
     - 4 or less
     - 4 or less
     - 5
   * - 4,095
     - 4 or less
     - 4 or less
     - 6

A frame's samples stay below CLIP_LEVEL when its carriers stay below CLIP_LEVEL divided by the frame's ratio of peak
to carrier amplitude. That ratio was 21.5 for DBPSK and 23.2 for D8PSK in the swept frames, and other payloads reach
up to 27. For DQPSK it is about 40 whatever the payload, because the last data symbol of a block carries the 80
padding positions of section 2.6, and their 40 carriers, all stepped by 45 degrees, add in phase. The table below
gives the smallest frame peak, as a fraction of CLIP_LEVEL, at which each modulation decodes the first frame after a
fill at NOISE_INIT 16 to 64, for the ratios of the swept frames.

.. list-table:: Smallest frame peak over CLIP_LEVEL for the first frame after a fill
   :header-rows: 1
   :widths: 34 22 22 22

   * - CLIP_LEVEL
     - DBPSK
     - DQPSK
     - D8PSK
   * - 1,600 (reset)
     - 0.05 or less
     - 0.10 or less
     - 0.07
   * - 480
     - 0.18 or less
     - 0.33 or less
     - 0.24

The reset value of NOISE_INIT serves every level in these tables, so a MAC need not change it for the carrier
level. A low NOISE_INIT gives poor symbols more weight after a fill: over 40 noise seeds of test case mains50,
phase 2 (grid 40 samples off, outside the prefix) lost 33 codewords at NOISE_INIT 16 against 23 at 64.

The first update from the symbol's own errors also has a cost for frames whose grid lies outside the prefix, where
the error of a carrier depends on the data of the symbol before. Over 40 noise seeds of test case mains50 and of
mains60, phase 2 lost 23 and 14 codewords, against 22 and 12 with one eighth of the step (weakness W12 of the design
review). Frames on the grid were not affected in any run.

10 Verification
===============

The self-checking testbench (tb/santee_rx_tb.sv) drives the three AFE ports from the generated cases of
tests/cases, the configuration stream and the TAP, and checks every output at the ports: bytes, tlast and tuser of
each codeword, the packet and handshake rules of both streams, register values and counters, and the BIST results
through the TAP. The expected values of a case come from the reference model (model/rx.py), which implements the
rules of sections 2 and 3. The runs are named in design.json. The sign-off draws its mutants from the RTL and runs
every bench run on each of them, and it counts only failures that show at the ports.

10.1 Bench plan of release 1.4
------------------------------

The mutants of the 1.3 draw that every run passed are 9, 14, 16, 22 and 27 over all modules and 97, 104 and 105 in
control logic (runs/mutants.rst). The bench gains the checks and cases below, as fixed after the review of this
plan (findings R64 to R72 of doc/design_review.rst). No check of the bench of release 1.2 is removed, and each
keeps its tolerance.

.. list-table:: Checks and cases added in release 1.4
   :header-rows: 1
   :widths: 18 18 40 24

   * - Check or case
     - Rule
     - What the bench observes
     - Survivors expected to fail
   * - Output time, in every run with frames
     - Sections 3.3 to 3.8, 4 and 4.1
     - The cycle of the handshake of each codeword's last byte, against the earliest and latest cycle that the
       schedule model (model/schedule.py) derives from the case's symbol windows, the service order of section 4
       and the unit times of section 3. Section 4.1 gives the rules, the allowances and the bound.
     - 9 (FFT yield condition inverted: codewords leave 16,400 cycles early to 35,071 late)
   * - Blocks that finish out of phase order (low_snr)
     - Section 4 (the Viterbi decoder takes blocks in the order in which they finished)
     - Output time of three blocks that finish in the order 2, 1, 0 while two of them wait
     - None of the draw
   * - Blanking that decides bytes (crossing_reject, every phase)
     - Section 3.1 (profile and blanking), 3.7 (erased flags), 3.8 (flagged decoding)
     - Bytes, tuser and UNCORRECTABLE of frames whose data symbols meet cyclic impulses that the profile learned,
       with 8 flagged and 3 unflagged wrong bytes, so that only the flagged decoding corrects them. Clipping alone,
       or a decoder that ignores the flags, leaves them uncorrectable in the model. No port or register shows a
       count of blanked samples.
     - 105 (phase 0's profile update stuck, highest level 191)
   * - Crossing rules (crossing_reject, new run crossings)
     - Section 3.1, crossing rules
     - Bytes and counters of frames across a rejected late crossing (phase 0), a pulse accepted after a flywheel
       restart whose late restart keeps slot 0 and its profile (phase 1), and an early pulse (phase 2)
     - None of the draw. It reaches the flywheel and late-restart rules, which no run reached.

Cases d8psk_clean and header_impulse are deleted, because the modulations run plays two clean one-block D8PSK
frames and the workload run blanks the header at position 3 of every phase's second frame (tests/cases/README.rst).
Three groups of survivors stay without a bench check, for the reasons below.

* 14, 97 and 104 change a read register's clock gate or a BIST read enable inside an SRAM wrapper and no port on
  any cycle of the bench. The own check ``make rules`` holds the FFT schedule (sections 3.3 and 4), the profile
  update (section 3.1) and the wrappers' enables and read gates (sections 6.1 and 6.2) on every bench run, prints
  the events that each rule checked, and fails on survivors 9, 14, 97, 104 and 105 when ``make rules-bad`` plants
  them. Its checkers cannot join the sign-off's bench: the sign-off's design check refuses a bench that binds
  into the block's modules (bench/inside), and its mutants check simulates each mutant as one flat netlist written
  without assertions, so a checker inside the block would be seen by neither.
* 16 sets bit 11 of phase 1's UNCORRECTABLE counter to 0. The bit first rises with the 2,048th uncorrectable
  codeword of one phase, which takes at least 2,048 x 16,443 = 33.7 million cycles of Viterbi decoding alone,
  twice the whole bench. The counters are cleared only by rst_n and no register presets them.
* 22 and 27 are the survivors 21 and 27 of release 1.2, with the arguments of runs/mutants.rst.

With survivor 9 failing, the count is 26 of 30 over all modules, the sign-off's bar. The runs must still take under
40 s together, so the new frames play on phases and half cycles that the cases leave idle.

10.2 Checks added in release 1.6
--------------------------------

The function repairs of release 1.6 each come with a check that fails on release 1.5, listed below. No earlier
check is removed or loosened.

.. list-table:: Checks and cases added in release 1.6
   :header-rows: 1
   :widths: 22 22 56

   * - Check or case
     - Rule
     - What the bench observes
   * - STATUS[8] through the refill (tap run)
     - Sections 3.4, 3.5 and 6.3, interface 7.4
     - STATUS[8], read back to back from before a BIST start of the survivor-RAM controller, stays 1 until at least
       512 cycles after done and reads 0 within 64 cycles after that
   * - Stalled read responses (config run) and the stream monitor (every run)
     - Interface 5.1
     - s_axis_tready stays low after a read packet until the response's last byte is first offered, and is high in
       that cycle, with m_axis stalled for 1 to 20 cycles after byte 0, and the response bytes
   * - Quiet line (case quiet_line, mains run)
     - Section 3.4, sync floor
     - Bytes and counters of two clean frames a phase between noise symbols of 0.3, 0.8 and 1.5 LSB rms, with no
       header error
   * - Lost half cycle (case stall_overrun, latency run)
     - Section 3.5
     - m_axis held low until 39 windows of a two-block frame are dropped. No packet from the block that lost them,
       the clean frame after the gap, FRAMES and OVERRUNS 39

11 References
=============

The IEEE 1687 network of section 8 follows these documents:

* A. L. Crouch, P1687 2008 Update: The Whole Story, The IJTAG Features and Capabilities, sections "The Gateway
  Select-Instrument-Bit (SIB)" and "1687 Hardware Architecture".
* IEEE P1687 Working Group, IEEE P1687 (IJTAG) Draft Standard for Access and Control of Instrumentation Embedded
  Within a Semiconductor Device, DFT Course, section "Background: use of 1149.1 Test Access Port to access embedded
  instruments".
