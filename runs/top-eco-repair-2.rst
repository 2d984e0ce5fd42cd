top-eco-repair-2
================

The routing of the repair stage (``make top-eco-repair``) carried on from the first pass of
run top-eco-repair-1, in the same work folder, with the stage's scripts of commit 48efb01
on twelve threads. The first pass and the edits before it are that run's (six threads);
everything after it ran by the stage's own code, the release after the first pass included,
which was run once by hand on the first pass's saved database with the stage's release
procedure, since that pass had been written before the release took neighbours. A rebuild
of the stage from its start (``make top-eco-repair``, twelve threads throughout) has not been
run, so this layout is not yet the build's own.

Routing passes
--------------

Each pass routes the nets without a held wire and stops after its iteration limit; the held
nets named in a violation that is left, and those with a shape within the reach of one (on
its layer or the next), are released for the next pass, which runs in a session of its own.
Violations after each of the router's iterations:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets not held (of them without a wire)
     - Violations, iteration by iteration
     - Released after it
   * - 1 (top-eco-repair-1, six threads)
     - 642 (642)
     - 2,029, 148, 62, 31, 31
     - 14 named, then 342 within 0.5 um
   * - 2
     - 998 (356)
     - 1,129, 196, 112, 35, 10
     - 60 within 0.5 um
   * - 3
     - 1,058 (60)
     - 376, 54, 38, 3, 3
     - 64 within 0.5 um
   * - 4
     - 1,122 (64)
     - 285, 74, 71, 19, 19
     - 429 within 2 um
   * - 5 (last, 16 iterations)
     - 1,551 (429)
     - 1,046, 96, 48, 21, 7, 0
     - none: held nets restored

Passes two to four each spent about 12 minutes on each of the router's first two iterations,
which visit the whole die, and one to two minutes on each later one. Every violation left
after passes two to four lay in one spot of about 6 by 20 um at x 256 to 265 um, y 254 to
276 um, where the top's done-queue clock gates and the merge's output nets meet the VDD and
VSS rails on M3. Pass four first ran as the last of four passes and ended with its 19
violations; the stage then got a fifth pass with a reach of 2 um before it and 16
iterations, and pass four, run again with the same input and threads, gave the same report
byte for byte before releasing 429 nets.

The fifth pass ended with no violation after its sixth iteration (47 minutes), restored
every held net's own wire, placed the fill and passed check_placement. Its first attempt
had ended the same way but stopped before writing the database (STA-0341, incomplete
command at end of file): eco_route.tcl had been edited while that session was still
reading it, since OpenROAD reads a script command by command. The pass was run again from
the same input, with the same result.

Results
-------

``make top-final TOP_ROUTED=build/xhd_top/repaired.odb`` finished the layout to its GDS in
25 minutes. Its own final report read setup -168.9 ps (6 endpoints) at the slow corner and
hold -3.1 ps (2 endpoints) at the fast one. Sign-off on this layout is run top-signoff-3:
routing and lvs pass, clock slew passes, every port is buffered, and the drop fell from
3.39% to 1.82% (VDD) and 3.33% to 1.63% (VSS); setup, slew and capacitance are worse than
before. The cause is in the repair, not the routing: eco_repair.tcl ran without the flow's
dont-use list, so its repair used 117 HB1xp67 cells as wire buffers and SLVT cells in its
swaps, which the flow bars at the top. The stage now sets the list and stops on any new
instance on a dont-use master; it needs a whole run again (about 50 minutes of edits and repair, then
up to five routing passes of 30 to 50 minutes each on twelve threads) before it
can take the place of the build's ECO stage, which stays as it was.
