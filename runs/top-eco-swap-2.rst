top-eco-swap-2
==============

The threshold-voltage swap of commit 7bba3ca (``flow/xhd_top/eco_swap.tcl``, all six steps)
on the routed layout of run top-route-9, by ``make top-eco top-final`` on fourteen threads
(swap session about eight minutes, final stage ten), followed by the partial sign-off
top-signoff-9 (``--only slack,electrical,clocks,levels -j 14``, eight minutes) and the whole
sign-off top-signoff-10. Against run top-eco-swap-1 the clock-slew step aims at 55 ps at TT
and also takes the buffer above the driver, the data-slew step also takes the cell before
a driver that has reached SL, and a sixth step slows the launching registers' clock
buffers for what the other hold steps left.

What the stage did
------------------

184 swaps were kept and 7 undone by their guards: ten in the clock groups (as in run
top-eco-swap-1: ``u_input_router.skid[0]`` from a mean of 514.6 to 542.7 ps at SS against
the mean of 567.6 ps, ``skid[1]`` from 530.7 to 549.4 ps), two for clock slew (the leaf
BUFx12f above ``u_dispatch.command[4]`` and the BUFx8 above it, both to SL), 81 for data
slew on 51 drivers, 81 on hold paths, eleven on the hclk leaves above the AHB registers
(capture clock) and six on the leaves of input lane 2 above the registers that launch into
``u_engine2`` (launch clock). Of the swaps, 91 went to R, 56 to L and 44 to SL. No cell
moved and no wire changed. The stage's own timing (``5_eco_swap_before.txt`` and
``5_eco_swap_after.txt``)::

    before  slow setup: worst 21.6 ps          slow hold: worst -18.0 ps over 17 endpoints
            fast hold: worst -9.9 ps, total -266.4 ps over 66 endpoints
    after   slow setup: worst 30.0 ps          slow hold: worst 3.4 ps
            fast hold: worst -9.9 ps, total -11.2 ps over 3 endpoints

The three left at the flow's FF are input-port paths through R cells (``scan_in[11]`` and
``scan_in[10]`` into ``u_engine2``, ``ahb_haddr[3]`` into ``ahb_hrdata[0]``); sign-off reads
the first at +2.3 ps.

Sign-off (top-signoff-9, partial)
---------------------------------

::

    SIGNOFF FAIL xhd_top (not signed off): 1 passed; failed: slack, clocks; open: electrical

The failures were pending rows with nothing left under them (hold in every mode and corner,
and the port-register skew on clk at SS), which were then removed.

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-7 (top-route-9)
     - top-signoff-9 (this layout)
   * - setup, SS
     - +21.6 ps
     - +30.0 ps
   * - hold, SS / TT / FF
     - -18.0 (17) / -6.5 (2) / -9.4 ps (55)
     - +3.4 / +6.3 / +2.3 ps
   * - port-register skew, clk, SS
     - 68.2 ps (limit 55.6)
     - 44.8 ps
   * - clock slew, TT
     - 62.1 ps (7 pins)
     - 61.4 ps (5 pins, at ``u_dispatch.command[4]``, behind a leaf and a buffer above it
       that are both SL)
   * - slew, SS / TT / FF
     - 61 / 8 / 3 pins, worst 0.415 ns
     - 12 / 3 / 3 pins, worst 0.365 ns at place13443/A (driver SL)
   * - levels
     - pass
     - pass

What is left needs a wider or an added cell, and so new wires: the build's ECO stage does
not route, and the repair stage that does (``make top-eco-repair``) has not been run on this
layout.
