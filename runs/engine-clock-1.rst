engine-clock-1
==============

The engine's tree stage rebuilt on a new machine from the RTL with ``cmd_valid`` registered
beside its pin (commit 12f71fc), with the stock tree of the earlier runs, to find where its
sinks come early and late before the structure was redrawn. The figures are placement
estimates at the tree stage, from the engine's own ``clk`` pin, late arrival with 5% OCV.
The sessions read the flow's constraints and ``flow/xhd_engine/parasitics.tcl``, one corner a
session. The diagnosis script was run from a scratch folder and is not part of the
repository. Runtime of the tree stage: 10 min 30 s on eight threads.

Tree builder
------------

The tree builder split the clock into a tree for the 68 clock gates, which it treats like
macros, and a tree for the 2,052 ungated flops::

    [INFO CTS-0011]  Clock net "clk" for macros has 68 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2052 sinks.
    [INFO CTS-0101]  Average sink wire length 222.08 um     (the gates' tree, depth 3)
    [INFO CTS-0101]  Average sink wire length 128.80 um     (the flops' tree, depth 4 to 5)

``post_cts.tcl`` then delayed early leaves and fed each SRAM from a buffer near its nearest
leaf::

    [INFO FLW-0948] 258 delay buffers on 385 leaf buffers toward 347.9 ps, flop spread 89.1 ps before and 63.7 ps after
    [WARNING FLW-0947] 7 SRAM clock pins outside 0 to 15 ps ahead of their flops

Where the sinks fall
--------------------

.. list-table::
   :header-rows: 1

   * - Sinks at SS
     - Count
     - Arrival (ps)
     - Mean levels
     - Mean wire from pin (um)
   * - Gated flops
     - 1,888
     - 337.3 to 361.8
     - 8.0
     - 112
   * - Ungated flops
     - 2,052
     - 342.7 to 410.6
     - 8.8
     - 219
   * - Ungated flops in the bank channels (x from 115 to 172 um)
     - 143
     - 342.7 to 410.6
     - 8.8
     - 242
   * - Clock gates (their clock pins)
     - 68
     - 186.0 to 271.9
     - 4.8
     - 85
   * - Window banks
     - 16
     - 337.5 to 432.1
     - 7.2
     - 315
   * - Staging memory and symbol tables
     - 3
     - 343.0 to 349.7
     - 8.0
     - 240

Three causes show. The gates' tree spreads the gates' clock pins over 86 ps, which the gated
trees behind them only partly hide. The ungated tree reaches the flops in the bank channels
around the banks, through 240 um of wire on average, so they come up to 60 ps after the band.
The bottom-row banks of channels 0 and 3 are fed through 340 to 407 um of wire (their feed
buffer stands at the source net's sink nearest the SRAM, which is far from it) and arrive up
to 70 ps after their flops. With every sink, the engine spans 94.8 ps at SS and 112.1 ps at FF
against its share of 40 ps.

The engine's latency script on the same database (midway between early and late, the
published convention) gives 275 ps at SS, flops 263 to 332 ps and SRAMs 265 to 356 ps
(``xhd_engine_clock_range.txt``), so the latest sink stands 56 ps past the engine's 300 ps
port-to-sink budget. This range is kept as the bad input of the clock-share check
(``tests/flow/clock_range_stock.txt``), which misses it at both corners.

What was not run: routing of this tree, and the flat measurement with the top.
