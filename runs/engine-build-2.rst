engine-build-2
==============

The engine from synthesis to its views on a replaced machine, whose build folder started
empty: ``make engine-final``, ``engine-eco``, ``engine-slew`` and ``engine-views`` one after
another in a checkout of commit bd5539f, on eight threads (the views' six corner sessions on
two threads each). The engine's stage inputs are those of run engine-slew-1 but for the
views' script (recovery and removal checks at ``rst_n``, run view-removal-1).

Stages and times
----------------

The saved databases were written at these times (UTC), beside the trial top of run
top-grt-1 on four threads and a CI trial for 25 minutes::

    1_synth.odb        21:22
    3_place.odb        21:29
    4_cts.odb          21:34
    5_1_grt.odb        21:40
    5_2_route.odb      22:29
    routed.odb         22:33   (engine-final: fill, final report and GDS)
    eco.odb            23:24   (engine-eco: scan_out gates, 4 hold buffers, 33,300 nets routed again)
    final.odb          23:32   (engine-slew: one buffer, its two nets routed with the others held)
    views              23:33

Two hours and twelve minutes from an empty folder to the views, against about four and a half
hours for run engine-build-1 on the earlier machine.

Same layout as engine-slew-1
----------------------------

Every routing step repeated the violation counts of runs engine-build-1 and engine-slew-1
iteration by iteration::

    detailed route     11,986  2,245  1,695  73  14  8  7  7  0
    ECO, all nets      12,146  2,113  1,471  43   2  2  0
    slew stage         1 violation after pass 1, 26 held nets released, none after pass 2

The slew stage put its one buffer on the same net (``FLW-0138``: one buffer, two nets lose
their wires). The engine's sign-off of this build is run engine-signoff-6.

Slew at global route against the routed extraction
--------------------------------------------------

This build's global-route database (``5_1_grt.odb``, its parasitics estimated from the global
routes) and its routed final database with the flow's extraction (``6_final.spef``, before the
ECO stage) were read in two scratch sessions at the slow and fast corners, and every pin's
worst slew over 100 ps compared where both list it::

    pins over (extracted)   pins   extracted / global route
                                   median   90th percentile   largest
    150 ps                  12,876  0.98      1.15            1.67
    200 ps                   1,403  1.08      1.32            1.67
    250 ps                     179  1.09      1.19            1.47

The worst pin, ``u_copy_unit/_7692_/A``, read 327.2 ps at global route and 355.4 ps
extracted: the net that the slew stage buffers. These ratios set the top's slew aims at
placement, global route and its repeaters (commit f1d04ef). The scratch scripts are not in the
repository.
