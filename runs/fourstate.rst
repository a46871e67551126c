.. ------------------------------------------------------------------
.. fourstate.rst
.. Four-state bench runs on the RTL and netlist
.. ------------------------------------------------------------------

==========================================
Four-state bench runs on RTL and netlist
==========================================

1 Check
=======

``make fourstate`` runs every ``+test=`` run that design.json lists for ``tb/santee_rx_tb.sv`` in the four-state
simulator, once on the RTL and once on the final netlist (``build/flow/final/santee_rx.v``). The RTL run takes the
files of design.json with the kit's SRAM models in their functional view. The netlist run starts from X with the
kit's cell and SRAM models, their timing blocks left out, and the bench holds ``scan_en`` and ``test_mode`` low as
it does on the RTL. Two runs go side by side at two threads each.

The RTL, bench, test cases and netlist are copied into ``build/fourstate/snap`` before the first run, together
with the commit, ``git diff --stat`` and the SHA-256 of every copied source, and the runs read only those copies.
Each run passes only on exit 0 with the bench's ``BENCH PASS`` line. A time-out (1800 s a run), a missing file or a
missing verdict fails. Verdicts, seconds and the failing lines go to ``build/fourstate/summary.txt``, and the target
fails if any run fails. ``FOURSTATE_NETLIST`` selects another netlist.

2 Final run
===========

The run below started at 22:59 UTC on commit 3b1a5fd with a clean work tree, the RTL frozen again after findings
R24 to R26, and the netlist of the rebuilt layout (SHA-256 bca29589613c...). It ran one run at a time at two threads
and took 851 s. Every run passes on the RTL and on the netlist.

=============  =======  ========  =======  ========
Run            RTL      Seconds   Netlist  Seconds
=============  =======  ========  =======  ========
modulations    pass     34.5      pass     63.3
workload       pass     46.3      pass     91.8
latency        pass     19.2      pass     48.3
resets         pass     35.3      pass     69.4
rslimits       pass     101.6     pass     184.1
mains          pass     38.1      pass     94.5
config         pass     3.6       pass     7.2
tap            pass     4.2       pass     9.8
bistpower      pass     1.3       pass     3.2
=============  =======  ========  =======  ========

The bistpower run is not listed in design.json and was run by hand right after, with ``FOURSTATE_TESTS=bistpower``
on the same commit and netlist.

3 Earlier runs
==============

Runs at 21:40, 21:46 and 21:51 UTC took work trees in which the IJTAG, BIST and RS decoder changes were still
being made, and a netlist built before them. They failed in ``resets``, ``tap`` and ``rslimits`` wherever the RTL,
the bench and the netlist did not yet match (for example ``network with SIB 0 open has 14 bits`` on the old
netlist against the new bench). Verilator gave the same errors on the same copies, and the committed RTL with the
committed bench passed both runs in four states (23.6 s and 1.0 s), so these failures came from the edits in
progress and not from unknown values. They are superseded by the final run.

The netlist runs use the kit's cell models as they are. The scan shift check gives each flop 100 ps from clock to
output against races between clock branches, but no such race showed in these runs.

4 Bad input
===========

``make fourstate-bad`` runs ``tap`` on a copy of the bench that expects IDCODE 0A5EE14C instead of 0A5EE14B. Both
views failed, as they must, each with the lines below:

.. code-block:: text

   ERROR cycle 269: IDCODE after trst_n reads 0a5ee14b
   ERROR cycle 527: IDCODE after Test-Logic-Reset reads 0a5ee14b

A netlist path that does not exist stops the target with ``fourstate: FAIL: missing netlist``.

5 Not run
=========

The cases ``crossing_reject``, ``d8psk_clean`` and ``header_impulse`` belong to no listed run. Scan shift and the
BIST mode are left to their own checks, no run has cell or SDF timing, every run uses seed 1, and the RTL registers
start from X only, never from a random two-state value.
