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
Pads evened out at the tree stage therefore do not hold where the route departs from the
estimate. The engine's clock nets could route from M4 up, while the estimate assumes M5. A
second global route, from the tree stage of version 6 in another build folder, with the clock
nets held to M5 and M6 (``MIN_CLK_ROUTING_LAYER = M5``, as the top already has), kept the
branches much closer to their estimate:

.. list-table::
   :header-rows: 1

   * - Global route, late at SS
     - clock from M4 (version 5)
     - clock from M5 (version 6)
   * - Flops (ps)
     - 333.5 to 398.6
     - 333.3 to 371.7
   * - Gated flops of the bank channels of quarter 2 (ps)
     - 333.5 to 398.6
     - 333.3 to 366.6
   * - Spread, flops and SRAMs (ps)
     - 65.1
     - 38.4
   * - Overflow
     - 0
     - 0
   * - Setup and hold after the stage's repair (ps)
     - +8.4, +9.8
     - +5.5, -0.9

The engine's configuration now holds the clock to M5 and M6. What is left over the 40 ps
share after detailed routing is not known.
Evening the branches out again on global-route parasitics has not been tried.

The first run's detailed routing (clock from M4) was stopped in its third iteration
(11,759 and 2,146 violations after the first two) in favour of detailed routing from the
second global route (clock from M5), which had 12,050 violations after its first iteration
and was still routing when this record was written.

Not run: the routed extraction of this engine, its ECO, views and sign-off.
