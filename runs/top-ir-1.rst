top-ir-1
========

An exploratory IR analysis, not a sign-off run: sign-off's ir check alone
(``signoff run … --only ir``, with a configuration that differed from the project's only in
the layout it named) on a copy of the final layout of the repair stage's trial (run
top-eco-repair-2, judged in run top-signoff-3), in which a script outside the repository
had widened every M8 and M9 supply strap from 1.6 um to 2.0 um, the layers' greatest
width, in place. Nothing else changed, so the engines' middle straps of the trial were in.
The figures were read from that run's log; the machine that held its files was replaced
before they were committed, so they are all that is left of it.

.. list-table::
   :header-rows: 1

   * - Net
     - top-signoff-3 (1.6 um straps)
     - this run (2.0 um straps)
     - worst point
   * - VDD
     - 1.82%
     - 1.6627%
     - ``u_engine0`` at (115.02, 115.377) um, on its middle line
   * - VSS
     - 1.63%
     - 1.6073%
     - a top cell, wire12953 at (321.57, 274.86) um, in the strips

Both are still over the top's 1.6%. The analysis feeds each engine's current into the
middle of each of its M6 supply pins (about 4.48 mA a pin), a line source along x = 115 um
of each engine. Moving bumps onto that line would lower the figure only because the analysis
lumps the engine's current there, and was not done.

What it decided: the top's grid takes 2.0 um M8 and M9 straps, added at the floorplan with
the engines' middle straps (commit 70c0ba1). The rest of the drop needs a closer look at the
M8 path between the bumps and each engine's middle line and at the M5 to M8 cuts in the
strips around the VSS spot, on the next full layout.
