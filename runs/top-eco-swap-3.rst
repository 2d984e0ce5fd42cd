top-eco-swap-3
==============

The top's ECO stage on the routed layout of run top-route-11, in the clean clone of run
engine-build-1 (code of commit 1ecd7f6, with ``flow/xhd_top/eco_swap.tcl`` of commit e23409a
copied in), with the engine views of run engine-slew-1, fourteen threads and the routing
passes on twelve. The stage did not run as one ``make top-eco``: its first session ran to
the slew repeaters' second routing pass and was ended by the stop of the session (see
top-route-11), and the rest was run by hand, with the stage's own commands, from the saved
database of pass 1. Its stamp is therefore not written, and ``make top-eco`` runs the whole
stage again. Figures are the flow's own, on the stage's extraction.

What ran
--------

1. ``eco.tcl`` and the first swaps (``eco_swap.tcl`` of 1ecd7f6, without the setup step):
   320 swaps, setup -36.8 ps to -20.0 ps at SS (3 endpoints), hold at FF -0.6 ps to +3.0 ps
   (top-route-11).
2. Slew repeaters (``eco_slew.tcl``): 105 BUFx6f on long wires, 210 nets lose their wires.
3. Routing of the split nets with every other net held (``eco_hold.py``, ``eco_route.tcl``,
   four iterations a pass, ``TOP_ECO_ROUTE_ITERATIONS``)::

       pass   time     iterations (violations)              left   held nets released
       1      29 min   721, 103, 56, 29, 29                 29     442
       2      26 min   2,228, 441, 333, 101, 66             66     153
       3      31 min   937, 195, 138, 111, 77               77     80
       4      63 min   827, 133, 94, 84, (stopped)          -      -
       5      28 min   827, 133, 94                         94     -

   The third and later iterations of a pass ("guides tiles" iterations) ran on one thread,
   20 to 30 minutes each. Pass 4 was stopped in its fifth iteration: at that rate the last
   pass (sixteen iterations, ``TOP_ECO_LAST_ITERATIONS``) would have ended after the
   session. Pass 5 was then run on pass 3's database as the last pass with
   ``TOP_ECO_LAST_ITERATIONS=2`` (three iterations) and ended with 94 violations, which stay
   in the database (``5_eco_drc_5.rpt``): 36 shorts, 25 end-of-line keep-outs, 16 metal
   spacing, 10 cut spacing, 5 end-of-line spacing and 2 cut shorts, on M2 to M7, all inside
   256.4 to 262.0 um by 275.9 to 276.0 um of their lower-left corners, that is at the inner
   corner of the L (261.63, 275.13), where the notch ports (``clk``, ``rst_n``, ``in_*``
   along the lower edge, ``out_*`` along the side) meet the AHB read-data registers, the
   done queue's read data and the output buffers. Pass 1's 29 violations were already
   there (15 of them); each release of the held nets around them brought more nets into
   the same corner.
4. Extraction (``eco_slew_extract.tcl``) and the second swaps, with the setup step of
   e23409a (``5_eco_swaps_2.txt``): 88 swaps, 23 for clock groups, 13 for slew, 5 for setup
   and 47 for hold, none undone::

       before   slow setup -48.4 ps (1 endpoint)   slow hold 8.3 ps   fast hold -2.9 ps (1)
       after    slow setup +11.4 ps                slow hold 4.5 ps   fast hold +3.0 ps

   The setup endpoint is ``u_engine4/in_data[53]``, from ``u_input_router.lane[4]``'s
   ``word0[53]`` over 300 um of wire driven by R cells (BUFx3 at 204 to 236 ps of slew); its
   launching flop went to SL and its first two buffers one or two steps faster. The hold
   swaps are on the input router's paths from ``skid[0]`` to ``head_word`` and slow their
   launching flops or AOI21 cells to R.

The setup step was tried first on the database of step 2 with step 1's extraction, in a
scratch folder (setup -20.0 ps to +13.6 ps with 4 swaps, hold +3.0 ps).

Reading of the swap script
--------------------------

In steps 1, 6 and 7 of ``eco_swap.tcl`` the guard on the design's worst setup slack takes
the smaller of that slack (in seconds, from ``sta::worst_slack_cmd``) and
``TOP_SWAP_SETUP_MARGIN`` (in ps), which is always the slack itself: those swaps are kept
only where the worst setup slack does not fall at all, stricter than the comments state.
The new step 4 reads endpoint and pin slacks in ps.

What follows
------------

``make top-final`` on this database, then the top's sign-off (run top-signoff-13), whose
routing and drc checks read the 94 violations above.
