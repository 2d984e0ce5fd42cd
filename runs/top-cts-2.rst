top-cts-2
=========

The top's clock tree built once more on the placement of top-route-2, with one change, by the
flow's ``do-cts`` step on four threads in a work folder of its own, while top-route-3 was
routing. The engines were timed by the views written after the engine's ECO (run
engine-eco-1, 262 ps at SS and 190 ps at FF). Figures are the flow's own, on placement
parasitics, and are estimates.

Change
------

top-route-3 found each engine clock pin driven by the last of its delay pads, a BUFx2, with a
59 ps edge at FF. An engine's pads now go in front of the last trunk buffer
(``flow/xhd_top/clock_balance.tcl``), so a BUFx12f drives the pin.

Result
------

::

    [INFO FLW-0056] clock_balance: clk has 115 groups at 541.4 to 581.3 ps (target 556.1), 1 delay stages, 54 bin pads, 856 group pads

.. list-table::
   :header-rows: 1

   * - Figure (engines as clock pin plus published latency)
     - top-route-3
     - this run
   * - Flat insertion at SS
     - 605 ps
     - 600 ps
   * - Flat skew at SS / FF
     - 67 / 108 ps
     - 58 / 95 ps
   * - Setup WNS at SS after the tree
     - -2.0 ps (1 endpoint)
     - -6.9 ps (2 endpoints, ``in_valid`` to a skid gate 208 um away)
   * - Hold WNS at FF after the tree
     - +5.0 ps
     - +4.6 ps
   * - Hold buffers at the tree
     - 1,785
     - 1,829

Both clock figures now lie within 600 ps and 100 ps, but only as the flow estimates them,
with each engine counted by its mean latency. The flat clock report on the routed top, which
includes every flop and SRAM of each engine, has not run. The skid gate sits 208 um from the
``in_valid`` pin, since placement put it with its registers, and its enable misses by 6.9 ps.
This tree was not routed.
