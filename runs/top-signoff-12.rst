top-signoff-12
==============

The whole sign-off of the top with ``--record`` (``signoff run signoff/xhd_top.toml --record
-j 12``, 1 hour 59 minutes with drc the last check to end, beside the engine's flow of a
clean checkout on eight threads and the project measurements), at commit a271132 on the
layout of run top-eco-slew-2 with the engine of run engine-signoff-5. The engine's own
sign-off record was linked beside the top's, as in the checkout of the earlier runs.

::

    SIGNOFF OPEN xhd_top (not signed off): 27 passed; open: goals;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-10 (top-eco-swap-2)
     - top-signoff-12 (top-eco-slew-2)
   * - setup, SS
     - +30.0 ps
     - +28.0 ps
   * - hold, SS / TT / FF
     - +3.4 / +6.3 / +2.3 ps
     - +3.4 / +6.7 / +2.2 ps
   * - slew
     - 12 / 3 / 3 pins over 0.32 ns (SS / TT / FF)
     - none over, worst 0.310 ns at SS
   * - clock slew, TT
     - 61.4 ps, 5 pins over 60 ps
     - 53.9 ps
   * - port-register skew, clk, SS
     - 44.8 ps
     - 44.6 ps (limit 55.6 ps)
   * - IR drop, VDD / VSS
     - 1.571% / 1.209%
     - 1.571% (11 mV at u_engine0) / 1.209%
   * - power, workload at TT
     - 898.6 mW
     - 898.6 mW
   * - drc
     - pass, on 1,402 of 7,008 windows
     - pass, on 1,402 of 7,008 windows (258 rules)
   * - groups open
     - clocks, electrical, goals
     - goals

The open item is the throughput goal: 14.93 bytes a cycle for the six engines against the
locked 15, which the limits state for a copy width of 16, where the requirements set 12 at
the width of 8 in the RTL (pending row ``xhd_top:goals:bench_bytes_per_cycle``). The
slowest engine's 2.585 passes the locked 2.5. The top is therefore not signed off.
