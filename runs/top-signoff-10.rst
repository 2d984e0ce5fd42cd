top-signoff-10
==============

The whole sign-off of the layout of run top-eco-swap-2 (top-route-9 with the ECO stage's
threshold-voltage swaps; engine views of engine-signoff-5), by ``signoff run
signoff/xhd_top.toml -j 12 --record`` at commit 7bba3ca with the pending list of the partial
run top-signoff-9. It started at 15:44 and took 1 hour 40 minutes (1 hour 37 minutes of it
in drc, on 1,402 of the die's 7,008 windows), beside ``make measure MEASURE_STAGE=flow``,
``make scan-shift scan-xcheck`` and a CI trial in a clean clone.

Result
------

::

    SIGNOFF OPEN xhd_top (not signed off): 26 passed; open: clocks, electrical, goals;
    not applicable: frozen, antenna, rebuilt, faults, record

Every miss is on its pending row. ``--record`` wrote 15 figures to ``runs/signoff.csv``;
against run top-signoff-7 hold went from -18.0 to +2.3 ps, setup from +21.6 to +30.0 ps and
power from 898.627 to 898.635 mW.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass (36 of 36): setup +30.0 ps at SS; hold +3.4 ps at SS, +6.3 ps at TT, +2.3 ps
       at FF (scan_in[11] into u_engine2)
   * - drc
     - pass on 1,402 of 7,008 windows; 606,588 markers in 19 rules that stock blocks also
       break, which the deck does not judge
   * - lvs, routing
     - pass; 0 opens, 0 shorts, 0 router violations on 29,226 signal nets
   * - ir
     - pass: VDD 1.571% (11.0 mV at u_engine0), VSS 1.209%, limit 1.6%
   * - power
     - 898.6 mW on the workload at TT
   * - levels
     - pass: the engine inside is that of engine-signoff-5
   * - electrical (open)
     - slew over 0.32 ns at 12 pins (SS), 3 (TT) and 3 (FF); worst 0.365 ns at
       place13443/A, whose driver is SL
   * - clocks (open)
     - clock slew at TT 61.4 ps at 5 pins of u_dispatch.command[4] (limit 60 ps); the
       port-register skew passes (44.8 ps at SS, limit 55.6 ps)
   * - goals (open)
     - 14.93 bytes a cycle against the locked 15
   * - mutants, coverage, bench, gatesim, equiv, rtl, crossings, structure, sdc,
       constrained, exceptions, corners, parasitics, grid, macros, placement, size, design,
       lock
     - pass
