top-eco-swap-1
==============

The first run of the top's threshold-voltage swap (``flow/xhd_top/eco_swap.tcl``, steps one
to five: clock groups, clock slew at TT, data slew, hold on the data path, hold by the
capture clock) on the routed layout of run top-route-9, by ``make top-eco top-final`` on
fourteen threads, followed by ``signoff run signoff/xhd_top.toml --only
slack,electrical,clocks,levels -j 14`` in a folder of its own (run top-signoff-8). The swap
session took about eight minutes, the final stage ten, the partial sign-off eight.

Why swaps
---------

Every miss of run top-signoff-7 but the goal came from the difference between the estimates
before detailed routing and the routed wires (up to 40 ps on the clock trunks and gated
branches, 20% on the slew of long nets). The kit's three threshold-voltage twins of a cell
differ in its LEF only by the implant layers of their obstructions (the stage's guard
compares pins, size and the other obstructions before every swap), so a swap changes no
wire and the routed database with its extraction stays valid. The repair stage that adds
cells (``make top-eco-repair``) takes about two and a half hours of incremental routing,
and on an earlier layout its new wires cost 46 ps of setup (run top-eco-repair-3).

What the stage did
------------------

On the stage's own extraction:

- clock groups: the 267 registers of ``u_input_router.skid[0]`` came on average 53 ps
  before the mean of the top's 5,659 clk registers (567.6 ps at SS); their gate's buffer and
  three tree buffers one step slower moved the group's mean from 514.6 to 542.7 ps.
  ``skid[1]`` went from 530.7 to 549.4 ps, and four small groups of input lanes 2 and 3
  by about 4 ps each.
- clock slew at TT: one leaf buffer of the dispatch's command registers to SL.
- data slew: 63 swaps toward faster twins on the drivers of the 61 pins over the limit.
- hold: 81 swaps toward slower twins, most of them launching registers of input lane 2
  (``word0``) toward ``u_engine2``, and ``u_dispatch.command[4].word[29]``.
- capture clock: ten leaf buffers of the hclk tree above the AHB registers to SL, for
  input-port paths that have no slower twin left.

158 cells were swapped in all. The stage's own timing went from setup +21.6 ps, hold
-18.0 ps at SS (17 endpoints) and -9.9 ps at FF (66) to setup +30.0 ps, hold +7.7 ps at
SS and -9.9 ps at FF (5 endpoints; the worst, ``scan_in[11]`` to ``u_engine2``, reads
+2.3 ps in sign-off, whose FF corner differs from the flow's on the engine's input pins).

Sign-off (top-signoff-8, partial)
---------------------------------

::

    SIGNOFF FAIL xhd_top (not signed off): 1 passed; failed: slack, clocks; open: electrical

The failures are pending rows with nothing left under them: hold at SS and TT in both modes
and the port-register skew on clk at SS now pass. Figures against run top-signoff-7:

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-7
     - top-signoff-8
   * - setup, SS
     - +21.6 ps
     - +30.0 ps
   * - hold, SS
     - -18.0 ps (17 endpoints)
     - +7.7 ps
   * - hold, TT
     - -6.5 ps (2)
     - +6.3 ps
   * - hold, FF
     - -9.4 ps (55)
     - -1.8 ps (2: ``u_engine2/in_data[30]`` and ``[35]`` from input lane 2)
   * - port-register skew, clk, SS
     - 68.2 ps (limit 55.6)
     - 44.8 ps
   * - clock slew, TT
     - 62.1 ps (7 pins)
     - 61.5 ps (6 pins, at ``u_dispatch.command[4]``)
   * - slew, SS
     - 61 pins, worst 0.415 ns
     - 12 pins, worst 0.365 ns at place13443/A (its driver already SL)
   * - levels
     - pass
     - pass

The stage's TT corner read the clock pins of ``u_dispatch.command[4]`` under 57 ps, where
sign-off reads 61.5 ps, so its limit for the next run is 55 ps and it also takes the buffer
above the driver. The two hold misses at FF have no slower twin left on their paths; the
next run slows the launching registers' clock buffers as well.
