.. ------------------------------------------------------------------
.. equivalence.rst
.. Equivalence of the placed netlist with the RTL
.. ------------------------------------------------------------------

=====================================
Equivalence of the placed netlist
=====================================

The first two equivalence runs of the placed netlist (``make equivalence``, stage 3_3_detail) against the RTL ended
without an answer. One reported no relation between the registers, and one ran out of its 24-minute budget. The
check only passes on exit 0, so CI failed at that step.

Two causes were found. The netlist under test was older than its database, because the netlist writer had not
rerun after the placement stage changed. And the RTL read past the end of the six-entry read-data array in
``rx_symbol_port`` for the unused phase code 3 (synthesis warning SV-276). The reference kept those values as
unknown while synthesis built some value, so every register fed by the symbol-buffer read data (``u_fft.a_re`` and
the like) differed for some value of the unknown, and the search spent its whole budget there.

The job now treats an unknown value of the RTL as any value that serves and compares free registers after reset
(settings in ``tools/``). The read of a phase that does not exist was then made to return zero in the RTL.

.. list-table:: Equivalence runs
   :header-rows: 1

   * - Run
     - Netlist
     - Exit
     - Wall time
   * - before
     - placed, stale
     - 2 (no answer)
     - 24 min
   * - after
     - placed, current (RTL 859cec6)
     - 0 (equal)
     - 18.6 s
   * - bad input
     - one AND of ``u_config`` turned into an OR
     - 1 (different)
     - 163 s

Not checked by this run: glitches and the clk/tck crossings (the control rule is off with two clocks), and scan
mode (scan_en is held at 0). A fault deep in the RS decoder's Chien search gave no answer within 300 s rather than
a difference, so a real fault there shows as a failed check without a trace.
