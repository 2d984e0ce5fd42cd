top-eco-slew-1
==============

The first run of the ECO stage with slew repeaters (``make top-eco`` on fourteen threads,
the routing passes on twelve, beside the engine's flow of a clean checkout on eight), on the
routed layout of run top-route-9, with the scripts of commit 46b62fc but for one rule (see
below), from a working tree before that commit. The stage took 41 minutes: eco.tcl and the
first swaps as in run top-eco-swap-2 (184 swaps kept, 7 undone), then the repeaters, two
routing passes and the second swaps. It was stopped before its final stage.

Repeaters
---------

On the SPEF of the first extraction, after the swaps, 22 data nets had a load over 0.31 ns
at some corner and one clock leaf had register clock pins over 55 ps at TT (the seven
``u_dispatch.command[4]`` flops behind ``clkbuf_3_2_0_clk_tap_v3``, 59 um of M3 away from
it). Each got a buffer (BUFx6f R for data, BUFx4f L for the clock leaf) halfway along the
L-shaped path from its driver to the loads over the limit; the placer put each within 3 um
of that point. 46 nets lost their wires.

Routing: pass 1 routed the 46 nets with 29,185 held (192, 11, 5, 1, 1 violations, 13
minutes) and released 11 held nets within 0.5 um of the one left; pass 2 routed those 11
(10, 6, 0), and every held net became a plain net again.

Result on the stage's own extraction
------------------------------------

::

    before the repeaters  slow setup worst 30.0 ps   slow hold 3.4 ps   fast hold -9.9 ps (3)
    after                 slow setup worst 29.0 ps   slow hold 3.4 ps   fast hold -10.0 ps (3)

The second swaps changed three clock buffers and left the same three input-port hold paths
as the first (sign-off read the worst of them at +2.3 ps in run top-signoff-10).

One pin was left over the limit: ``u_merge.lane[3].u_lane.first_data[41]`` at 0.371 ns. Its
net had two far loads, of which only ``second_data[41]`` was over 0.31 ns; the buffer took
that one, and the routed wire that was left to ``first_data[41]`` came out slower than
before. The stage now also gives the buffer every load of the net at least half as far from
the driver as the nearest load over the limit (run top-eco-slew-2).
