.. ------------------------------------------------------------------
.. interface.rst
.. Ports, streams, registers and test access of santee_rx
.. ------------------------------------------------------------------

=========================
santee-rx block interface
=========================

1 Design
========

santee_rx receives power-line OFDM frames on three mains phases and delivers the decoded payload bytes to the MAC.
Each phase's AFE feeds 12-bit samples and a zero-crossing pulse. The MAC configures the block through an 8-bit
AXI4-Stream slave (``s_axis``) and receives decoded codewords and register read responses on an 8-bit AXI4-Stream
master (``m_axis``). An IEEE 1149.1 TAP gives access to the memory BIST controllers through an IEEE 1687 network.

The block has two clock domains. The core domain runs on ``clk`` at 120 MHz and is reset by ``rst_n``. The test
domain runs on ``tck`` at up to 20 MHz, asynchronous to ``clk``, and is reset by ``trst_n``. All stream and AFE
ports are sampled and driven on the rising edge of ``clk``.

2 Ports
=======

The ports are listed below. The index p is 0, 1 or 2. Every input is sampled on the rising edge of its clock.

.. list-table:: Port list
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 120 MHz (8.333 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``afe{p}_data``
     - in
     - 12
     - clk
     - Sample of phase p, two's complement
   * - ``afe{p}_valid``
     - in
     - 1
     - clk
     - Sample strobe of phase p, high for one cycle
   * - ``afe{p}_zc``
     - in
     - 1
     - clk
     - Zero-crossing flag of phase p, read only with ``afe{p}_valid``
   * - ``s_axis_tdata``
     - in
     - 8
     - clk
     - Configuration stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Configuration stream valid
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Last byte of a configuration packet
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - Configuration stream ready
   * - ``m_axis_tdata``
     - out
     - 8
     - clk
     - Output stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Output stream valid
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last byte of an output packet
   * - ``m_axis_tid``
     - out
     - 2
     - clk
     - Source of the packet: phase 0 to 2, or 3 for a read response
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - Codeword marks (section 6.2)
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Output stream ready
   * - ``tck``
     - in
     - 1
     -
     - Test clock, up to 20 MHz, asynchronous to ``clk``
   * - ``tms``
     - in
     - 1
     - tck
     - Test mode select
   * - ``tdi``
     - in
     - 1
     - tck
     - Test data in
   * - ``trst_n``
     - in
     - 1
     - async
     - Test reset, active low, asynchronous in both directions
   * - ``tdo``
     - out
     - 1
     - tck
     - Test data out, changes on the falling edge of ``tck``
   * - ``tdo_en``
     - out
     - 1
     - tck
     - High in Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan enable, 1 in shift and 0 in capture, functional and BIST modes. It is also the test enable of every
       clock gate.
   * - ``test_mode``
     - in
     - 1
     -
     - Scan test mode, 1 for the whole scan test and 0 in functional and BIST modes. It bypasses the reset
       synchronizer.
   * - ``scan_in``
     - in
     - 8
     - clk
     - Scan chain inputs, connected by the layout flow
   * - ``scan_out``
     - out
     - 8
     - clk
     - Scan chain outputs, 0 in the RTL

The port timing budgets are given below. Both streams cross the die to the MAC, so every stream input is registered
at the port and every stream output comes straight from a register.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget outside the block
     - Note
   * - ``afe*``
     - 3.3 ns input
     - the AFE abuts the block
   * - ``s_axis_*``, ``m_axis_*``
     - 4.2 ns input and output
     - registered at the port
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 20 ns input and output
     - ``tck`` at 20 MHz
   * - ``scan_in``, ``scan_out``
     - 25 ns input and output in scan test
     - ``clk`` at 20 MHz, half the period each side
   * - ``scan_en``
     - 20 ns input in scan test
     - ``scan_out`` is gated by ``scan_en``, so the tester drives it 5 ns earlier than ``scan_in``

3 Clocks and resets
===================

3.1 Core reset
--------------

``rst_n`` resets every register of the core domain: front ends, FFT, demapper, decoders, frame control, configuration
registers, counters, both stream interfaces and the BIST controllers. It is asserted asynchronously and released
through a two-stage synchronizer, which ``test_mode`` bypasses. While ``rst_n`` is low, and until the third
rising edge of ``clk`` after it rises, the block holds ``s_axis_tready`` and ``m_axis_tvalid`` low, so no stream
transfer is accepted or offered while the logic behind either port is in reset. The synchronizer releases the core
at the second edge, and ``s_axis_tready`` rises at the third. AFE strobes at the first two edges are ignored, and
one at the third is taken.

After the release every register holds its reset value (section 5), every counter is 0 and every phase is unlocked
and searching. Frame control first writes every noise-map word with NOISE_INIT (512 cycles). Each phase ignores its
samples until its first zero-crossing pulse after the release, which starts its symbol grid, so a frame can start
at the first crossing after reset. A symbol completed before the fill has ended waits in its buffer.

A packet that ``rst_n`` cuts is lost at both ends. The output stream drops the rest of the packet without
``m_axis_tlast``, and the configuration stream drops a partial packet without counting it. The MAC takes the same
``rst_n`` as its ARESETn, so the first transfer after the reset starts a new packet on either stream. A transfer that
the MAC offers in the first cycle after ``rst_n`` rises waits until ``s_axis_tready`` rises and is then accepted
as the first byte of a packet.

``rst_n`` alone leaves the test domain running. The TAP keeps its state, instruction and SIB settings. A BIST
controller that was running stops without a result and shows done and fail as 0. It starts again only after its
start bit has been cleared and set through the TAP.

3.2 Test reset
--------------

``trst_n`` resets the test domain only: TAP controller, instruction register, SIBs and test data registers. Every
``tck`` register is reset directly by ``trst_n`` without a release synchronizer, so the TAP acts on the first rising
edge of ``tck`` after ``trst_n`` rises. ``tms`` must be held at 1 while ``trst_n`` rises. After the reset the TAP is
in Test-Logic-Reset with IDCODE selected and every SIB closed.

``trst_n`` alone leaves the core domain running. Reception, configuration and output continue without a gap. A BIST
controller that was running sees its start bit fall and aborts (section 7.4), after which frame control rewrites
the noise maps and resumes.

4 AFE interface
===============

Each phase delivers one sample every 100 cycles of ``clk`` (1.2 MS/s). ``afe{p}_valid`` is high for one cycle per
sample, and ``afe{p}_data`` and ``afe{p}_zc`` are read only in that cycle. The three phases are independent, and
their strobes may fall in the same cycle or in any cycles relative to each other. ``afe{p}_zc`` is 1 on the first
sample after each zero crossing of the mains voltage, rising and falling crossings alike.

A symbol is 300 samples, a 44-sample cyclic prefix and 256 samples, and the FFT window takes samples 22 to 277 of
each symbol slot. The window therefore tolerates an offset of up to 22 samples either way between the transmitter's
and the receiver's crossings. The symbol grid of a phase restarts at every accepted zero crossing and has POSITIONS
slots of 300 samples (39 at 50 Hz, 32 at 60 Hz). The rest of the half cycle up to the next crossing is guard.

Before a phase locks, every pulse is accepted and restarts the grid at once. The phase locks when two successive
crossing intervals agree within floor(H * 5 / 256) samples, where H is the measured half cycle in samples. A locked
phase accepts a pulse only within that distance of the predicted crossing. A missing pulse restarts the grid at the
predicted crossing, and four missing pulses in a row unlock the phase, clear the known interval and drop a frame
in progress.

Samples with a magnitude above CLIP_LEVEL are clipped to plus or minus CLIP_LEVEL, or set to 0 and marked erased
where the learned impulse profile of their noise slot is also above CLIP_LEVEL. A symbol with an erased sample gives
erased soft values for every data carrier. Sync and header symbols are never erased.

5 Configuration stream and registers
====================================

5.1 Packets
-----------

The MAC sends configuration packets on ``s_axis``. A packet ends with ``s_axis_tlast``. Two packets are defined,
and their bytes are listed below in the order sent.

.. list-table:: Configuration packets
   :header-rows: 1
   :widths: 15 15 70

   * - Packet
     - Bytes
     - Contents
   * - Write
     - 4
     - 0x01, address, data[15:8], data[7:0]
   * - Read
     - 2
     - 0x02, address

A packet with any other command byte or any other length is dropped whole at its ``s_axis_tlast`` and counted in
BAD_PACKETS. A write to a read-only or unmapped address is accepted and ignored, and is not counted. Packets execute
in arrival order. A write takes effect before the next packet is executed, so a read of the same register that
follows it returns the written value.

A read answers with a 3-byte packet on ``m_axis``: address, data[15:8], data[7:0], with ``m_axis_tid`` = 3,
``m_axis_tuser`` = 0 and ``m_axis_tlast`` on the third byte. Both data bytes are taken from the register in one cycle.
``s_axis_tready`` is low from the read packet's last transfer until the response's last byte is offered on ``m_axis``,
and may be high from the cycle in which that byte is first offered, so at most one response is outstanding. It is also
low in the cycle after the last transfer of every other packet, while the packet executes, and otherwise high outside
reset.

5.2 Register map
----------------

The registers are 16 bits wide. Bits not listed read 0 and ignore writes. An unmapped address reads 0. The counters
count up by one per event, saturate at 0xFFFF and are cleared only by ``rst_n``.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x5A17
     - [15:0] block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0007
     - [2:0] phase enable, bit p for phase p. [3] reserved, reads 0
   * - 0x02
     - POSITIONS
     - RW
     - 39
     - [5:0] symbol positions per half cycle
   * - 0x03
     - CLIP_LEVEL
     - RW
     - 1600
     - [11:0] clipping and blanking level, sample magnitude
   * - 0x04
     - NOISE_INIT
     - RW
     - 64
     - [11:0] initial noise estimate written into the noise maps
   * - 0x05
     - ERASE_THRESHOLD
     - RW
     - 6
     - [4:0] erased coded inputs (of 16) that flag a decoded byte as erased
   * - 0x10 + p
     - OVERRUNS p
     - RO
     - 0
     - [15:0] symbols of phase p dropped inside a frame or while parked
   * - 0x14 + p
     - FRAMES p
     - RO
     - 0
     - [15:0] good headers of phase p
   * - 0x18 + p
     - HEADER_ERRORS p
     - RO
     - 0
     - [15:0] headers of phase p dropped for a bad CRC or modulation 0
   * - 0x1C + p
     - UNCORRECTABLE p
     - RO
     - 0
     - [15:0] codewords of phase p that the RS decoder could not correct
   * - 0x20
     - BAD_PACKETS
     - RO
     - 0
     - [15:0] configuration packets dropped
   * - 0x21
     - STATUS
     - RO
     - 0
     - [2:0] phase locked. [6:4] phase inside a frame. [8] units parked for BIST

A phase whose enable bit is 0 takes no samples and its front end is stopped. The enables, POSITIONS, CLIP_LEVEL and
ERASE_THRESHOLD are meant to change only while STATUS shows the affected phases outside a frame (section 8).

Every write to NOISE_INIT refills the noise maps with the new value. Frame control waits until the demapper is
idle, holds the demapper jobs for the 512 cycles of the fill and then resumes, and symbols wait in their buffers
meanwhile. The maps are also filled after ``rst_n`` (with the reset value 64) and after BIST. A MAC that uses
another initial estimate writes NOISE_INIT once after each reset, before the first frame.

A demapper job that frame control has offered by the cycle in which the write takes effect runs first, on the old
estimates, and later jobs wait for the fill. Writes that meet a fill or a park have the outcomes below, and in each
case every word holds the last value written once the demapper resumes.

.. list-table:: NOISE_INIT writes that meet a fill or a park
   :header-rows: 1
   :widths: 40 60

   * - Write
     - Outcome
   * - During a fill
     - The fill runs to its end, and its later words take the new value. A second fill with the new value follows
       before any demapper job.
   * - Two or more writes before the fill starts
     - One fill, with the last value.
   * - While the units are parked for BIST (STATUS[8] set)
     - No fill of its own. The refill at the end of the BIST run uses the last value.

6 Output stream
===============

6.1 Handshake
-------------

``m_axis`` follows AXI4-Stream. Once ``m_axis_tvalid`` is high, it stays high and ``m_axis_tdata``, ``m_axis_tlast``,
``m_axis_tid`` and ``m_axis_tuser`` stay unchanged until the cycle in which ``m_axis_tready`` is also high. Only
``rst_n`` withdraws a valid byte. Every output comes from a register, and ``m_axis_tready`` goes into a register
before use. With ``m_axis_tready`` high, the bytes of a packet leave one a cycle, and a cycle with ``m_axis_tready`` low, like
the cycle after it, delays the rest of the output by at most one cycle (specification 4.1). The MAC may hold
``m_axis_tready`` low for any time. Codewords then wait in the RS buffers, and once both
are full, the decoders and frame control hold symbols in their buffers. A stall long enough to fill every buffer of a
phase drops that phase's symbol windows. A frame that loses a window is dropped. No packet comes from the block that
lost it, a block of the frame completed before the gap is sent, and the phase searches for sync again from the first
window after the gap (specification 3.5). OVERRUNS counts every window dropped while its phase is inside a frame.
The loss does not end the frame at once. It ends when the first symbol after the gap starts its search, or earlier
when a symbol buffered ahead of the gap ends it, so every window of the gap counts, 39 for a stall that drops one
half cycle of a frame at POSITIONS 39. A phase searching for sync skips a dropped window without counting it.

6.2 Packets
-----------

A packet is one codeword of 239 payload bytes, or one read response of 3 bytes. The fields are set as follows.

.. list-table:: Output packet fields
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Codeword packet
     - Read response
   * - ``m_axis_tid``
     - phase, 0 to 2
     - 3
   * - ``m_axis_tlast``
     - byte 238
     - byte 2
   * - ``m_axis_tuser``
     - 1 on byte 0 of the second codeword of a two-block frame, 1 on byte 238 of a codeword that could not be
       corrected, 0 elsewhere
     - 0 on every byte

A frame of one FEC block gives one codeword packet, and a frame of two blocks gives two, the second marked on its
first byte, so the MAC can join them. The payload bytes leave in the order sent, byte 0 first. An uncorrectable
codeword carries the 239 bytes as received and counts in UNCORRECTABLE. A frame whose header is dropped gives no
packet.

The codewords of one phase leave in the order of their frames, block 1 before block 2. Packets of different phases
and read responses share the port at packet boundaries in round-robin order, so neither source holds the stream for
more than one packet while the other waits. The bytes of one packet are never interleaved with another packet.

6.3 Latency
-----------

With no other phase inside a frame, the last byte of a two-block D8PSK frame is offered on ``m_axis`` at most 24,000
``clk`` cycles after the AFE strobe of the frame's last sample, while ``m_axis_tready`` is held high. Sync searches
of the other phases may run meanwhile, since a phase inside a frame takes priority at the FFT and the demapper.

7 Test access
=============

7.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The instructions are listed below. Every code not
listed selects BYPASS. The instruction register captures 0b0001 in Capture-IR.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 20 12 68

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001
     - 32-bit identification 0x0A5EE14B (version 0, part 0xA5EE, manufacturer 0x0A5), selected after reset
   * - IJTAG_ACCESS
     - 0b1000
     - IEEE 1687 network (section 7.2)
   * - BYPASS
     - 0b1111
     - 1-bit bypass register, captures 0

``tdo`` is driven from a register on the falling edge of ``tck`` and ``tdo_en`` is high in Shift-IR and Shift-DR.
Data registers shift toward ``tdo`` least significant bit first.

7.2 IEEE 1687 network
---------------------

IJTAG_ACCESS places a chain of five segment-insertion bits (SIBs) between ``tdi`` and ``tdo``. Each SIB sits ahead
of one MBIST controller's test data register (TDR). From ``tdi`` the order is sb (symbol buffers), nm (noise maps),
di (deinterleavers), rs (RS buffers) and sv (survivor RAM). With every SIB closed the data register is 5 bits long
and the sv SIB is the bit nearest ``tdo``. In Capture-DR each SIB bit captures its own state (1 when open). A SIB
opens or closes in Update-DR with the value shifted into it. An open SIB inserts its TDR on the ``tdo`` side of the
SIB bit, as the reference SIB inserts its segment between the shift-update cell and the return path to ``tdo``.
Seen from ``tdo``, each segment is therefore the TDR (while open) followed by the SIB bit, sv first. A TDR is
written in Update-DR only if its SIB was already open during that scan, so a scan that opens a SIB leaves its TDR
unchanged. Test-Logic-Reset and ``trst_n`` close every SIB and clear every start, inject and inject_coupling bit.

7.3 Memory BIST
---------------

There is one March C- controller per macro shape. The table below lists the instances that each controller tests,
one at a time, with a sticky fail bit per instance. Every instance gets two March C- passes, the first with solid
words (all-0 and all-1) and the second with column stripes (55...55 and AA...AA in hexadecimal).

.. list-table:: BIST controllers
   :header-rows: 1
   :widths: 10 40 15 35

   * - SIB
     - Instances, in test order
     - Macro words
     - Fail bits
   * - sb
     - u_sb_p0_a, u_sb_p0_b, u_sb_p1_a, u_sb_p1_b, u_sb_p2_a, u_sb_p2_b
     - 256 x 32
     - 6
   * - nm
     - u_nm_p0, u_nm_p1, u_nm_p2
     - 512 x 64
     - 3
   * - di
     - u_di_p0, u_di_p1, u_di_p2
     - 512 x 32
     - 3
   * - rs
     - u_rs_0, u_rs_1
     - 256 x 16
     - 2
   * - sv
     - u_sv
     - 64 x 64
     - 1

Each TDR has 4 + n bits for a controller of n instances. They are listed below from the ``tdo`` end, which
shifts out first. The start and both inject bits capture their own values, and done and fail capture the
controller's status.

.. list-table:: TDR bits
   :header-rows: 1
   :widths: 15 15 70

   * - Bit
     - Name
     - Function
   * - 0
     - start
     - 1 starts the controller, 0 ends or aborts the test
   * - 1
     - inject
     - 1 inverts bit 0 of the expected data in every compare of the first instance, so a good macro fails
   * - 2
     - inject_coupling
     - 1 copies bit 1 into bit 0 of every word that the BIST writes to the first instance, so a good macro fails
       in the stripes pass only
   * - 3
     - done
     - the controller has tested every instance
   * - 4 to 3 + n
     - fail
     - sticky fail bit of each instance in test order, first instance at bit 4

A controller starts when its start bit is set and runs until done while the start bit stays 1. The start and both
inject bits cross into the core domain through two-stage synchronizers, and done and the fail bits cross back the same
way. Done stays until the start bit is cleared, and the fail bits until the next start. The inject bit lets a test
program check the comparator, the fail bits and the path back to the TAP on a good part, and inject_coupling alone set
also checks that the stripes pass runs, since solid words hide its fault. Either one set, or both, must end with the
first fail bit alone set. Both are written together with start; a change of either while the controller runs gives no
defined result.

Done is set N x (20 x 2^AW + 7) clk cycles after the park is acknowledged, for N instances of 2^AW words. The cycles
and times of each controller are listed in the specification (section 8, Test access). Controllers started together
run at the same time and are all done 30,762 cycles (256.350 us at 120 MHz) after the park.

7.4 BIST against traffic
------------------------

A started controller first asks frame control to park. From that request on, every symbol window that a front end
starts or completes is dropped and counted in OVERRUNS of its phase, and a frame in progress is lost. Frame control
stops issuing jobs, waits until the FFT, the demapper, the Viterbi decoder and the RS decoder are idle, and sets
STATUS[8]. Only then does the controller switch its macros to BIST, with one idle cycle before and after the mode
change. A controller leaves BIST at done, through the same idle cycles, or earlier when its start bit is cleared or
``trst_n`` is asserted. When no controller is active any more, frame control rewrites every noise-map word with
NOISE_INIT, clears STATUS[8] after that fill and resumes sync search on every enabled phase.

The configuration stream keeps working while the units are parked. A codeword that was being sent when the park
request came is completed first.

8 Requests on one resource
==========================

The block resolves every case where two requests meet on one address or resource as listed below.

.. list-table:: Outcome of meeting requests
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Configuration write and read of one register
     - Packets execute in arrival order. A read after a write returns the written value, a read before it the old
       value.
   * - Read response against a codeword packet
     - A response that arrives during a codeword packet waits until that packet's last byte. At a packet boundary
       with both waiting, the source that did not send the previous packet goes first.
   * - Counter read against its increment
     - A read in the cycle of an increment returns the old value, and the increment is kept. The next read returns
       the new value.
   * - Configuration write during a frame
     - The new value applies from the next sample, symbol or decoded byte that uses it. The frame in progress can
       then decode wrongly, but its packets are framed as usual.
   * - Front end against FFT and demapper on a symbol buffer
     - Frame control gives each buffer exactly one owner at a time. A front end writes only a free buffer of its own
       phase. A symbol window that starts with no free buffer is dropped. It counts in OVERRUNS when its phase is
       inside a frame, and is skipped without counting while the phase searches for sync.
   * - Noise-map read-modify-write
     - Only the demapper accesses the maps, one symbol at a time, so successive symbols of one slot update the map in
       their order of arrival. A fill (after reset, BIST or a NOISE_INIT write) starts only when the demapper is
       idle and ends before the next demapping.
   * - Deinterleaver write against Viterbi read
     - A phase's deinterleaver is written only while its block fills and read only after the block is complete.
       The first data symbol of the next block waits in its symbol buffer until the Viterbi decoder releases the
       deinterleaver. A write into a full block is dropped and counted in OVERRUNS, and its frame is dropped.
   * - RS ping-pong
     - The Viterbi decoder fills one RS buffer while the RS decoder corrects and sends the other. The Viterbi decoder
       waits while no buffer is free. Codewords are sent in the order in which they were decoded.
   * - BIST against traffic
     - As section 7.4. The order of a park request and a symbol completing in the same cycle is free: the symbol is
       either processed or dropped and counted.
