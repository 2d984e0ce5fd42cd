top-signoff-1
=============

``signoff run signoff/xhd_top.toml --only`` every check but drc, coverage and mutants, on eleven
cores (patience 2), on the final layout of run top-route-6 as its ECO and final stages left
it at commit c987172, with the pending list of commit b376903; then the project's scan and
measurement scripts on the same layout. The run took 30 minutes. drc was left out because at
about 750 windows it takes hours; coverage and mutants judge the RTL, which has not changed
since their runs at commit 893ede7. The verdict of an ``--only`` run is PARTIAL and signs
nothing off.

Verdict
-------

::

    SIGNOFF PARTIAL xhd_top (not signed off): 18 passed; open: crossings, ir, slack, clocks,
    electrical, constrained, levels, goals, record; not applicable: frozen, antenna, rebuilt,
    faults; not run: coverage, mutants, drc

Every failing item is on the pending list with its figure. The checks and their times in
seconds: lock, design (94), bench (113), gatesim (348), size (54), equiv (113), rtl (896),
structure (80), placement (69), macros (282), grid (197), routing (1,596), power (892), lvs
(1,236), corners (292), parasitics (289), sdc (825) and exceptions (767) pass.

Excerpts of the failing items::

    slack        setup/func/SS: -0.007296 ns, u_dispatch.held[8]$_SDFF_PP0_/QN to
                 u_dispatch.command[4].word[36]$_DFFE_PP_/D; 3 of 13692 endpoints miss
                 hold/func/FF and hold/shift/FF: -0.000986 ns, u_dispatch.command[4].word[10]
                 $_DFFE_PP_/QN to u_merge.lane[5].u_lane.second_status[0]$_DFF_P_/SI;
                 3 of 13685 endpoints miss
    ir           drop/VDD: 3.3914 % (at most 1.6), 23.7 mV at u_engine0 (115.02, 115.377)
                 drop/VSS: 3.326 % (at most 1.6), 23.3 mV at u_engine2 (595.02, 114.993)
                 static, with ideal supplies at the 2,106 VDD and 1,836 VSS points of
                 power.sources
    electrical   slew at SS: 80 pins over; worst clkload409/A 0.4904 ns (at most 0.32)
                 slew at TT and FF: 10 pins over; worst clkload409/A 0.48 ns
                 port_buffers: scan_out[25] meets logic with no buffer or pad between
    clocks       slew/func/TT and slew/shift/TT: 77.634 ps (at most 60),
                 u_dispatch.command[5].word[0]$_DFFE_PP_/CLK; 15 of 6462 pins over
    constrained  endpoints/func and endpoints/shift: 24 endpoints are unconstrained:
                 scan_out[0], scan_out[10], ... (the ports that the engines drive)
    crossings    unlisted/func: 48 crossings, scan_in[*] (asynchronous) to
                 u_engine*.scan_in (clk) and u_engine*.scan_out (asynchronous) to scan_out
    levels       xhd_engine: its own whole run fails (ir, run engine-signoff-2)
    goals        bench_bytes_per_cycle: 14.93 (at least 15)
    record       runs/signoff.csv has no row for xhd_top

Figures: wire 697.8 mm, 333,727 vias, power 898.9 mW (each engine counted with the 148.1 mW
of its own run), 28,061 timed endpoints, 14 exceptions over 616 endpoints.

An earlier run of the same checks on the layout that the first ECO stage had written after
extraction failed routing (26,332 violations, 19,067 of them minimum area on M2, no wire with
a patch) and lvs (three M2 shapes of the database missing from the GDS). Both pass on this
layout.

Scan and measurements
---------------------

``make scan-shift-top scan-xcheck-top`` on the flow's final netlists: a pattern shifted
through all 28 chains (the engines' 24 and the top's four, 1,886, 1,886, 1,885 and 803
flops) and the four-state check after reset both pass.

``make measure MEASURE_STAGE=flow`` (both levels' final databases, netlists and the flow's
SPEF; flat sessions in func and shift at SS and FF):

::

    utilization PASS engine utilization 54.1% (at least 52%)
    channels PASS 5 channels, widest 10.04 um (at most 12 um)
    slvt_share PASS SLVT xhd_engine 22.1%, xhd_top 3.9% (at most 32%)
    hold_buffers PASS hold buffers xhd_engine 6.5%, xhd_top 3.9% of cell area (under 10%)
    flat_timing MISS flat setup -7.3 ps (func-SS), hold -1.2 ps (func-FF)
    clock_insertion MISS insertion 657.9 ps (at most 600), skew 172.9 ps (at most 100)
    engine_latency PASS published latency off by -11.3 ps at worst (FF u_engine1, at most 25)
    clock_report MISS clock report at SS and FF, budgets at SS: trunk 260.0 ps,
      engine 300.0 ps, engine skew 40.0 ps

From the clock report at SS (late arrival from the clk port, ps; "ahead" is an SRAM group's
lead over its neighbouring flops)::

    group                     sinks      min     mean      max     skew      pin    ahead
    top                        5659    485.1    576.5    623.2    138.2
    u_engine0                  3959    558.6    591.6    657.9     99.3    312.7
    u_engine0/flops            3940    577.7    591.6    626.4     48.7    312.7
    u_engine0/channel0            4    558.6    607.6    657.9     99.3    312.7    -16.0
    u_engine0/channel1            4    579.1    584.3    597.5     18.5    312.7      7.3
    u_engine3                  3959    485.5    519.2    584.8     99.3    246.4

The top's own registers span 138.2 ps at SS on extracted parasitics, against 97.7 ps in
the flow's estimate after the tree, and the engines' clk pins arrive from 246.4 to 312.7 ps.
On sign-off's own layout and SPEF (the measurement's default) the flat sessions stop: in the
engine's SPEF from sign-off the names do not match the netlist that sign-off writes (29,256
drivers unannotated when the engine is read alone), so those figures come from the flow's
extraction instead.

Next
----

- A repair after routing that keeps the routed wires (slack, slew, scan_out[25]).
- The top's IR drop, worst at the engines' centres.
- Views of the engine's shift mode, for the scan ports (constrained, crossings).
- Clock: the top's tree after routing, the engines' channel-0 SRAMs, the trunk to the far
  engines.
- drc on the top, and then one whole run with ``--record``.
