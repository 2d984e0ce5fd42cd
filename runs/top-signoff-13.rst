top-signoff-13
==============

Sign-off of the top of run top-eco-swap-3 (``make top-final`` of commit f5685bc, stamped,
16 minutes) with the engine of run engine-slew-1, in the clean clone of that run moved to
f5685bc, and the project's flat measurements on the flow's final databases.

Sign-off
--------

``signoff run signoff/xhd_top.toml --record -j 12``, stopped after 18 checks, since slack
and electrical had failed and drc would have taken about two hours more; no figure was
recorded. What had ended::

    N/A   frozen, rebuilt, lock (no lock in the clone), antenna
    PASS  size, placement, structure, equiv, design, bench, coverage, grid, crossings,
          macros, parasitics, corners
    FAIL  electrical   7 of 13 items passed
          slew/func/SS: 46 pins over; worst output486/Y 0.4074 ns (at most 0.32)
          slew/func/TT: 11 pins over; worst clock_clk_h1_1/A 0.3568 ns
          slew/func/FF: 14 pins over; worst clock_clk_h1_1/A 0.3699 ns
          (the same in shift)
    FAIL  slack        34 of 36 items passed
          hold/func/FF: -0.004965 ns, in_data[196] to
          u_input_router.skid[1].word[196]$_DFF_P_/D; 19 of 13,672 endpoints miss, by
          0.04015 ns in all (the same in shift)

The flow's own extraction had read setup +11.4 ps and hold +3.0 ps, with no pin over
0.31 ns. The pins over the limit are the ``out_data`` output buffers (BUFx2 R at 260 to
331 um by 247 to 275 um, along the lower strip, whose ports are on the notch's upright
edge) and the seven first buffers of the H-tree (``clock_clk_h1_1`` to ``h7_1`` at 304 to
335 um, fed by ``clock_registers_clk`` at 259.6, 273.2 um): every one of these nets runs
through the inner corner of the L, where the ECO stage left its 94 routing violations.
Sign-off's slews on them are 90 ps above the flow's (``clock_clk_h3_1/A``: 268 ps at SS
in the flow, 356 ps at TT in sign-off). That the shorts at the corner cause the difference
is a reading, not yet shown by a run.

A second run of the remaining layout checks (``--only routing,ir,power,lvs,clocks,levels,
goals -j 8 --out build/signoff/xhd_top-13b``) was stopped before any check ended, for the
layout of run top-eco-swap-4.

``make views-top`` built its 9 views; its GDS check failed because the clone's engine
views were still those of engine-build-1 (the merged engine against the engine's own GDS);
``make views-engine`` then built all 14 engine views with every check passing.

Flat timing (``make measure MEASURE_STAGE=flow``)
--------------------------------------------------

Both netlists with the flow's SPEF of each level, with the SRAM derates of the engine's own
sign-off (``constraints/sram_derates.sdc``); estimates wherever a path can pass through an
SRAM arc::

    func-SS setup  +6.2 ps, 0 failing   (u_input_router lane 4 to u_engine4's skid register)
    func-SS hold   +4.1 ps
    func-FF setup  +213.0 ps
    func-FF hold   -30.3 ps, 2 failing, -60.6 ps in all
    shift-SS hold  +4.1 ps, shift-FF hold +1.2 ps

The two misses are removal checks at ``u_engine1``'s reset synchronizer
(``u_reset_sync/stage1`` and ``stage2``, RESETN), launched by
``u_core_reset.u_reset_sync.stage2`` at 343 ps and captured at 465 ps inside the engine;
the same path into ``u_engine0`` has +5.6 ps. The engine's timing views give ``rst_n`` a
recovery check only (``setup_rising``), no removal check, so the top's own timing and
repair do not see this path. The paths from the top into the engines' input registers,
which missed by 10.7 ps at the tree stage, now pass (+5.5 ps the worst crossing at FF).
Utilization 54.0%, channels 10.04 um, SLVT 23.2% (engine) and 3.1% (top), hold buffers
5.8% and 3.9% of cell area: all pass.
