top-route-10
============

The top's tree stage and global route on the placement of run engine-build-1's top branch
(the engine views of engine-build-1's ECO database, the RTL of a2e519f, the constraints of
c4292c3), by ``make top-cts top-route`` at 162b7ff in the clean clone of that run, on four
threads for the tree and fourteen for routing. It is the first global route of the top with
the current clock structure (commit e06ab2a). Figures are the flow's own estimates.

Tree stage
----------

The tree stage took 9 minutes::

    [INFO FLW-0057] clock_balance: 394 tree buffers moved to the centre of their nets
    [INFO FLW-0107] cts: 63 clock gate buffers moved back beside their gates
    [INFO FLW-0075] cts: 250 clock load cells moved
    [INFO FLW-0056] clock_balance: clk has 88 groups at 591.5 to 622.1 ps (target 599.1), 10 delay stages, 32 bin pads, 408 group pads
    [INFO FLW-0056] clock_balance: hclk has 36 groups at 290.6 to 305.2 ps (target 300.5), 0 delay stages, 3 bin pads, 25 group pads
    [INFO FLW-0103] cts: 4 scan_out ports gated with scan_en

After the stage's repair (``4_cts_timing.txt``): setup +0.1 ps at SS, hold +5.1 ps at SS and
+4.9 ps at FF. The tree report (``4_clock.txt``, engines as clock pin plus published latency)
reads insertion 634.2 ps and skew 45.4 ps at SS, 410.4 ps and 107.4 ps at FF; the engine pins
arrive at 302.8 to 317.9 ps at SS and 172.6 to 201.4 ps at FF.

Global route with the layer adjustments of the time
---------------------------------------------------

With 0.35 on M2 and M3, 0.3 on M4, 0.2 on M5 and M6 and 0.15 on M7, global routing did not
converge. The total overflow of its congestion reports, every fifth extra iteration::

    iteration   15    20    25    30     35
    overflow   847   464   269   457  5,429

Until the 30th iteration the overflow lay at the notch corner: gcells just outside the die,
whose capacity is 0, carried the port nets of ``out_data``, ``out_tag``, ``out_count`` and
``out_error`` from their drivers in the horizontal strip around the corner to their pins on
the vertical notch edge. At the 35th it had moved to the strip's bottom rows over engine 1
(up to 207 tracks used of 22 in one gcell, with clock nets among the sources). The tree's
nets route on M5 to M7 only (``MIN_CLK_ROUTING_LAYER``), so on horizontal runs they have M6
alone. The run was stopped after 36 extra iterations (about 55 minutes).

Trials
------

Three global routes of the same tree database, each in a work folder of its own with the
flow's ``do-5_1_grt`` on three threads, differed from the stopped run in one setting each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - M6 and M7 adjustments 0.05
     - stopped at the 12th extra iteration, when trial 3 had converged
   * - 2
     - clock nets from M4 up
     - stopped at the 10th extra iteration, for the same reason
   * - 3
     - 0.25 on M2 and M3, 0.2 on M4, 0.1 on M5 and M6, 0.05 on M7
     - converged after 14 extra iterations, 4 minutes 21 seconds

Trial 3's final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1803429        310148           17.20%             0 /  0 /  0
    M3             2212935        425772           19.24%             0 /  0 /  0
    M4             1701377        302719           17.79%             0 /  0 /  0
    M5             1829815        134740            7.36%             0 /  0 /  0
    M6             1522438        150297            9.87%             0 /  0 /  0
    M7             1498332         30093            2.01%             0 /  0 /  0

Trial 3's adjustments are now those of ``flow/xhd_top/route_pre.tcl`` (commit 1ecd7f6). A
trial with ``-grid_origin {0 390}``, to put the horizontal notch edge on a gcell boundary,
wrote the same congestion report at its fifth iteration as the stopped run and was stopped;
a trial with ``-use_cugr`` ended its global route with 32,003 tracks of overflow and then
stopped in the repair (RSZ-0074).
