top-cts-3
=========

Trials of the top's tree stage and global route with three changes, by the flow's
``do-cts`` and ``do-5_1_grt`` steps on four threads in a work folder of their own, beside
the top's whole sign-off (top-signoff-5) and an engine build. Figures are the flow's own,
on placement or global-route parasitics, and are estimates. The netlists written from the
tree-stage databases were checked with ``make scan-xcheck-top`` and ``make
scan-shift-top``, with the finished engine netlist of run engine-signoff-4.

Changes
-------

- Clock gate buffers (``flow/xhd_top/tree_fixes.tcl``). On the tree database of top-route-7,
  57 of the buffers that each x1 clock gate drives its registers through stood more than
  5 um from their gate, up to 43 um, after the tree builder and the legalizer had run
  (the legalizer's largest move in that step was 440 um). The gate then drove the wire itself: behind
  u_input_router.skid[1]'s gate the routed wire (14.7 fF) gave a 98 ps edge and made the
  skid registers' clock 15 ps later than the tree stage had estimated, and their scan
  inputs missed hold by 9.7 ps at FF (top-signoff-4). The tree stage now puts each such
  buffer back in the first free place beside its gate before the arrivals are balanced.
- scan_out gates (``flow/xhd_top/tree_fixes.tcl``). The top's four scan_out ports are
  gated with the buffered scan_en in front of their buffers, as the engine's are.
- Repair at global route aims 40 ps above zero (``flow/xhd_top/route_pre.tcl``).

Tree stage
----------

Three trials on the placed database of top-route-7 with the engine's tree-stage views.
The first gated all 28 scan_out ports, the second 20, since the engines' ports are reached
through one or two buffers from an engine pin; the third follows buffers back to their
source and gates only the top's four::

    [INFO FLW-0107] cts: 57 clock gate buffers moved back beside their gates
    [INFO FLW-0056] clock_balance: clk has 100 groups at 548.2 to 581.8 ps (target 568.3), 10 delay stages, 6 bin pads, 547 group pads
    [INFO FLW-0103] cts: 4 scan_out ports gated with scan_en

After the third, no gate buffer stands more than 5 um from its gate, and the estimates
after the stage's repair are as on top-route-7: setup +2.2 ps at SS and hold +4.9 ps at
FF. Its netlist passes the four-state reset check (585 output checks, where the final
netlist of top-route-7 fails on scan_out[24]) and the shift through all 28 chains.

Global route
------------

On the third trial's tree database the global route converged after 12 extra iterations
with no overflow, and its repair (30 minutes in all) brought setup to +42.4 ps at SS with
141 resized cells and 3 buffers, and hold to +4.7 ps at FF with 454 hold buffers; 13 pins
remained over the slew limit. top-route-7 had read +2.8 ps at this point.

A build from synthesis with the engine views given a 320 ps transition limit on their
inputs (the change of run engine-signoff-5) did not converge: after 50 extra iterations
one gcell on the notch corner, with three vertical tracks, still carried ten nets. A
trial that took all capacity from the 1 um square on the corner made it worse, since port
nets reach pins in it, and was dropped.
