top-signoff-15
==============

The whole sign-off of the top of run top-route-12 with the engine of run engine-build-2
(``signoff run signoff/xhd_top.toml --record -j 12``, from the project's root at commit
fbb67c0, whose flow files are those of f1d04ef that built the layout; the engine's sign-off
folder is that of engine-signoff-6), and the flat measurements, shift, reset and hand-off
checks of the same layouts. A first start of the run from the clone that built the layout
was stopped after two minutes, because that clone had no lock to compare.

Sign-off
--------

Checks in the order they ended::

    N/A   frozen, rebuilt, antenna
    PASS  lock, size, placement, design, structure, equiv, bench, coverage, grid, crossings,
          macros, parasitics
    PASS  electrical   13 of 13 items passed, 435 s
    PASS  corners
    FAIL  slack        35 of 39 items passed, 460 s
          hold/func/TT: -0.000724 ns, scan_in[25] to u_merge.lane[2].u_lane.second_data[87]/SI;
          1 of 13672 endpoints
          hold/func/FF: -0.020917 ns, scan_in[11] to u_engine2/scan_in[3]; 5 of 13672
          endpoints miss, by 0.06247 ns in all
          (the same in shift)
    PASS  gatesim, power, constrained, clocks, exceptions, sdc
    PASS  mutants      2 of 2 items passed, 869 s (survivors 10, 21, 23, control 106)
    PASS  rtl, routing, lvs
    PASS  ir           2 of 2 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 3716 s
    PASS  levels, goals
    N/A   faults, record (15 figures written to runs/signoff.csv, not compared)

    SIGNOFF FAIL xhd_top (not signed off): 28 passed; failed: slack

The run took 1 hour 2 minutes.

Slack by corner, func mode (``timing/func/*/sta.tsv``)::

    SS   setup +10.2 ps (u_engine5/in_data[62])          hold +6.2 ps
    TT   setup +219.8 ps                                 hold -0.7 ps (scan_in[25])
    FF   setup +309.1 ps                                 hold -20.9 ps (u_engine2/scan_in[3])

The recovery and removal checks at the engines' ``rst_n`` pass at every corner. Static IR
drop: VDD 11.0 mV (1.57%), VSS 9.40 mV (1.34%), against 1.6%. No pin is over the slew limit
in any mode or corner.

The hold misses are input-port paths: ``scan_in[8]`` to ``scan_in[11]`` each reach
``u_engine2``'s ``scan_in`` pins through one BUFx2 R input buffer (0.393 ns of arrival
against 0.414 ns required at FF on the worst, whose required time holds the engine view's
178.2 ps of hold at that pin), and ``scan_in[25]`` reaches a scan flop of ``u_merge``. The
ECO stage's own extraction read hold +2.4 ps at FF on this layout, so its swaps did not
take these paths up.

Flat measurements (``make measure``, sign-off's parasitics of both levels)
--------------------------------------------------------------------------

::

    flat_timing     PASS  setup +6.2 ps (func-SS), hold +1.9 ps (func-FF)
    utilization     PASS  engine 54.0%
    channels        PASS  widest 10.04 um
    slvt_share      PASS  engine 23.2%, top 2.5%
    hold_buffers    PASS  engine 5.8%, top 2.7% of cell area
    engine_latency  PASS  published latency off by +6.5 ps at worst (u_engine0, SS)
    view_flat       MISS  view minus flat: SS setup +18.7 ps (u_engine5/out_data[27]), SS hold
                          +29.2 ps (u_engine3/in_ready), FF hold +18.2 ps (u_engine3/cmd_ready)
    clock_insertion MISS  insertion 676.9 ps (at most 600), skew 91.4 ps at SS; 492.6 and
                          137.7 ps at FF
    clock_report    MISS  trunk to u_engine1 331.7 ps (280), port to sink in u_engine0 346.2 ps
                          (300), skew in u_engine5 53.6 ps with its SRAM pins (40)

Flat hold passes at FF (+1.9 ps) where the top's sign-off, with the engine's timing view,
fails; whether the flat sessions time the ``scan_in`` paths into the engine's scan flops as
the view's hold arcs at its ``scan_in`` pins do was not checked. The top's sign-off judges
with the views, so the misses stand.

Shift, reset and hand-off checks
--------------------------------

``make scan-shift-top``: scan shift PASS, 28 chains. ``make scan-xcheck-top``: XCHECK PASS,
585 output checks. ``make views``: all 14 engine views and all 9 top
views built, every check passing (the engine's Liberty with recovery and removal at
``rst_n``; the top's GDS with six engines as the engine's own GDS).
