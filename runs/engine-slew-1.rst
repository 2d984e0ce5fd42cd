engine-slew-1
=============

The engine's slew stage (``make engine-slew``, ``flow/scripts/engine_slew.tcl``) on the ECO
database of run engine-build-1, then its views and its sign-off, in a work tree of the
project at commits 360853f (first try) and 2d99ec6 (second try, the stage's extraction in a
session of its own), on four threads. The engine's earlier stages were not run again: the ECO
stage's database is engine-build-1's, copied as ``build/xhd_engine/eco.odb``.

First try: the router's patches lost
------------------------------------

The first version of the stage extracted the database in the session that then edits and
writes it. The stage itself ran cleanly (19 minutes): one BUFx6f for 12 loads of net3915,
two nets rerouted, 26 held nets released after the first routing pass and no violation after
the second, and the final report read no pin over the slew limit (worst slack +27.2 ps) and
setup +6.24 ps. Sign-off's ``routing`` check then failed on 15,488 Min_Area markers on M2
and 4,000 more on M2 to M6, and ``lvs`` on two wires missing from the GDS. A comparison of
the wires of every signal net between the ECO's database and the new one found 34,291 of
34,307 nets changed and the router's patches (rectangles in the wires) down from 54,616 to
44: ``extract_parasitics`` drops them from the database in memory, which the top's ECO
scripts already avoid by extracting in a session that writes nothing. The sign-off run was
stopped. The stage now extracts in ``engine_slew_extract.tcl``, a session of its own.

Second try
----------

The stage took 19 minutes 40 seconds::

    # engine_slew: data pins over 0.300 ns at SS or FF
    net3915: BUFx6f_ASAP7_75t_L u_copy_unit/engine_slew10102 at 136.47 108.69 for 12 loads (...); driver place3916/Y at 136.47 161.06
    placed u_copy_unit/engine_slew10102 BUFx6f_ASAP7_75t_L at 136.46 108.81
    reroute net3915
    reroute u_copy_unit/engine_slew_net10100
    [INFO FLW-0090] eco_route: 1 violations after pass 1, 26 held nets released (26 within the margin)
    [INFO FLW-0096] eco_route: no violation after pass 2

The final report: setup +6.24 ps at SS, no pin over the slew limit (worst slew slack
+27.3 ps). The same comparison of wires now finds 25 nets with other wires, all among the 27
that were routed again (the split net and the 26 released ones; the new net is in the new
database only), and 54,598 patches.

The views of the stage's database (``make engine-views`` on one thread a session, 8 minutes)
differ from those of engine-build-1 only in the numbers of their tables, by at most
0.0069 (ps or fF) over the 6,088 values of each corner, and in the area (27,365.705 against
27,365.559 um2); the abstract, the latency file and the clock range file are byte for byte
the same.

Sign-off
--------

``signoff run signoff/xhd_engine.toml -j 8`` on the stage's database and views, at 2d99ec6
with the pending row for the engine's slew taken out (28 minutes, beside the top's detailed
routing on fourteen threads)::

    PASS  electrical   13 of 13 items passed, 155 s
    PASS  slack        42 of 42 items passed, 160 s
            note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
    PASS  lvs          7 of 7 items passed, 381 s
    PASS  clocks       10 of 10 items passed, 470 s
    PASS  routing      6 of 6 items passed, 775 s
    PASS  ir           2 of 2 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 1669 s
            note: the deck ran on 106 of the die's 529 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1699 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS xhd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures: setup +6.2 ps at SS (+184.5 ps at TT, +239.8 ps at FF), hold +4.1 ps at SS and
+6.5 ps at FF, static IR drop 2.27 mV (0.325%), clock skew 42.1 ps, published latency
299 ps, clock slew 36.3 ps, utilization 54.0%, 402,041 um of wire, mutants 90% (control
95%; survivors 17, 25, 28 and control 103, as before). ``lock`` is not applicable only
because the work tree lies outside the folder that holds the locked limits; it is judged in
CI. ``runs/signoff.csv`` now holds this run's figures (four changed by under 1%).

Hand-off and the project's own checks
-------------------------------------

In the same work tree, after sign-off::

    make views-engine          xhd_engine views: 14 of 14 built, every check passes
    make scan-xcheck-engine    XCHECK PASS, 325 output checks in the last reset cycle and 64 cycles after it
    make scan-shift-engine     scan shift: PASS, 4 chains
    make engine-clock-shares   MISS  engine slow: flops and SRAMs 269.0 to 313.0 ps, spread 44.0 ps (at most 40)
                               MISS  engine fast: flops and SRAMs 182.0 to 231.0 ps, spread 49.0 ps (at most 40)
                               MISS  engine slow: port to latest sink 313.0 ps (at most 300)

The clock is the same as engine-build-1's (the stage touches no clock net), so the clock
shares miss as they did there.
