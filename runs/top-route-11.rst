top-route-11
============

The top's global and detailed route with the layer adjustments of commit 1ecd7f6, on the tree
database of run top-route-10, by ``make top-route`` in the clean clone of run engine-build-1
(moved to 1ecd7f6), on fourteen threads. While its global route's repair ran, the engine in
that clone's build folder was replaced by the one of run engine-slew-1 (the same abstract
and latency file; timing tables within 0.007 ps), so the detailed router's session read the
new engine views, and the stage's stamp holds the views of engine-build-1: ``make
top-route`` at a later commit runs the stage again. Figures up to the ECO stage are the
flow's own estimates.

Global route and its repair
---------------------------

Global routing converged after 14 extra iterations (4 minutes 26 seconds), with the same
final via count (299,259) as trial 3 of top-route-10 on three threads. The repair at global
route (33 minutes in all) inserted 438 buffers and resized 71 cells for slew and capacitance,
then resized 800 cells (692 of them threshold-voltage swaps), inserted 12 buffers and cloned
3 gates for setup, and inserted 694 hold buffers; it ended at setup +40.5 ps against its
40 ps aim at SS and hold +5.0 ps at FF.

Detailed routing
----------------

::

    iteration            0        1        2      3      4      5      6      7
    violations      13,174    1,938    1,318    114     31      7      3      0

After iteration 1: 765,951 um of wire (M2 168,034, M3 240,044, M4 179,949, M5 73,008,
M6 84,362, M7 20,551) and 389,497 vias. The top of top-route-9 had 642,578 um after its last
iteration, with the stock tree's clock nets and the adjustments before 1ecd7f6. With the
engine's sign-off run on eight threads beside it for its first 30 minutes and a CI trial for
22 minutes, its first two iterations took 110 minutes; the whole detailed route of
top-route-9 (five iterations, 8,920 violations after the first) took 76 minutes.

Detailed routing ended with no violation after eight iterations, 3 hours 3 minutes in all
(iterations 0 and 1 took 57 and 53 minutes); 766,021 um of wire and 390,865 vias, and the
antenna check found no violation. The stage ran from 01:05 to 04:47, and the ECO stage
started on its database (see the end of this record).

ECO stage (not finished in this record)
---------------------------------------

``make top-eco`` started at 04:47 on the routed database. Its extraction and first report
(``5_eco_before.txt``), with the engine views of engine-slew-1::

    slow setup: worst -36.8 ps, total -103.2 ps over 5 endpoints
    slow hold: worst 5.2 ps, total 0.0 ps over 0 endpoints
    fast setup: worst 234.8 ps, total 0.0 ps over 0 endpoints
    fast hold: worst -0.6 ps, total -0.9 ps over 2 endpoints

Global route's repair had ended at +40.5 ps against its 40 ps aim, so the routed wires came
out about 77 ps slower than its estimate on the worst path (top-route-9: +36.1 ps at global
route, +21.6 ps extracted). The first threshold-voltage swaps then listed pins up to 522 ps
of slew (placement buffers BUFx3 on long wires) against the 320 ps limit. After 320 swaps
(clock groups among them; the clk registers' mean arrival 650.2 ps at SS),
``5_eco_swap_after.txt``::

    slow setup: worst -20.0 ps, total -35.8 ps over 3 endpoints
    slow hold: worst 9.0 ps, total 0.0 ps over 0 endpoints
    fast setup: worst 234.8 ps, total 0.0 ps over 0 endpoints
    fast hold: worst 3.0 ps, total 0.0 ps over 0 endpoints

The repeater step then put 105 buffers on long wires (``5_eco_slew.txt``; 210 nets lose
their wires), whose first routing pass was running when this record was written. The rest
of the ECO stage, the final stage, the top's sign-off and the flat measurements are not in
it.

