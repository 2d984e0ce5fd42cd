engine-signoff-3
================

The engine built again from an empty build folder on a new machine (``make engine-final
engine-eco engine-views`` at commit e738852, whose engine sources are those of the earlier
builds; eight threads: 1 hour 46 minutes to the routed database, 1 hour 34 minutes for the ECO
stage and 4 minutes for the views), then the full
``signoff run signoff/xhd_engine.toml -j 8 --record`` at commit 5acd021, with the testbench
memory models that give unknown read data in a write cycle. It took 26 minutes beside a top
trial and a CI run.

Result
------

::

    SIGNOFF OPEN xhd_engine (not signed off): 27 passed; open: ir; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-signoff-2
     - this run
   * - Setup slack, SS
     - +13.6 ps
     - +13.6 ps
   * - Hold slack, FF
     - +4.0 ps
     - +4.0 ps
   * - IR drop VDD / VSS
     - 0.456% / 0.434%
     - 0.456% / 0.434%, the same points
   * - Cell area
     - 4,380.1 um2
     - 4,380.1 um2
   * - Power
     - 148.06 mW
     - 148.05 mW (the bench's activity, with the new memory models)
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The rebuild gave the same layout figures as the build before it, so the engine's flow
repeats from committed files at its pinned thread count. ir stays open.
