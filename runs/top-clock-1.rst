top-clock-1
===========

The top's tree stage with the engines' views of their own tree stage, and the flat
measurement of both tree stages together (``make measure MEASURE_STAGE=cts``), at commit
e06ab2a. The top was placed from synthesis with views of the engine's placed database (the
engine of run engine-clock-1), then its tree stage was run three times from that placement
with views of the engine's tree stage. All figures are placement estimates with clock wires
on M5, late arrival at SS with 5% OCV unless marked.

.. list-table::
   :header-rows: 1

   * - Trial
     - Engine views (published latency at SS)
     - Top trunk to the engine pins
     - Latest engine pin before pads (ps)
     - Balance target (ps)
   * - 1
     - stock tree, 275 ps
     - a chain of BUFx12f every 110 um from the root to each engine (six chains)
     - 304 (``u_engine3``)
     - 578.8
   * - 2
     - version 2 of engine-clock-2, 317 ps
     - one chain of BUFx24 every 80 um for each strip direction, a BUFx12f branch at each pin
     - 360 (``u_engine3``)
     - 676.8
   * - 3
     - version 5 of engine-clock-2, 304 ps
     - one chain of BUFx12f every 110 um for each strip direction, a BUFx12f branch at each pin
     - 306 (``u_engine3``)
     - 610.1

The chains show what the strips allow. A BUFx12f stage with 108 um of wire takes about
47 ps at SS (0.44 ps/um), and a BUFx24 stage with 77 um about 42 ps, so the stronger and closer
stages of trial 2 were slower. The root's net, which in trial 1 drove seven chains at once, had
a 96 ps edge at their first stages::

    clock_root_clk               A    8.2 Y   36.6 slewY  54.9
    clock_trunk_right_1          BUFx12f_ASAP7_75t_SL  (347.0,252.4) A  64.5 slewA 95.9 Y  93.2
    clock_trunk_right_4          BUFx12f_ASAP7_75t_SL  (670.9,252.4) A 208.5 slewA 67.4 Y 234.8
    clock_trunk_engine3          BUFx12f_ASAP7_75t_SL  (757.3,231.1) A 297.4 slewA 17.1 Y 313.8

Trial 3 is kept, since its branch buffers give every engine pin the same cell and wire. Its
tree-stage report and the clock-share check::

    [INFO FLW-0056] clock_balance: clk has 97 groups at 598.5 to 624.7 ps (target 610.1), 13 delay stages, 6 bin pads, 432 group pads
    MISS  top slow: engine pins 294.5 to 314.1 ps, spread 19.6 ps (at most 15)
    MISS  top fast: engine pins 167.9 to 203.2 ps, spread 35.3 ps (at most 15)
    MISS  top slow: latest engine pin 314.1 ps (trunk at most 280)

Flat measurement
----------------

The flat sessions first read placement parasitics with the platform's clock wire estimate of
51 ohm/um and gave 883.8 ps of insertion and 288.4 ps of skew; ``measure/prepare.tcl`` now
estimates clock wires on M5, as both flows do. Then:

.. list-table::
   :header-rows: 1

   * - Flat, tree stage
     - SS
     - FF
   * - Insertion, root to the latest sink (ps)
     - 655.5 (``u_engine3``, a table builder flop)
     - 475.4
   * - Skew over all 29,413 sinks (ps)
     - 59.4 (596.1 to 655.5)
     - 120.8 (354.7 to 475.4)
   * - Top's own registers (ps)
     - 596.1 to 648.5
     - 354.7 to 411.2
   * - Engine pins (ps)
     - 292.5 to 314.4
     - 187.7 to 231.0
   * - Spread inside an engine, SRAM pins included (ps)
     - 33.0
     - 31.1
   * - Latest sink behind an engine pin (ps)
     - 345.0 (``u_engine4``)
     - not judged
   * - Published latency against flat, worst
     - +5.1 ps (``u_engine4``)
     - +3.0 ps
   * - Flat setup and hold, worst
     - +0.1 ps
     - -10.7 ps, 258 endpoints (top to engine input registers)

The layout of the run before (top-eco-slew-2 with engine-signoff-5, routed) had 664.3 ps of
insertion and 182.5 ps of skew at SS. At the tree stage the skew at SS is now inside its
100 ps, with the engines' spread at 33 ps, but insertion stays 55 ps over, because the trunk
to the tips (314 ps) and the engine's latest sink (345 ps flat) are both over their shares, and
the skew at FF is 121 ps. At FF the top's registers come about 50 ps before the engines: they
were brought up to the engines at SS through some 310 ps of BUFx2 pads and delay stages, which
speed up from SS to FF far more than the trunk's wires and strong buffers (finding K2 of the
clock structure's review in ``doc/design_review.rst``).

A fourth trial aimed at the FF skew: the register delay in front of the top's registers and
the first part of each near engine's delay were made of wire stages (a BUFx12f 90 um from
its driver along the strip, back and forth) instead of BUFx2 pads, so that they would scale
from SS to FF as the trunk does. The balance did not converge: the groups ended from 504.9 to
700.7 ps at SS around a target of 610.1 ps, with ``u_engine3``, which took no stage and no
pad, at 700.7 ps instead of 610.1 ps::

    [INFO FLW-0056] clock_balance: clk has 97 groups at 504.9 to 700.7 ps (target 610.1), 4 delay stages, 15 bin pads, 680 group pads

The stages stood 90 um from their driver, so each one hung a stub of up to 160 um on the
trunk chain it branched from, and the chain slowed every engine behind it. A fifth trial put
the stages of one pin alternately at its first driver and 90 um along the strip from it, so
the chain gains no stub: ``u_engine3`` then stayed at its target (611.7 ps), but the balance
still did not converge, with the engines from 503.3 to 612.4 ps and groups of the done queue
at 455.9 ps after one pad each::

    [INFO FLW-0056] clock_balance: clk has 97 groups at 455.9 to 612.4 ps (target 610.1), 7 delay stages, 1 bin pads, 333 group pads

Stages that share a place are moved apart by the legalizer before the last trim, which may
be what moved the groups after they were padded; this was not traced. The change was taken
out of ``flow/xhd_top/clock_balance.tcl``, and the kept scripts are those of trial 3.

Not run: routing of either level with these trees, so none of these figures is final.
