top-route-7
===========

The top from synthesis to its GDS with the floorplan's new grid (the engines' middle straps
and 2.0 um M8 and M9 straps) and the tree stage's fixes, by ``make top-synth top-floorplan
top-place top-cts top-route`` and ``make top-eco top-final`` with the flow of commit 4f5c01f.
Placement and the tree ran on four threads, routing and the later stages on fourteen, beside
the engine's build. The engine was not finished when the top started, so the stages up to
routing read engine views written from the engine's tree database (``make engine-abstract
engine-latency`` at stage 4_cts, placement parasitics: 275 ps at SS and 195 ps at FF); the
ECO and final stages read the finished engine's views (264 ps and 187 ps, run
engine-signoff-4). Slacks up to the final report are the flow's own, and are estimates.
Run top-signoff-4 judges the layout.

Tree stage
----------

The trial of the tree stage before this run had stopped in ``clock_balance.tcl`` on a clock
group with no sinks (``min`` of an empty list). The stage now names such a group and leaves
it out; none was found in this run. The tree's load cells are now moved after the stray tree
buffers, which had left them behind (the earlier trial moved none, since they stood by their
first drivers then)::

    [INFO FLW-0057] clock_balance: 338 tree buffers moved to the centre of their nets
    [INFO FLW-0075] cts: 200 clock load cells moved
    [INFO FLW-0056] clock_balance: clk has 100 groups at 548.3 to 586.4 ps (target 568.3), 7 delay stages, 16 bin pads, 676 group pads
    [INFO FLW-0076] cts: scan_out[24] buffered, driven before by u_merge.lane\[3\].u_lane.second_data\[7\]$_DFF_P_

All four of the top's scan_out ports were driven by a chain's last flop after the chains were
stitched again, and each got its buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6
     - this run
   * - Placement, tree, global-route stage (minutes)
     - 24, 13, 40
     - 23, 12, 12
   * - Setup and hold after the tree (SS / FF)
     - +0.1 / +5.0 ps
     - +2.0 / +5.0 ps
   * - Flow's clock estimate: insertion at SS, skew at SS / FF
     - 591.5 ps, 97.7 / 100.9 ps
     - 604.3 ps, 56.0 / 101.1 ps
   * - Global route: overflow, hold endpoints repaired
     - 0, 824
     - 0, 76
   * - Setup and hold at global route, after repair
     - +1.6 / +5.0 ps
     - +2.8 / +5.0 ps
   * - Detailed route: minutes, iterations, violations after each
     - 139.7, 12
     - 118.4 on fourteen threads beside the engine's ECO, 5: 9,225, 853, 383, 19, 0
   * - Wire and vias
     - 697.8 mm, 333,727
     - 647.7 mm, 310,346
   * - ECO stage on extracted parasitics: setup / hold at SS / FF
     - -7.3 ps (3 endpoints) / -1.0 ps (3 endpoints)
     - -67.0 ps (44 endpoints) / -9.7 ps (45 endpoints)

The setup loss between the global route (+2.8 ps) and the extraction (-67.0 ps) is in the
merge's output select: from ``u_merge.lane[4].u_lane.first_last`` a chain of buffers with
fanouts of 64 and 33 drives the select of the output data registers, and one buffer of it
alone reads 168 ps at SS. The ECO stage's repair is off, as in the build before, so the miss
stands. The earlier layout (top-route-6) lost only 9 ps over the same step; why this one
lost 70 ps has not been traced.
