top-eco-window-1
================

A trial, not part of the build: the routing violations that run top-eco-swap-3 left at
the inner corner of the L routed again by taking the wires of every net that passes
through the corner, in a scratch work folder beside the clean clone of that run, with the
scripts ``flow/xhd_top/eco_window.py`` and ``eco_window.tcl`` of the commit that adds this
record, twelve threads.

1. ``eco_window.py`` on the stage's routed database (after its second swaps) listed every
   signal net with a routed shape in 253 to 279 um by 259 to 279 um: 1,828 of 30,054
   routed nets. Long nets that only cross the window on M5 to M7 are among them.
2. ``eco_window.tcl`` took their wires and gave them new guides (incremental global
   route); ``eco_hold.py`` held the other 28,226 nets.
3. ``eco_route.tcl``, two passes of three iterations set for the trial: the first pass went
   1,126, 177 and 137 violations in 12 minutes, 94 of them on M2, most of them end-of-line
   keep-outs, now along the window's edges (255 to 290 um by 250 to 275 um) where the new
   routes meet the held wires. The release for the second pass then stopped with FLW-0088:
   a held net named in a violation (``_00292_``) had no global-route guides in the
   database to give back. The routed database that the ECO stage writes keeps guides only
   for the nets that its own passes routed, so this way of releasing cannot serve on it
   without guides for every net.

No database came of the trial. The window moved the violations to its edges rather than
clearing them, which points at the crowding of the corner itself: the 256 ``out_data``
buffers stand along the lower strip up to 70 um from the corner while their ports are on
the notch's upright edge, the clock's register root (``clock_registers_clk``, at 259.6,
273.2 um) feeds the seven H-tree branches at 304 to 335 um through the same corner, and the
input ports sit on the lower notch edge beside it. This reading is not yet tested by a run.
