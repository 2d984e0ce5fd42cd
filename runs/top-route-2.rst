top-route-2
===========

``xhd_top`` synthesized, placed and given its clock tree again after the changes that
top-route-1 called for, then routed globally, by ``make top-place top-cts top-route`` (top
RTL and flow of commit 893ede7) on four threads, eight for routing. The engines were timed
by the routed engine's views of run engine-route-1 (published latency 262 ps at SS and
189 ps at FF). Slacks are the flow's own, on placement or global-route parasitics.

Changes
-------

- Each input lane registers the router's choice and loads the beat one cycle later from a
  new head register in the router, so the beat register's clock gate is enabled from a flop
  beside it. Dispatch loads its command words through an enable instead of a clock gate.
- The horizontal strip is 45 um high instead of 30, for the buses between the corner and
  engines 1 to 3. The notch corner moved to (260, 275).
- The placement density is 0.35 instead of 0.25.
- Each clock gate gets a copy with the same enable in every further 60 um bin that holds
  four or more of its registers (``flow/xhd_top/cts_pre.tcl``).

Results
-------

Synthesis gave 18,867 cells. After placement and repair the worst setup slack at SS was
+8.5 ps, and the lane paths were gone from the worst list. The lanes' registers still
spread along the arms (lane 3 over x = 346 to 616 um, lane 5 over y = 251 to 369 um), which
the gate copies took care of::

    [INFO FLW-0058] cts_pre: 64 clock gate copies on clk
    [INFO FLW-0056] clock_balance: clk has 119 groups at 574.3 to 646.5 ps (target 603.9), ...

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - this run
   * - Setup WNS at SS after placement
     - -218.2 ps
     - +8.5 ps
   * - clk groups after balance, SS
     - 995 to 1,108 ps
     - 574 to 647 ps
   * - Setup WNS / TNS at SS after the tree
     - -804.8 ps / -35,543 ps
     - -17.3 ps / -68.6 ps (5 endpoints)
   * - Hold WNS after the tree, FF
     - 0.0 ps
     - +5.0 ps
   * - Hold buffers
     - 4,867
     - 1,406
   * - Flat insertion / skew at SS, engines with latency
     - 1,111 / 204 ps
     - 651 / 83 ps
   * - Flat skew at FF
     - 141 ps
     - 137 ps
   * - Global route overflow
     - 2,521, not converging
     - 0 after 28 extra iterations
   * - Run time, place / tree / global route
     - 15 / 44 / 48 min, stopped
     - 28 / 12 / 18 min

Global routing converged with no overflow; the last overflows were single gcells at the
notch corner, where ``in_*`` and ``out_*`` meet::

    Total          9609358       1260089           13.11%             0 /  0 /  0

What failed
-----------

Repair on the global-route parasitics did not end. It found 406 failing endpoints, worst
-72 ps on the copies of the skid gates (``in_valid`` to ``u_input_router.skid[1].u_gate.u_icg_h1/ENA``,
a copy 100 um from the pins), and worked on all of them (``TNS_END_PERCENT`` = 100) for
40 minutes, its worst slack moving between -72 and -210 ps, before the run was stopped.

Skew at FF stayed at 137 ps with SS balanced. The engines' arrivals fall from SS to FF by
38% (their trees are SLVT) and the top's own by 53% (LVT trunks, gate buffers and pads), so
at FF the top's registers come about 85 ps before the engines' flops.

Fixes in the next run (top-route-3): SLVT for the trunk, gate and pad buffers, no copies of
the skid gates, and repair at global route on the worst tenth of the failing endpoints.
