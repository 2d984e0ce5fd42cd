top-signoff-3
=============

The layout of the repair stage's trial (run top-eco-repair-2), finished by ``make top-final
TOP_ROUTED=build/xhd_top/repaired.odb`` with the final stage of commit 48efb01, judged by
``signoff run signoff/xhd_top.toml --only`` every check but drc, coverage and mutants,
``--record -j 12``. This layout is not the build's: the repair that made it ran without the
flow's dont-use list (see below), and the build's ECO stage stays the one of run
top-route-6. The figures that ``--record`` wrote to runs/signoff.csv were not kept, since
they are not the build's layout's. drc was not run on this layout. The verdict of an
``--only`` run is no sign-off.

Verdict
-------

::

    SIGNOFF FAIL xhd_top (not signed off): 20 passed; failed: clocks, electrical, record;
    open: ir, slack, levels, goals; not applicable: frozen, antenna, rebuilt, faults;
    not run: coverage, mutants, drc

clocks and record fail only on pending rows that have nothing left under them on this
layout; electrical fails on new capacitance misses as well as on its stale port-buffer row.

Against run top-signoff-2 (the layout of run top-route-6)
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-2
     - top-signoff-3 (this run)
   * - setup, func, SS
     - -7.3 ps, 3 endpoints
     - -159.8 ps, 5 endpoints; worst out_ready to u_merge.u_out_gate.u_icg_v0/ENA
   * - hold, func and shift, FF
     - -1.0 ps, 3 endpoints
     - -3.1 ps, 3 endpoints; worst u_dispatch.command[4].word[18] to u_engine4/cmd_size[18]
   * - IR drop, VDD
     - 3.39%, at the middle of u_engine0
     - 1.82% (12.8 mV), at the middle of u_engine0 (115.02, 115.38 in its frame)
   * - IR drop, VSS
     - 3.33%, at the middle of u_engine2
     - 1.63% (11.4 mV), at a wire buffer of the top (321.57, 274.86)
   * - clock slew at TT (60 ps)
     - 15 clock pins over, 77.6 ps
     - none over
   * - slew at SS (0.32 ns)
     - 80 pins over, worst 0.49 ns at clkload409
     - 155 pins over, worst 0.63 ns at wire12903/A
   * - capacitance
     - none over
     - 12 or 13 pins over at each corner, worst wire16006/Y 32.8 fF against 23.04
   * - port buffers
     - scan_out[25] unbuffered
     - every port buffered
   * - routing, lvs
     - pass
     - pass

What the run shows
------------------

- The M7 straps beside each engine's middle line took the top's drop from 3.39% to 1.82%
  (VDD) and from 3.33% to 1.63% (VSS); both still miss 1.6%.
- Moving the tree's far load cells next to their drivers cleared the clock slew at TT.
- The buffer on scan_out[25] clears the port-buffer item.
- The routed repair is clean under sign-off's routing check and lvs: the held nets kept
  their wires, and no net is open or shorted.
- The repair itself was wrong: eco_repair.tcl loads the database with load_design, which
  does not set the flow's dont-use list (the flow's own stages set it each), so
  repair_design buffered long nets with 117 HB1xp67 cells (the named wire* buffers) and
  repair_timing swapped cells to SLVT, which the top's list bars. The weak buffers drive
  the routed wires with up to 0.63 ns of slew; the setup miss runs through two of them
  (wire15953, wire15952) into the merge's output clock gate, 197 ps in the second alone.
  eco_repair.tcl now sets the list and stops if any instance lands on a dont-use master
  (eco_dont_use.tcl). That guard, run on this run's final database against the repair's
  input, stopped on 622 instances (the HB cells, the SLVT swaps, and fill cells that the
  final stage placed again under new names); on the input against itself it passed.
