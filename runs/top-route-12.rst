top-route-12
============

The top from synthesis to its final stage with the slew aims of commit f1d04ef (repair 30%
under the limit, repeaters on detoured global routes before detailed routing) and the engine
of run engine-build-2, by ``make top-synth top-floorplan top-place top-cts top-route top-eco
top-final`` one after another in a clean clone of f1d04ef whose build folder held only the
engine's (four threads to the tree, fourteen after it). Every stage ran from ``make`` and
wrote its stamp. Figures up to the final stage are the flow's own.

Stages and times (UTC)::

    top-synth      23:34
    top-floorplan  23:35
    top-place      23:36   (engine sign-off beside it on eight threads)
    top-cts        23:50
    top-route      23:55   global route and its repair 00:17, detailed route 01:42
    top-eco        01:43
    top-final      01:53

Placement and tree
------------------

Placement's repair, aiming at 0.224 ns, found 1,474 slew violations and inserted 2,804
buffers on 1,362 nets. At the tree stage (``4_cts_timing.txt``): setup +0.3 ps at SS, hold
+4.8 ps at FF; the flat clock arrivals of the tree report, 586.4 to 631.7 ps at the top's
registers at SS (skew 45.3 ps) and insertion 410.3 ps at FF.

Global route
------------

Global routing converged with no overflow after 40 of its 50 extra iterations (14 in run
top-route-11): 841,993 um, 306,296 vias. Its repair found 545 slew violations (684 buffers on
455 nets, 161 cells resized), resized 418 cells (398 threshold-voltage swaps), inserted 11
buffers for setup and ended at +10.5 ps against its 40 ps aim (RSZ-0062, five endpoints at
clock-gate enables of the input router), and inserted 183 hold buffers (+5.0 ps at FF).

The repeater step (``5_1_grt_slew.txt``) found four nets over 0.24 ns on global route's
parasitics (0.251 to 0.308 ns; three of them cross the inner corner of the L) and left none
after one buffer each.

Detailed route
--------------

::

    iteration       0       1       2     3    4    5    6   7   8   9
    violations 12,846   1,923   1,503   104   62   42   42   3   3   0

No violation after ten iterations, 1 hour 24 minutes on fourteen threads (with a CI trial
beside it for 25 minutes); 766,493 um of wire and 393,964 vias.

ECO stage
---------

On the stage's extraction (``5_eco_before.txt``)::

    slow setup -71.4 ps (19 endpoints)   slow hold -1.3 ps (3)
    fast setup +268.3 ps                 fast hold -14.7 ps (60)

The swaps (``5_eco_swaps.txt``: 56 for setup, 13 launch-clock moves, 95 for hold, 6 for
slew, one undone) brought it to setup +10.2 ps at SS and hold +1.7 ps at FF. The repeater
step then found three data nets over 0.31 ns and one clock leaf of ``hclk`` over 0.055 ns at
TT (``5_eco_slew.txt``: four buffers, none in the corner keep-out) and put two BUFx2 R in
front of ``u_engine0/rst_n``, whose removal slack at FF was 4.4 ps (18.3 ps after). The 11
nets that they split were routed with the other 31,132 held: no violation after the first
pass. After the second extraction and six more swaps (``5_eco_swaps_2.txt``)::

    slow setup +10.2 ps   slow hold +6.2 ps   fast hold +2.4 ps

Sign-off of this layout is run top-signoff-15.
