engine-signoff-4
================

The engine built from an empty build folder with its M5 straps on a 2.7 um pitch instead of
5.4 um (``make engine-final engine-eco engine-views`` at commit 4f5c01f, eight threads), then
the full ``signoff run signoff/xhd_engine.toml -j 8 --record`` at commit f1d5c47. The build
ran beside a second engine build with the old grid (stopped after its global route) and the
top's trial: 1 hour 48 minutes to the routed database, 2 hours 6 minutes for the ECO stage and
4 minutes for the views. Sign-off took 24 minutes beside the top's run.

Result
------

::

    SIGNOFF FAIL xhd_engine (not signed off): 26 passed; failed: ir, electrical; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-signoff-3 (M5 at 5.4 um)
     - this run (M5 at 2.7 um)
   * - Global route: overflow, M5 usage
     - 0, 9.2% (the second build with the old grid, to its global route)
     - 0, 9.9%
   * - Detailed route: iterations, violations after each
     - not in its record
     - 7: 12,231, 2,258, 1,527, 54, 4, 4, 0
   * - Setup slack, SS
     - +13.6 ps
     - +28.3 ps
   * - Hold slack, FF
     - +4.0 ps
     - +5.3 ps
   * - IR drop VDD
     - 0.456%
     - 0.412% (2.88 mV at the clock delay buffer delaybuf_10_clk)
   * - IR drop VSS
     - 0.434%
     - within 0.4%
   * - Slew at SS
     - within 0.32 ns
     - 14 pins over, 0.352 to 0.355 ns, all inputs in the copy unit (u_copy_unit/_6475_/A1 worst)
   * - Cell area
     - 4,380.1 um2
     - 4,349.1 um2
   * - Power
     - 148.05 mW
     - 147.87 mW
   * - Wire length
     - 405.3 mm
     - 405.5 mm
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0 (drc on 106 of 529 windows)
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The closer M5 pitch halves the rail length between two stacks from the rails to M5, and took
the VSS drop under the engine's 0.4% share and the VDD drop from 0.456% to 0.412%. The VDD
drop now peaks at a clock delay buffer, where the rail current is highest, so the next grid
step is at M6 (wider straps or a closer pitch over the band) or a second M5 pair beside the
clock's delay buffers. The global route lost 8% of its M5 capacity and kept no overflow.

The slew miss is new with this layout. Its 14 pins all read 0.352 to 0.355 ns at SS, which
points to one net of the copy unit that the detailed route made longer than the global
route's estimate, and the ECO stage repairs hold but not slew. A slew repair on the
extracted parasitics before the ECO stage's routing is the next change; it has not been
written or run. The pending list carried no row for slew, so the verdict is FAIL rather than
OPEN, and the VSS row that no longer fails is removed.
