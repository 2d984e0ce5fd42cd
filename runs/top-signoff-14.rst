top-signoff-14
==============

The whole sign-off of the top of run top-eco-swap-4 with the engine of run engine-slew-1
(``signoff run signoff/xhd_top.toml --record -j 12``, in a clone of f5685bc with the
engine's build and sign-off folders linked in from the clone of top-signoff-13, beside a
CI trial for its first 27 minutes), and the hand-off views, reset check and flat
measurements of the same layout.

Sign-off
--------

Checks in the order they ended::

    N/A   rebuilt, lock (no lock in the clone), frozen, antenna
    PASS  size, structure, design, placement, bench, equiv, coverage, grid, crossings,
          macros, parasitics
    FAIL  electrical   7 of 13 items passed, 454 s
          slew/func/SS: 152 pins over; worst _22795_/A 0.4912 ns (at most 0.32)
          slew/func/TT: 89 pins over; worst _22788_/A 0.4867 ns
          slew/func/FF: 85 pins over; worst _22788_/A 0.4869 ns
          (the same in shift)
    PASS  slack        36 of 36 items passed, 460 s
    PASS  corners, gatesim, constrained, clocks, exceptions, power, sdc, rtl, mutants
    PASS  ir           2 of 2 items passed, 1761 s
    PASS  routing      6 of 6 items passed, 1871 s
    PASS  lvs          7 of 7 items passed, 1965 s

Slack by corner, func mode (``timing/func/*/sta.tsv``)::

    SS   setup +13.3 ps (u_engine5/in_data[3])       hold +9.0 ps
    TT   setup +216.2 ps                             hold +6.4 ps
    FF   setup +290.4 ps                             hold +2.7 ps (u_input_router.skid[1].word[196])

Static IR drop: VDD 11.0 mV (1.57%), VSS 9.26 mV (1.32%), against 1.6%.

The pins over the slew limit are the loads of long wires in the strips, driven by
placement buffers (``_22795_/A`` and ``_22788_/A`` at the end of wires of about 180 and
200 um up the upright strip from drivers at x 248 um, by the repeaters' report of
top-eco-swap-3), which the ECO stage's repeaters served in run top-eco-swap-3;
with the repeaters off the swaps (245 of them for slew) bring the count down but not to
zero. The flow's own check had judged data pins over 0.31 ns at any corner.

The 154 pins over the limit at some corner belong to 90 nets (read from the three SS, TT
and FF slew reports and the final database): 52 are driven by cells already at SL (40 of
them BUFx3), 32 are ``out_data`` nets driven by their BUFx2 R output buffers up to 70 um
from the ports, and 6 are engine outputs into the output merge's lanes; 41 of the 90 have a
routed shape at the inner corner of the L (253 to 279 um by 259 to 279 um), the 32 output
nets among them.

Then::

    PASS  drc          3 of 3 items passed, 6323 s
          (the deck on 1,402 of the die's 7,008 windows; 608,422 markers in 19 rules
          that stock blocks break too, not judged)
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults, record (15 figures written to runs/signoff.csv, not compared)

    SIGNOFF FAIL xhd_top (not signed off): 27 passed; failed: electrical;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone had no lock beside it, so its lock check reads N/A. The throughput goals are the
limits' figures at the copy width of 8 (at least 12 and 2.0 bytes a cycle), met at 14.93
and 2.585. drc's windows ran at about 7 a minute while the CI trial and the measurements shared the machine and up to 28 a
minute after; the whole run took 1 hour 46 minutes.

Hand-off views and reset check
------------------------------

``make views-engine`` (14 views) and ``make views-top`` (9 views): every view built, every
check passed, among them the GDS check (six ``xhd_engine`` with 132,473 standard cells each,
as the engine's own GDS). ``make scan-xcheck-top``: XCHECK PASS, 585 output checks in the
last reset cycle and 64 cycles after it.

Flat measurements
-----------------

``make measure MEASURE_STAGE=flow``: both netlists with the flow's SPEF of each level and
the SRAM derates of the engine's own sign-off (estimates wherever a path can pass through
an SRAM arc)::

    flat_timing     MISS setup +6.2 ps (func-SS), hold -36.3 ps (func-FF, 4 endpoints)
    view_flat       MISS views more optimistic than flat: SS setup +23.9 ps at
                    u_engine4/out_data[117], SS hold +29.2 ps at u_engine3/in_ready,
                    FF hold +18.2 ps at u_engine3/cmd_ready
    utilization     PASS 54.0%
    channels        PASS widest 10.04 um
    slvt_share      PASS engine 23.2%, top 3.2%
    hold_buffers    PASS engine 5.8%, top 3.9% of cell area
    clock_insertion MISS 698.6 ps (at most 600), skew 104.9 ps (at most 100); at FF 474.4
                    and 108.9 ps
    engine_latency  PASS published latency off by +6.3 ps at worst (SS, u_engine5)
    clock_report    MISS trunk to u_engine1 350.3 ps (280), port to sink in u_engine5
                    346.0 ps (300), skew in u_engine3 with its SRAMs 53.7 ps (40)

The flat hold misses are the removal checks at the reset synchronizers of ``u_engine1``
(-36.3 ps, both stages) and ``u_engine0`` (-5.2 ps), launched by
``u_core_reset.u_reset_sync.stage2``: the engine's views give ``rst_n`` a recovery check
only. ``signoff/pending`` holds each miss with these figures.
