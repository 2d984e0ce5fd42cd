engine-clock-4
==============

The engine routed with version 6 of the clock structure and its clock nets on M5 and M6: from
the second global route of run engine-clock-3 (commit a6cc2e5's configuration), detailed
routing, fill and one extraction, with the latency script at SS and FF, one corner a
session. The ECO stage, the views and the sign-off were not run.

Detailed routing converged to no violation in eight iterations, in 1 hour 31 minutes on
eight threads beside other runs::

    [INFO DRT-0199]   Number of violations = 12050.   (iterations 1 to 8: 12050, 2143, 1331, 73, 9, 8, 8, 0)

On the extracted wires, from the engine's ``clk`` pin with no driving cell, each sink midway
between early and late arrival (the published convention)::

    [INFO FLW-0954] 5_route, extracted (xhd_engine_slow.spef): slow 0.303 flops 0.282 0.320 srams 0.283 0.306
    [INFO FLW-0954] 5_route, extracted (xhd_engine_fast.spef): fast 0.216 flops 0.199 0.235 srams 0.197 0.228
    PASS  engine slow: flops and SRAMs 282.0 to 320.0 ps, spread 38.0 ps (at most 40)
    PASS  engine fast: flops and SRAMs 197.0 to 235.0 ps, spread 38.0 ps (at most 40)
    MISS  engine slow: port to latest sink 320.0 ps (at most 300)

.. list-table::
   :header-rows: 1

   * - Routed engine, extracted
     - engine-signoff-5 (stock tree)
     - engine-clock-4 (new structure)
   * - Published latency at SS, FF (ps)
     - 266, 189
     - 303, 216
   * - Flops and SRAMs at SS (ps)
     - 230 to 321
     - 282 to 320
   * - Spread at SS, FF (ps)
     - 91
     - 38.0, 38.0
   * - Latest sink at SS (ps)
     - 321
     - 320

The engine's spread is now inside its 40 ps share at both corners on routed wires, with
2 ps to spare. The latest sink is where it was, 20 ps over the 300 ps port-to-sink budget,
because the early branches are padded up to the latest instead of the latest being brought
forward (finding K1); the published latency rose by 37 ps accordingly.

Not run: the ECO stage (hold repair and every net routed again), the views, the engine's
sign-off, and the flat measurement with a top built on these views.
