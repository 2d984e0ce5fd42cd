engine-signoff-5
================

The engine built from an empty build folder with three changes (``make engine-final
engine-eco engine-views`` at commit d8599bb, eight threads), then the full ``signoff run
signoff/xhd_engine.toml -j 8 --record`` at commit 2b035cd, whose engine sources are those of
the build. The build ran beside the top's whole sign-off and its tree-stage trials: 1 hour
58 minutes to the routed database, 1 hour 52 minutes for the ECO stage and 6 minutes for the
views. Sign-off took 26 minutes.

Changes
-------

- Clock cells off the rail ends (``flow/xhd_engine/post_cts.tcl``). In run engine-signoff-4
  the worst VDD drop, 2.88 mV, sat under two BUFx24 of the clock tree at the first sites of
  a row beside a bank's halo, 2.2 um from the row's first M5 strap, where the rail is fed
  from one side only. After the tree is built, every clock buffer or inverter whose centre
  lies outside the first and last strap pair of its row moves onto that pair, held FIRM
  while the rest of the row is legalized (20 moved; 8, small delay buffers and load
  inverters, found no free place within ten sites and stayed).
- Slew repair aims 15% below the limit (``SLEW_MARGIN``), since the routed copy-unit net of
  engine-signoff-4 read 355 ps where global route had estimated 317 ps.
- Timing views carry the kit's 320 ps transition limit on each of the 125 input pins
  (``flow/scripts/engine_abstract.tcl``), which ``write_timing_model`` leaves out.

Result
------

::

    SIGNOFF PASS xhd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-signoff-4
     - this run
   * - Global route: overflow
     - 0
     - 0
   * - Detailed route: violations after each iteration
     - 12,231, 2,258, 1,527, 54, 4, 4, 0
     - 8,973, 1,930, 1,401, 65, 3, 3, 0 (ECO stage: 9,810, 1,922, 1,206, 69, 7, 7, 0)
   * - Setup slack, SS
     - +28.3 ps
     - +8.2 ps
   * - Hold slack, FF
     - +5.3 ps
     - +3.5 ps (2 hold buffers in the ECO stage)
   * - IR drop VDD
     - 0.412% (2.88 mV at delaybuf_10_clk)
     - 0.342% (2.39 mV at clkbuf_4_7_0_clk_regs)
   * - IR drop VSS
     - within 0.4%
     - 0.396% (2.77 mV at the same buffer)
   * - Slew at SS, worst
     - 14 pins over, 0.355 ns
     - 0 pins over, 0.275 ns
   * - Cell area
     - 4,349.1 um2
     - 4,368.4 um2
   * - Power
     - 147.87 mW
     - 148.06 mW
   * - Wire length
     - 405.5 mm
     - 405.6 mm
   * - Router and DRC violations
     - 0 and 0 (drc on 106 of 529 windows)
     - 0 and 0 (drc on 106 of 529 windows)
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Published latency, SS and FF
     - 264 and 187 ps
     - 266 and 189 ps

VSS now sits 0.004% under its limit, at a BUFx24 of the tree whose cell ends about 0.1 um
before the end of a row beside a symbol-table halo; why the move left it there has not been
traced. Setup lost
20 ps against the last build, on a copy-unit path from head_end into a bank enable.
