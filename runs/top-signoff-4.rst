top-signoff-4
=============

Sign-off of the top's layout of run top-route-7, with the engine views of run
engine-signoff-4, by ``signoff run signoff/xhd_top.toml -j 12 --out
build/signoff/xhd_top.nodrc --only placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
at commit f1d5c47, 16 minutes beside the engine's sign-off. drc, lvs and the function and
logic groups were left out for time, so this is not a whole run and nothing was recorded.
Then ``make measure MEASURE_STAGE=flow`` on the flow's final databases and SPEF of both
levels (sign-off's own extraction of a partial run is not where the measurement scripts
look for it), ``make scan-shift scan-xcheck``, and a second partial run of the checks left
out but drc, coverage and mutants (``--out build/signoff/xhd_top.rest --only
lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,lvs,levels,goals``, 23 minutes,
with the pending list of this record): all pass, and levels and goals stay open on their
pending rows::

    SIGNOFF PARTIAL xhd_top (not signed off): 10 passed; open: levels, goals; not run: ...

Result
------

::

    SIGNOFF FAIL xhd_top (not signed off): 10 passed; failed: ir, slack, clocks, electrical;
    not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size,
    equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels, goals, faults, record

ir and clocks failed only on pending rows that no longer fail, which are now removed. The
same holds for the port-buffer row under electrical.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-2 (layout top-route-6)
     - this run (layout top-route-7)
   * - IR drop, worst of VDD and VSS
     - 3.39% (23.7 mV)
     - 1.22% (8.5 mV), within 1.6%
   * - Setup, SS
     - -7.3 ps, 3 endpoints
     - -67.0 ps, 44 endpoints
   * - Hold, FF
     - -1.0 ps, 3 endpoints
     - -9.7 ps, 122 endpoints (scan inputs)
   * - Hold, SS and TT
     - met
     - -2.9 ps (1 endpoint), -5.0 ps (4 endpoints), scan inputs
   * - Slew at SS, TT, FF
     - 80, 10, 10 pins, worst 0.49 ns at the load cell clkload409
     - 81, 7, 4 pins, worst 0.48 ns at _21464_/Y; no load cell among them
   * - Clock slew at TT
     - 15 clock pins over 60 ps
     - met
   * - Port buffers
     - scan_out[25] unbuffered
     - met
   * - Routing
     - clean
     - clean, 647.7 mm
   * - Power of the top's own cells
     - not in its record
     - 9.94 mW

Measurements
------------

::

    utilization PASS engine utilization 54.1% (at least 52%)
    channels PASS 5 channels, widest 10.04 um (at most 12 um)
    slvt_share PASS SLVT xhd_engine 22.3%, xhd_top 3.6% (at most 32%)
    hold_buffers PASS hold buffers xhd_engine 5.9%, xhd_top 3.7% of cell area (under 10%)
    flat_timing MISS flat setup -223.9 ps (func-SS), hold -9.7 ps (func-FF)
    clock_insertion MISS insertion 642.1 ps (at most 600), skew 157.0 ps (at most 100)
    engine_latency PASS published latency off by -4.9 ps at worst (FF u_engine1, at most 25)
    clock_report MISS clock report at SS and FF, budgets at SS: trunk 260.0 ps, engine 300.0 ps, engine skew 40.0 ps

Scan: the shift through all 28 chains passes on both final netlists, and the engine's
four-state reset check passes. The top's fails: ``scan_out[24]`` is unknown after reset
(65 of 585 output checks). The tree stage's second stitch now ends that chain on
``u_merge.lane[3].u_lane.second_data[7]``, a data register without reset, and the top drives
its scan_out ports from the chains' last flops with a buffer but no gate, while the engine
gates each of its own with scan_en. The layout before passed only because its chains ended
on flops with known values.

The new grid brought the drop within the top's share. The tree stage's fixes cleared the
clock slew at TT, the slew at the tree's load cells and the unbuffered scan port.

Flat setup reads -223.9 ps from ``u_dispatch.engine_cmd_valid[5]`` into the capture
registers of ``u_engine5``'s job queue, where the top's own run, which times the engine by its
Liberty view, finds no miss. Either the engine's view understates that path or the flat
session times it differently; the earlier layouts agreed to within a picosecond (-7.3 ps
both ways), and the cause has not been found. The top's stages up to routing read views
written from the engine's tree database, not the finished engine's, which may have let this
path through placement and the tree stage unrepaired.

Open
----

- Setup at SS in the merge's output select (-67.0 ps) and the flat crossing into the
  engines' job queues (-223.9 ps).
- Hold at all three corners on scan inputs, with the build's ECO repair off.
- Slew at 81 pins, 24 of them in u_merge.lane[3]'s data registers.
- The top's scan_out ports gated with scan_en, for the four-state check.
- drc on this layout, and a whole run with ``--record``.
