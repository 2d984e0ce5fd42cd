engine-signoff-6
================

``signoff run signoff/xhd_engine.toml -j 8`` on the engine of run engine-build-2 (commit
bd5539f, the layout of engine-slew-1 built again from an empty build folder), beside the top's
placement on four threads. It took 14 minutes (drc 773 s, the longest check).

It ends in SIGNOFF PASS: 29 checks passed, not applicable frozen, antenna, rebuilt, levels
and faults; ``record`` passed its 16 items, so the figures equal those in ``signoff.csv``.

Figures (``build/signoff/xhd_engine/report.json``)::

    setup  +6.2 ps at SS, +184.5 ps at TT, +239.8 ps at FF (func; paths through the SRAMs'
           typical-only arcs make these estimates)
    hold   +4.1 ps at SS, +5.7 ps at TT, +6.5 ps at FF
    IR     0.325% (2.27 mV)
    utilization 54.0%, 32,273 placed cells, 402,041 um of wire, router and DRC violations 0
    mutants 90% (control 95%), lines and branches 100%
    clk arrival at the registers 299.2 ps at SS

These are the figures of run engine-slew-1, whose layout this build repeats (engine-build-2).
