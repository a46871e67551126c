.. ------------------------------------------------------------------
.. flag_cases.rst
.. Flag-limit cases on the RTL before and after R24 and R26
.. ------------------------------------------------------------------

=====================================
Flag-limit cases against earlier RTL
=====================================

1 Runs
======

The cases of the RS decoder's flag limits were played in Verilator with the bench (``+test=case=NAME``) on the RTL
as it stood before each change, to show that each case catches the fault it was made for. The case files were
then merged into case dropped_flags (runs/bench_time.rst), whose two phases carry the same samples.

2 Adjacent blanks on the frozen RTL
===================================

Case adjacent_blanks (now dropped_flags, phase 0: two adjacent blanked D8PSK symbols flag 64 bytes, 8 byte
errors) on the RTL frozen at 488a4dd, where more than 16 flags made the codeword uncorrectable:

.. code-block:: text

   ERROR cycle 1621141: phase 0 byte 12: 1f, expected 45   (8 such lines: bytes 12 to 233)
   ERROR cycle 1621367: phase 0 byte 238: tuser 1, expected 0
   ERROR cycle 1629004: UNCORRECTABLE sum 1, expected 0
   BENCH FAIL: 10 errors in case=adjacent_blanks

3 Sixteen flags on the RTL of R24
=================================

Case sixteen_flags (now dropped_flags, phase 1: blanked DQPSK data symbols 0 and 4 flag 16 bytes, one unflagged
byte error at byte 200) on the RTL of commit 172ec6e, which accepted a flagged decoding with 2e + f <= 16. The run
ended in BENCH FAIL with 17 errors: the 16 flagged bytes and byte 200 left wrong with tuser 0, as finding R26
describes. The same RTL also failed case erasure_limit, whose 16 flagged and 16 wrong bytes it corrected to a wrong
codeword where the new rule expects it uncorrectable.

4 Final RTL
===========

On the RTL of commit f9f749f both cases pass, in the rslimits run of every sign-off since (runs/rebuild.rst) and in
four states (runs/fourstate.rst).
