top-signoff-5
=============

The top's first whole sign-off run, ``signoff run signoff/xhd_top.toml -j 8 --record`` at
commit d7700c4, on the layout of run top-route-7 with the engine views of run
engine-signoff-4. It took 2 hours 18 minutes beside an engine build and a tree-stage trial
of the top, 2 hours 12 minutes of it in drc (1,402 of the die's 7,008 windows).

Result
------

::

    SIGNOFF FAIL xhd_top (not signed off): 25 passed; failed: record; open: slack,
    electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Every miss but one is on its pending row. The record check failed only on the row
``xhd_top:record:run``, under which nothing fails now that a whole run exists, and the run
asked for its removal. The row is removed. The figures were written to ``runs/signoff.csv``
by ``--record``, and the run has not been repeated since the row went.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - pass on 1,402 of 7,008 windows; 606,664 markers in 19 rules that stock blocks also break, which the deck does not judge
   * - lvs, routing
     - pass; 0 opens among 27,899 signal nets, 0 shorts, 0 router violations
   * - ir
     - pass: VDD 1.57% (11.0 mV at u_engine0's supply pins), VSS 1.22% (8.5 mV at hold14165), limit 1.6%
   * - clocks
     - pass: port skew at SS 44.5 ps on clk (limit 55.6 ps), clock slew at TT 58.2 ps (limit 60 ps)
   * - power
     - 897.2 mW on the workload at TT
   * - slack (open)
     - setup -67.0 ps at SS on 44 endpoints; hold -9.7 ps at FF on 122 scan inputs, -2.9 ps at SS, -5.0 ps at TT
   * - electrical (open)
     - slew over 0.32 ns at 81 pins (SS), 7 (TT) and 4 (FF), worst 0.48 ns at _21464_/Y
   * - levels, goals (open)
     - the engine's own run fails; 14.93 bytes a cycle against the locked 15
   * - mutants, coverage, bench, gatesim, equiv, crossings, structure
     - pass; mutants 26 of 30 and 19 of 20

The partial run top-signoff-4 read VDD at 0.86% (6.0 mV at clock_registers_clk) on the
same layout, and this run 1.57% at an engine's pins. The difference has not been traced;
the figure of this run stands, within the 1.6% limit by 0.03%.
