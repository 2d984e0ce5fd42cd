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

Project measurements
--------------------

``make measure`` on this run's layouts and SPEF (the engine's of run engine-signoff-2):

::

    utilization PASS engine utilization 54.1% (at least 52%)
    channels PASS 5 channels, widest 10.04 um (at most 12 um)
    slvt_share PASS SLVT xhd_engine 22.1%, xhd_top 3.9% (at most 32%)
    hold_buffers PASS hold buffers xhd_engine 6.5%, xhd_top 3.9% of cell area (under 10%)
    flat_timing MISS flat setup -146.6 ps (func-SS), hold -11.3 ps (func-FF)
    clock_insertion MISS insertion 662.0 ps (at most 600), skew 183.0 ps (at most 100)
    engine_latency PASS published latency off by -11.3 ps at worst (FF u_engine1, at most 25)
    clock_report MISS trunk 316.8 ps (260), engine port to sink 345.4 ps (300), engine skew 99.3 ps (40)

Flat hold is 8 ps worse than sign-off's on the engine views: its worst path is dispatch's
command word into u_engine4's job queue (u_dispatch.command[4].word[5] to
u_job_queue/capture_size[5], -11.3 ps, 12 endpoints), where sign-off, on the views, read
-3.1 ps on the same registers. The SLVT share counts the top's cells after the repair's
barred swaps, which are too few to move it.

``make scan-shift scan-xcheck`` on this layout's final netlist: a pattern shifted through
all 28 chains (SCAN PASS 28 chains, scan_out[25] now behind its buffer), and the
four-state reset check passed at both levels (XCHECK PASS, 585 output checks at the top).
