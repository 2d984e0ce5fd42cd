top-eco-repair-3
================

The first whole run of the repair stage with the flow's dont-use list set
(``make top-eco-repair`` on twelve threads, scripts of commit 83329fd), on the routed layout of
run top-route-6, followed by ``make top-final TOP_ROUTED=build/xhd_top/repaired.odb``. The
figures below were read from the stage's logs and reports while they were on the machine.
That machine was replaced before they were committed, so the databases, logs and reports of
this run no longer exist, and the layout has to be built again before anything more can be
measured on it.

Edits and repair
----------------

On the stage's own extraction: 208 slew and capacitance violations (at a 15% margin) were
repaired with 131 buffers and 55 resized cells; setup went from -7.3 ps to +12.4 ps with six
resized cells (three of them threshold-voltage swaps) and three pin swaps, and hold from
-1.0 ps to +4.0 ps with 21 hold buffers. 640 nets changed and 27,792 kept their wires. The
dont-use guard found no new instance on a barred master, and the port names passed their
check.

Routing passes
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets held / nets to route
     - Violations, iteration by iteration
     - Released after it
   * - 1
     - 
     - 1,795, 129, 62, 26, 26
     - 330
   * - 2
     - 27,462 / 330
     - 662, 87, 47, 17, 17
     - 61
   * - 3
     - 27,401 / 61
     - 314, 39, 27, 21, 21
     - 13
   * - 4
     - 27,388 / 13
     - 43, 21, 21, 21, 16
     - 80 (within 2 um)
   * - 5 (last)
     - 27,308 / 80
     - 237, 30, 20, 16, 16, 0
     - none: held nets restored, every net routed

Each pass took about half an hour (pass five 28 minutes). After the first pass the stage
stopped with no routed database: the Makefile's loop over the later passes read
``TOP_ECO_ROUTE_PASSES``, which only the flow's configuration defines, so under make it ran
no pass at all, and the copy of the routed database failed. The loop was fixed (commit
412ff80: it now runs passes until one writes the routed database, and fails if a pass
leaves neither database), and ``make top-eco-repair-route TOP_ECO_FIRST_PASS=2`` ran passes
two to five with the stage's own code. Since the stage was resumed by hand, it left no stage
stamp.

Results
-------

The final stage finished the layout to its GDS in ten minutes. Its own final report read
setup -34.1 ps at the slow corner (total -800.3 ps over 38 endpoints), worst from
``u_dispatch`` held word bit 8 to the command register of engine 4 (word bit 36), with the
command paths into ``u_engine4`` at -10.9 ps; and hold -3.6 ps at the fast corner
(2 endpoints). That is better than the -168.9 ps of run top-eco-repair-2, where the repair
used barred cells, but worse than the -7.3 ps of the unrepaired layout (top-signoff-2),
although the repair had reached +12.4 ps on its own extraction: the routed wires of the
repaired nets are longer than the repair's estimate allowed for.

A sign-off run on this layout (every check but drc, coverage and mutants) had passed power
and sdc when the machine was replaced; it did not finish, and none of its other results
were read.
