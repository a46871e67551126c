.. ------------------------------------------------------------------
.. acs_units.rst
.. Sizing run that set ACS_UNITS
.. ------------------------------------------------------------------

=========================
ACS_UNITS from synthesis
=========================

The first synthesis of the full RTL with the project's script (``make synth``, slow corner, func constraints) at
ACS_UNITS = 16 gave 39,428 cells, against the planned 31,000. The sizing rule sets ACS_UNITS to the value whose
count comes nearest 31,000, provided both latency and throughput hold.

The Viterbi decoder was then synthesized alone at both values with the same library and an 8.333 ns clock.

.. list-table:: Viterbi decoder alone
   :header-rows: 1

   * - ACS_UNITS
     - Cells
     - Registers
     - Cycles a block (unit test)
   * - 16
     - 7,307
     - 1,141
     - 8,247
   * - 8
     - 6,047
     - 1,121
     - 16,443

The chip count falls by about 1,260 cells at 8, which is the value nearer 31,000. The testbench was then run on the
top level with ACS_UNITS = 8 (Verilator, the bench's ``latency`` and ``workload`` runs on commit 8b0e197's RTL).

.. code-block:: text

   FIGURE latency_cycles 19340
   FIGURE overrun_symbols 0

The latency run gives 19,340 cycles against the 24,000 limit, and the workload run (three phases, back-to-back
longest D8PSK frames under cyclic impulses) counts no overrun. At 16 the same latency run gave 11,143 cycles.
ACS_UNITS is therefore 8. The remaining excess over 31,000 lies mostly in the demapper (about 8,900 cells against
4,500 planned) and the RS decoder (about 5,400 against 4,500). It is recorded in the specification and left open.
