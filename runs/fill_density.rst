.. ------------------------------------------------------------------
.. fill_density.rst
.. Density of the first filled GDS and the fill that cured it
.. ------------------------------------------------------------------

======================
Fill against density
======================

1 Cause
=======

The first filled GDS had metal fill on Metal1 to TopMetal1 in the database, at 1.0 um from other metal and
1.2 um between fill shapes, and TopMetal2 squares in the GDS alone. The kit's density deck
(``run_drc.py --density_only``) found the global Activ, Metal2 and Metal3 densities under 35%, and four
800 um windows in the middle of the die under 25% on Metal2 and Metal3, where routing leaves little room.
Activ had no fill at all: the rows hold cells, decap and fill cells, but the die margins and the channels
between macros hold none.

2 Report lines
==============

.. code-block:: text

   Activ      Density % = 34.09%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 30.69%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 32.83%  [Min = 35.00%,  Max = 60.00%]
   Violated rules are : {'M3Fil.h', 'AFil.g', 'M2Fil.h', 'M2.j', 'M3.j'}

3 Fix
=====

Metal fill now keeps the kit's filler spacings, 0.5 um to other metal (MFil.c asks 0.42 um) and 0.6 um between
fill shapes (MFil.b), with shapes of 5, 3 and 2 um along the layer's direction. The GDS merge adds 3.4 um Activ
squares at a 5 um pitch outside every cell by 2 um, in the margins and channels. The database's fill is moved
into the top cell of the GDS.

4 Figures
=========

The table gives the global densities from the deck before and after the fix; the second run found no violation.

.. list-table:: Global density
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Limits
   * - Activ
     - 34.09%
     - 39.15%
     - 35 to 55%
   * - GatPoly
     - 23.17%
     - 23.16%
     - 15% at least
   * - Metal1
     - 41.85%
     - 44.86%
     - 35 to 60%
   * - Metal2
     - 30.69%
     - 39.21%
     - 35 to 60%
   * - Metal3
     - 32.83%
     - 41.77%
     - 35 to 60%
   * - Metal4
     - 35.57%
     - 44.26%
     - 35 to 60%
   * - Metal5
     - 37.70%
     - 50.67%
     - 35 to 60%
   * - TopMetal1
     - 45.45%
     - 45.45%
     - 25 to 70%
   * - TopMetal2
     - 47.62%
     - 47.62%
     - 25 to 70%

5 Not checked
=============

The deck ran on its own here. The rules between fill and the rest of the layout (MFil.c, AFil.c1 to AFil.j)
are judged by the sign-off's whole DRC, in the record of that run.
