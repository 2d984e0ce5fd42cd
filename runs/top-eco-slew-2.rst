top-eco-slew-2
==============

The ECO stage of commit 46b62fc (``make top-eco top-final`` in a checkout of that commit,
fourteen threads, the routing passes on twelve, beside the engine's flow of a clean checkout
on eight) on the routed layout of run top-route-9, followed by the partial sign-off
top-signoff-11 and the whole sign-off top-signoff-12. Against run top-eco-slew-1 a
repeater also takes every load of its net at least half as far from the driver as the
nearest load over the limit. The stage took 39 minutes, the final stage 23.

What the stage did
------------------

1. eco.tcl renamed the nets that kept a port's name and extracted; the swaps
   (``5_eco_swaps.txt``) were those of run top-eco-swap-2: 184 kept, 7 undone, setup
   +21.6 to +30.0 ps and hold at SS -18.0 to +3.4 ps on the stage's extraction.
2. Repeaters (``5_eco_slew.txt``): 22 data nets with a load over 0.31 ns at some corner
   (the data of ``u_merge`` lane 3 from its engine across the corner of the L, repair
   buffers on the same route, ``u_engine0``'s ``scan_out[1]``, a scan-enable net of 22
   loads) got a BUFx6f R each, and the clock leaf ``clknet_3_2_0_clk_tap_v3`` a BUFx4f L
   halfway to the seven ``u_dispatch.command[4]`` flops over 55 ps at TT. Each buffer was
   placed within 3 um of its point; 46 nets lost their wires, 29,185 kept them.
3. Routing: pass 1 (15 minutes) ended at 256, 15, 6, 1, 1 violations and released 11 held
   nets within 0.5 um of the last one; pass 2 (12 minutes) ended at 10, 6, 0, and every
   held net became a plain net again.
4. Extraction and the second swaps (``5_eco_swaps_2.txt``): two clock-group swaps and one
   launch-clock swap kept, five capture-clock swaps undone by their guards.

On the stage's own extraction::

    after the first swaps   slow setup 30.0 ps   slow hold 3.4 ps   fast hold -9.9 ps (3 endpoints)
    after the repeaters     slow setup 28.0 ps   slow hold 3.4 ps   fast hold -10.0 ps (3 endpoints)
    pins over 0.32 ns       none

The three hold endpoints left at the flow's FF are the input-port paths that run
top-eco-swap-2 left (``scan_in[11]`` and ``scan_in[10]`` into ``u_engine2``,
``ahb_haddr[3]`` into ``ahb_hrdata[0]``); sign-off reads the worst at +2.2 ps.

Sign-off (top-signoff-11, partial)
----------------------------------

``signoff run signoff/xhd_top.toml --only slack,electrical,clocks,levels -j 4`` (ten
minutes, at 46b62fc)::

    SIGNOFF FAIL xhd_top (not signed off): 1 passed; failed: clocks, electrical, levels

The failures in electrical and clocks were the pending rows of slew and clock slew, with
nothing left under them, which were then removed (commit a271132). levels failed because
the checkout used for the run had no record of the engine's own sign-off beside it; with
that record linked in, ``--only levels`` passes.

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-10 (top-eco-swap-2)
     - top-signoff-11 (this layout)
   * - setup, SS
     - +30.0 ps
     - +28.0 ps
   * - hold, SS / TT / FF
     - +3.4 / +6.3 / +2.3 ps
     - +3.4 / +6.7 / +2.2 ps
   * - slew, SS / TT / FF
     - 12 / 3 / 3 pins over 0.32 ns, worst 0.365 ns
     - none over; worst 0.310 ns (SS), 0.288 ns (TT), 0.278 ns (FF)
   * - clock slew, TT
     - 61.4 ps (5 pins over 60 ps)
     - 53.9 ps, none over
   * - port-register skew, clk, SS
     - 44.8 ps
     - 44.6 ps (limit 55.6 ps)
