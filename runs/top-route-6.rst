top-route-6
===========

The top from its floorplan to its GDS with the vertical notch edge's port row cleared of
the M5 supply pair, by ``make top-floorplan top-place top-cts top-route`` (RTL of commit
893ede7, flow of commit 2ac9b5d), then ``make top-eco top-final`` (flow of commit
c987172). Placement and the tree ran on four threads, routing and the later stages on
fourteen. The engines were timed by the views of run engine-eco-1 (262 ps at SS and 190 ps
at FF). Slacks up to the final report are the flow's own, and are estimates.

Changes
-------

- ``flow/xhd_top/pin_clearance.tcl``, sourced after the grid is built, removes the
  vertical strip's last M5 supply pair, its vias and its M3 to M7 pads along the 366 M4
  port pins of the vertical notch edge (2 straps cut, 1,407 vias and 469 pads removed).
- The ECO stage renames the internal nets that kept a port's name (see below), and the
  final stage checks that none is left.
- The ECO stage writes the database before extracting parasitics, and its repair is off
  (see below).
- The final report skips the system-reserved obstructions that the L-shaped core carries on
  the implant layers over the notch: odb refused to delete them (ODB-1111) and the first
  final stage stopped there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - this run
   * - Placement, tree, global-route stage (minutes)
     - 30, 12, 37.5
     - 24, 13, 40
   * - Setup WNS after the tree (SS)
     - +0.1 ps
     - +0.1 ps
   * - Hold WNS after the tree (FF)
     - +5.0 ps
     - +5.0 ps
   * - Flow's clock estimate: insertion at SS, skew at SS / FF
     - 591.5 ps, 97.7 / 100.9 ps
     - 591.5 ps, 97.7 / 100.9 ps
   * - Global route
     - 14 extra iterations, 4.8 min
     - 15 extra iterations, 6.1 min
   * - Hold at global route: failing endpoints before repair, buffers added
     - 245 endpoints at -24.3 ps, 169 buffers
     - 824 endpoints at -24.1 ps, 691 buffers
   * - Setup and hold at global route, after repair
     - +1.4 / +5.0 ps
     - +1.6 / +5.0 ps
   * - Detailed route, iteration 0: minutes, violations
     - 47.8, 9,908
     - 38.5, 10,260
   * - Detailed route, iteration 1: minutes, violations
     - stopped
     - 53.7, 1,139
   * - Detailed route, iteration 2: minutes, violations
     -
     - 23.9, 592
   * - Detailed route, iteration 3: minutes, violations
     -
     - 14.8, 34
   * - Detailed route, iterations 4 to 11
     -
     - 9, 9, 1, 1, 1, 1 and 0 violations, a few minutes in all
   * - Detailed route in all: minutes, wire, vias
     - not finished
     - 139.7, 697.8 mm, 333,727 vias
   * - ECO stage on extracted parasitics: setup / hold at SS / FF
     -
     - -7.3 ps (3 endpoints) / -1.0 ps (3 endpoints), repair off
   * - Final report: setup / hold, the flow's clock insertion and skew at SS / FF
     -
     - -7.3 / -1.0 ps; 623.2 ps; 138.2 / 96.4 ps
   * - Final report: cells (fill and taps aside), area, utilization
     -
     - 27,552; 322,087 um2 with the engines; 47%

Port names in the tree's database
---------------------------------

The tree stage stitches the scan chains again, one clock leaf at a time. Where a chain's
last flop changes, ``scan_out[N]`` moves to the new last flop's net, and the net that
carried it before keeps the port's name. In this run's tree database that left three such
nets (``scan_out[24]``, ``[26]`` and ``[27]``), and a netlist written from it gave each of
those ports two drivers: a flat timing session on it stopped with 2,095 unannotated drivers.
``flow/scripts/port_net_names.tcl`` renames such nets in the ECO stage and checks in the
final stage that none is left. Its check failed on this run's tree database (three nets) and
passed after the repair; a shift simulation through all 28 chains of the repaired tree
netlist passed.

ECO stage
---------

On the extracted parasitics of the routed top the stage found setup at -7.3 ps (3 endpoints)
and hold at -1.0 ps (3 endpoints). Its repair put in 22 seconds of sizing and buffering and
left 78 nets to route again, but the detailed route that followed ran track assignment over
every net and counted 408,748 violations at 10% of its first iteration after six minutes, so
it was stopped. The stage had read the routed database and extracted it before the repair,
and extraction drops the router's patches; that first run's database had lost them as well.
The stage now writes the database before extracting, and its repair is off unless
``TOP_ECO_REPAIR`` is 1; the misses stand as found.

A first sign-off run on the database that the stage wrote after extraction showed the loss:
its routing check counted 26,332 violations, 19,067 of them minimum area on M2, with the
note that no wire had a patch. The ECO and final stages were run again with the database
written first; run top-signoff-1 judges that layout.

Next
----

- A repair after routing that keeps the routed wires: the 3 setup and 3 hold endpoints, the
  slew at the tree's load cells and the unbuffered scan_out[25].
- The top's IR drop (run top-signoff-1).
- Flat clock: the engines' channel-0 SRAMs and the top's earliest registers set the skew.
