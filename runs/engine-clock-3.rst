engine-clock-3
==============

The engine's full flow with version 5 of the clock structure (run engine-clock-2), from
synthesis at commit e06ab2a in a clean build folder, on eight threads beside the other runs.
This record covers its global route; detailed routing was still running when it was written.

The tree stage repeated engine-clock-2 exactly (325 pads toward 334.2 ps, spread 30.4 ps).
Global routing ended with no overflow, 460,616 um of wire and 16.2% of the routing resources
used, with setup at +8.4 ps and hold at +9.8 ps after its repair. The stages took 8 min 50 s
(placement), 6 min 11 s (tree) and about 9 minutes (global route).

The clock on global-route parasitics (``estimate_parasitics -global_routing``) has moved
from its tree-stage estimate, unevenly:

.. list-table::
   :header-rows: 1

   * - Late arrival at SS (ps)
     - tree stage (engine-clock-2)
     - global route
   * - Flops
     - 320.4 to 350.8
     - 333.5 to 398.6
   * - Window banks
     - 317.8 to 340.1
     - 338.4 to 363.6
   * - Spread, flops and SRAMs
     - 33.0
     - 65.1 (69.8 at FF)

The average sink moved 23 ps later, but the gated trees behind the copies of
``u_copy_unit/u_window_gate`` and some lane gates of the line assembly moved 62 ps, while the
spare gates' trees moved 5 to 9 ps. Those gates stand in the bank channels and take their
clock from taps fed from the middle of the band, about 200 um away, and global routing gives
those nets a longer and more resistive path than the placement estimate's straight M5 wire.
Pads evened out at the tree stage therefore do not hold: the branches must be evened out
again on global-route parasitics (after global routing, before detailed routing), or the
gate taps in the channels fed along a planned route. Neither has been run.

Not run: the routed extraction of this engine, its ECO, views and sign-off.
