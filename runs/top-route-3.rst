top-route-3
===========

The clock tree of ``xhd_top`` built again on the placement of top-route-2, with the fixes that
run called for, then global and detailed routing, by ``make top-cts top-route`` (RTL of commit
893ede7, flow of commit fc11a38) on four threads for the tree and eight for routing. The
engines were timed by the routed engine's views of run engine-route-1 (262 ps at SS and 189 ps
at FF). The machine was shared with the engine's ECO and its sign-off. Slacks are the flow's
own, on placement or global-route parasitics, and are estimates.

Changes
-------

- Trunk, gate and pad buffers are SLVT (``BUFx12f_ASAP7_75t_SL``, ``BUFx2_ASAP7_75t_SL``), as in
  the engine's tree. SLVT is loaded for them and stays in ``DONT_USE_CELLS`` for synthesis
  and repair. The placed database of top-route-2 had no SLVT library, so the tree step read
  its LEF first.
- The skid gates are not copied, since their enables come from ``in_valid``.
- Repair at global route works on the worst tenth of the failing endpoints.

Clock tree
----------

::

    [INFO FLW-0058] cts_pre: 60 clock gate copies on clk
    [INFO FLW-0056] clock_balance: clk has 115 groups at 545.3 to 569.8 ps (target 556.1), 1 delay stages, 54 bin pads, 817 group pads

.. list-table::
   :header-rows: 1

   * - Figure (engines as clock pin plus published latency)
     - top-route-2 (LVT)
     - this run (SLVT)
   * - Flat insertion at SS
     - 651 ps
     - 605 ps
   * - Flat skew at SS / FF
     - 83 / 137 ps
     - 67 / 108 ps
   * - Engine clock pins at SS
     - 330 to 348 ps
     - 287 to 297 ps
   * - Setup WNS at SS after the tree
     - -17.3 ps
     - -2.0 ps (``in_valid`` to a skid gate 208 um away)
   * - Hold WNS at FF after the tree
     - +5.0 ps
     - +5.0 ps
   * - Hold buffers at the tree
     - 1,406
     - 1,785

Each engine clock pin is driven by the last of its delay pads, a BUFx2, so the edge at the pin
is slow (59 ps at FF at engine 2). The pads belong in front of the last trunk buffer. At FF
the top's registers (274 to 334 ps) still come before the engines' flops (346 to 382 ps).

Global route
------------

Global routing converged after 29 extra iterations, and the last overflows were again single
gcells at the notch corner::

    Total          9609366       1267633           13.19%             0 /  0 /  0

Repair on the global-route parasitics took 35 minutes. Setup ended at -161 ps (TNS -443 ps,
10 endpoints, worst ``u_merge.out_error``), and hold repair, which cleared 965 failing
endpoints (most of them engine inputs, where the engines' flops are late at FF), ended at
-10.2 ps on 12 endpoints.

Detailed route
--------------

The first iteration took 80 minutes and ended with 15,346 violations. The second was at 50%
with 8,669 violations after 45 minutes when the run was stopped, so there is no routed
database, GDS or sign-off run of the top.

Next
----

- Pads in front of the last trunk buffer of each engine (tried in top-cts-2).
- Routing time: the router's first iteration is as long as the engine's whole route.
  The congestion and violation maps at the corner, where the 256-bit ports, the skid and the
  merge output meet, must be read before the next run.
