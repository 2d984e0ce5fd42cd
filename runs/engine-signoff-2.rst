engine-signoff-2
================

The full ``signoff run signoff/xhd_engine.toml -j 8 --record`` on the engine after its ECO
stage (run engine-eco-1), with the views written again from that layout, at commit fc11a38
and the pending list of engine-signoff-1. It took 32 minutes beside the top's detailed route.

A first run on this layout failed structure and equiv. The ECO had cut ``scan_out[1]`` from
its port, but the chain's net kept the port's name, so the netlist writer joined the two again
(``assign scan_out[1] = scan_out_port1`` beside a flop driving a net ``scan_out[1]``): a loop
through the new gate, two drivers on the port, and 470 registers whose next state differed,
since the chain's fan-out now read the gated value. That run was stopped. The net was renamed
``scan_out_chain1`` on the routed database, the final report, GDS and views were written
again, and the ECO script now renames such a net before it cuts the port.

Result
------

::

    SIGNOFF FAIL xhd_engine (not signed off): 25 passed; failed: slack, electrical; open: ir

slack and electrical failed only on their pending rows (hold and port buffers), which this
layout no longer misses, so the rows were removed; ``--only slack,electrical`` with the new
list then passed. ir stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-signoff-1
     - this run
   * - Setup slack, SS
     - +1.2 ps
     - +13.6 ps
   * - Hold slack, FF
     - -0.42 ps
     - +4.0 ps
   * - Port buffers
     - 3 ``scan_out`` ports without
     - every port
   * - IR drop VDD / VSS
     - 0.456% / 0.434%
     - 0.456% / 0.434%
   * - Cell area
     - 4,378.8 um2
     - 4,380.1 um2
   * - Power
     - 148 mW
     - 148.06 mW
   * - Clock latency, skew at SS
     - 297 ps, 55 ps
     - 297 ps, 57 ps
   * - DRC (judged rules)
     - 0
     - 0
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The project's own checks on this layout: ``make scan-shift-engine`` and
``make scan-xcheck-engine`` passed (``scan_out`` is 0 after reset now that it is gated by
``scan_en``).
