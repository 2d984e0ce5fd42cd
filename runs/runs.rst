Runs
====

Every run that decided something, newest last. Slacks are at SS (0.63 V, 100 C) with 5% OCV
and 35 ps setup uncertainty, as the flow's own timing reports give them: on ideal clocks and
placement parasitics up to placement, on the built tree after it, and on extracted parasitics
where marked. Sign-off runs give sign-off's own figures. Hold is at FF with 8 ps uncertainty. Overflow is
the global router's total, in gcell units, from a trial global route of the placed database.
DRC counts are not available before routing.

Every SS and FF slack in this table and in the run records is an estimate wherever its paths
can pass through an SRAM arc, since the kit's SRAMs have a typical view only, which every
corner loads with a 10% derate (specification, section "Timing corners and margins"). Flat
figures of runs before commit c4292c3 gave the SRAM arcs only the general 5%, less than the
engine's own sign-off did.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - engine-copy16-place
     - ``xhd_engine``
     - e3c8aab
     - detailed placement
     - -28.3
     - -217.9
     - -12.2
     - 3,460
     - not routed
     - 53.6% of 51,929 um2
   * - top-place-1
     - ``xhd_top``
     - e3c8aab
     - detailed placement
     - -56.5
     - n/a
     - not judged
     - not run
     - not routed
     - 3,629 um2 of cells in the strips
   * - engine-copy8-place
     - ``xhd_engine``
     - b65055d
     - detailed placement
     - +18.5
     - 0
     - -12.2
     - 1,218
     - not routed
     - 52.9% of 51,929 um2
   * - top-place-2
     - ``xhd_top``
     - b2c5f39
     - detailed placement
     - +0.9
     - 0
     - not judged
     - not run
     - not routed
     - 3,803 um2 of cells in the strips
   * - engine-route-1
     - ``xhd_engine``
     - 6f5af5e (RTL), 2cc9111 (flow)
     - routed, GDS, views
     - +1.4 (extracted)
     - 0
     - -0.24 (extracted)
     - 0
     - 0 router violations
     - 54.1% of 51,929 um2
   * - top-cts-1
     - ``xhd_top``
     - e3c8aab (RTL), 42f5903 (flow)
     - clock tree
     - -126.2
     - -524
     - +4.8
     - 25,945, not converging
     - not routed
     - development engine views
   * - top-route-1
     - ``xhd_top``
     - e3c8aab (RTL), 42f5903 (flow)
     - global route, stopped
     - -804.8
     - -35,543
     - 0.0
     - 2,521 at iteration 20
     - not routed
     - density 0.25, development engine views
   * - engine-signoff-1
     - ``xhd_engine``
     - 6f5af5e (RTL), 2cc9111 (flow)
     - full sign-off
     - +1.2
     - 0
     - -0.42
     - 0
     - 0 (kit deck)
     - 54.1%, FAIL on electrical, slack and ir
   * - top-route-2
     - ``xhd_top``
     - 893ede7
     - global route; repair stopped
     - -72 to -210 (repair not ended)
     - -26,542 (during repair)
     - +5.0 (after the tree)
     - 0
     - not routed
     - 45 um strip, routed engine views
   * - engine-eco-1
     - ``xhd_engine``
     - 6f5af5e (RTL), fc11a38 (flow)
     - ECO, every signal net rerouted, GDS, views
     - +13.6 (flow)
     - 0
     - 0 violations (flow)
     - 0
     - 0 router violations
     - scan_out gated and buffered, 7 hold buffers
   * - top-route-3
     - ``xhd_top``
     - 893ede7 (RTL), fc11a38 (flow)
     - detailed route, stopped
     - -161 (global route)
     - -443
     - -10.2 (global route)
     - 0
     - 15,346 after iteration 1
     - SLVT clock buffers
   * - top-cts-2
     - ``xhd_top``
     - 893ede7 (RTL), engine pads before the last trunk buffer
     - clock tree
     - -6.9
     - -11.5
     - +4.6
     - not routed
     - not routed
     - flat insertion 600 ps, skew 58/95 ps (estimates)
   * - top-route-4
     - ``xhd_top``
     - 893ede7 (RTL), 0c177d1 without its grid and clock-layer changes
     - global route with repair, stopped
     - -3.8 (global route)
     - n/a
     - -23.9 (global route, repair stopped)
     - 0
     - 11,679 after iteration 1 (trial session)
     - port rows spread along the notch edges
   * - top-route-5
     - ``xhd_top``
     - 893ede7 (RTL), 0c177d1 (flow)
     - detailed route, not finished
     - +1.4 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - 9,908 after iteration 1
     - shallow M5-M8 stacks, clocks on M5 to M7
   * - top-route-6
     - ``xhd_top``
     - 893ede7 (RTL), 2ac9b5d (flow to routing), c987172 (ECO and final)
     - GDS
     - -7.3 (extracted)
     - -20.4
     - -1.0 (extracted)
     - 0
     - 0 (router)
     - vertical port row cleared; ECO repair off
   * - top-signoff-1
     - ``xhd_top``
     - c987172 (layout), b376903 (pending list)
     - sign-off without drc, coverage and mutants
     - -7.3
     - -20.4
     - -1.0
     - 0
     - drc not run
     - PARTIAL: routing and lvs pass; slack, ir, electrical, clocks, constrained, crossings open
   * - top-drc-1
     - ``xhd_top``
     - c987172 (layout)
     - sign-off's drc alone
     - n/a
     - n/a
     - n/a
     - 0
     - 0 on 1,402 of 7,008 windows
     - PARTIAL: drc passes
   * - top-signoff-2
     - ``xhd_top``
     - c987172 (layout), engine views of this commit
     - sign-off without drc, coverage and mutants
     - -7.3
     - -20.4
     - -1.0
     - 0
     - drc in top-drc-1
     - FAIL: constrained only on its stale pending rows; slack, ir, electrical, clocks open
   * - top-eco-repair-1
     - ``xhd_top``
     - 9c7316a (repair stage), on the layout of top-route-6
     - repair stage, second routing pass
     - +12.4 (flow's extraction, before routing)
     - n/a
     - +4.0 (flow's extraction, before routing)
     - 0
     - 31 after the first pass, 44 after the second pass's first iteration (router)
     - not finished; not judged by sign-off
   * - top-eco-repair-2
     - ``xhd_top``
     - 48efb01 (routing passes), on the edits of top-eco-repair-1
     - repair stage routed (five passes), final stage
     - -168.9 (final report)
     - -503.3
     - -3.1
     - n/a
     - 0 after the fifth pass (router)
     - repair ran without the dont-use list; not the build's layout
   * - top-signoff-3
     - ``xhd_top``
     - 48efb01 (layout of top-eco-repair-2)
     - sign-off without drc, coverage and mutants
     - -159.8
     - -492.9
     - -3.1
     - n/a
     - drc not run
     - FAIL: clocks and record only on stale pending rows, electrical (slew, capacitance); slack, ir (1.82%) open
   * - top-eco-repair-3
     - ``xhd_top``
     - 83329fd (repair stage), passes two to five with the loop of 412ff80, on the layout of top-route-6
     - repair stage routed (five passes), final stage
     - -34.1 (final report)
     - -800.3
     - -3.6
     - n/a
     - 0 after the fifth pass (router)
     - repair with the dont-use list; setup worse than the unrepaired layout, so not the build's; files lost with the machine
   * - top-ir-1
     - ``xhd_top``
     - 48efb01 (layout of top-eco-repair-2), M8 and M9 straps widened to 2.0 um by hand
     - sign-off's ir alone (exploratory)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - IR 1.6627% VDD, 1.6073% VSS; files lost with the machine
   * - engine-signoff-3
     - ``xhd_engine``
     - e738852 (build from an empty folder), 5acd021 (sign-off)
     - full sign-off with ``--record``
     - +13.6
     - 0
     - +4.0
     - 0
     - 0
     - OPEN: ir only (0.456%, 0.434%)
   * - engine-signoff-4
     - ``xhd_engine``
     - 4f5c01f (build from an empty folder, M5 straps at 2.7 um), f1d5c47 (sign-off)
     - full sign-off with ``--record``
     - +28.3
     - 0
     - +5.3
     - 0
     - 0
     - FAIL: ir (VDD 0.412%) and slew (14 pins, 0.355 ns)
   * - top-route-7
     - ``xhd_top``
     - 4f5c01f (new grid and tree fixes; engine views from its tree stage up to routing)
     - final, GDS
     - -67.0 (extracted)
     - -551.9
     - -9.7 (extracted)
     - 0
     - 0 (router)
     - 47%
   * - top-signoff-4
     - ``xhd_top``
     - f1d5c47, layout of top-route-7
     - sign-off without drc, coverage and mutants, in two partial runs; ``make measure``, scan
     - -67.0
     - n/a
     - -9.7
     - n/a
     - n/a
     - IR 1.22%, within 1.6%; flat setup -223.9 ps

   * - top-signoff-5
     - ``xhd_top``
     - d7700c4, layout of top-route-7
     - whole sign-off with ``--record``
     - -67.0
     - -576.6
     - -9.7
     - n/a
     - 0 (drc on 1,402 of 7,008 windows)
     - FAIL only on the stale pending row of the record; IR 1.57%

   * - engine-signoff-5
     - ``xhd_engine``
     - d8599bb (build from an empty folder: clock cells off rail ends, slew margin, view input limits), 2b035cd (sign-off)
     - full sign-off with ``--record``
     - +8.2
     - 0
     - +3.5
     - 0
     - 0
     - PASS; IR VDD 0.342%, VSS 0.396%

   * - top-route-8
     - ``xhd_top``
     - 45c9101 (engine views of engine-signoff-5)
     - global route, stopped (GRT-0116)
     - -19.3 (tree)
     - -19.3 (tree)
     - +5.0 (tree)
     - 25 at the notch corner
     - not routed
     - n/a

   * - top-route-9
     - ``xhd_top``
     - 2b7a3fd and b5ebcac (notch edge at 261.63 um; engine views of engine-signoff-5)
     - final, GDS
     - +21.6 (extracted)
     - 0
     - -18.0 at SS, -9.9 at FF (extracted)
     - 0
     - 0 (router)
     - n/a
   * - top-signoff-6
     - ``xhd_top``
     - 3c09527, layout of top-route-9
     - sign-off of slack, electrical, clocks and levels
     - +21.6
     - 0
     - -18.0 at SS, -9.4 at FF
     - n/a
     - n/a
     - slew at 61 pins (SS); clock port skew 68.2 ps and clock slew 62.1 ps (new misses)

   * - top-signoff-7
     - ``xhd_top``
     - 2c46394, layout of top-route-9
     - whole sign-off with ``--record``
     - +21.6
     - 0
     - -18.0 at SS, -9.4 at FF
     - n/a
     - 0 (drc on 1,402 of 7,008 windows)
     - OPEN: slack (hold), clocks, electrical, goals; IR 1.57%

   * - top-eco-swap-1
     - ``xhd_top``
     - scripts of 7bba3ca before its last three steps, layout of top-route-9
     - ECO stage (threshold-voltage swaps, no wire changed), final, GDS
     - +30.0 (extracted)
     - 0
     - +7.7 at SS, -9.9 at FF (extracted)
     - n/a
     - 0 (router, unchanged)
     - 158 cells swapped
   * - top-signoff-8
     - ``xhd_top``
     - layout of top-eco-swap-1
     - sign-off of slack, electrical, clocks and levels
     - +30.0
     - 0
     - +7.7 at SS, +6.3 at TT, -1.8 at FF (2 endpoints)
     - n/a
     - n/a
     - port skew passes; slew at 12 pins (SS); clock slew 61.5 ps (TT)
   * - top-eco-swap-2
     - ``xhd_top``
     - 7bba3ca, layout of top-route-9
     - ECO stage (threshold-voltage swaps, no wire changed), final, GDS
     - +30.0 (extracted)
     - 0
     - +3.4 at SS, -9.9 at FF (3 input-port endpoints, extracted)
     - n/a
     - 0 (router, unchanged)
     - 184 cells swapped
   * - top-signoff-9
     - ``xhd_top``
     - 7bba3ca, layout of top-eco-swap-2
     - sign-off of slack, electrical, clocks and levels
     - +30.0
     - 0
     - +3.4 at SS, +6.3 at TT, +2.3 at FF
     - n/a
     - n/a
     - hold and port skew pass; slew at 12 pins (SS); clock slew 61.4 ps (TT)

   * - top-signoff-10
     - ``xhd_top``
     - 7bba3ca, layout of top-eco-swap-2
     - whole sign-off with ``--record``
     - +30.0
     - 0
     - +3.4 at SS, +6.3 at TT, +2.3 at FF
     - n/a
     - 0 (drc on 1,402 of 7,008 windows)
     - OPEN: clocks (clock slew at TT), electrical (slew), goals; slack passes; IR 1.571%
   * - top-eco-slew-1
     - ``xhd_top``
     - working tree of 46b62fc but one rule, layout of top-route-9
     - ECO stage with repeaters (stopped before its final stage)
     - +29.0 (extracted)
     - 0
     - +3.4 at SS, -10.0 at FF (3 input-port endpoints, extracted)
     - n/a
     - 0 after two routing passes
     - 23 repeaters; one pin left at 0.371 ns
   * - top-eco-slew-2
     - ``xhd_top``
     - 46b62fc, layout of top-route-9
     - ECO stage (swaps, 23 repeaters on 46 rerouted nets, second swaps), final, GDS
     - +28.0 (extracted)
     - 0
     - +3.4 at SS, -10.0 at FF (3 input-port endpoints, extracted)
     - n/a
     - 0 after two routing passes
     - no pin over the slew limit
   * - top-signoff-11
     - ``xhd_top``
     - 46b62fc, layout of top-eco-slew-2
     - sign-off of slack, electrical, clocks and levels
     - +28.0
     - 0
     - +3.4 at SS, +6.7 at TT, +2.2 at FF
     - n/a
     - n/a
     - slew (worst 0.310 ns) and clock slew (53.9 ps at TT) pass; levels needs the engine's record beside it
   * - top-signoff-12
     - ``xhd_top``
     - a271132, layout of top-eco-slew-2
     - whole sign-off with ``--record``
     - +28.0
     - 0
     - +3.4 at SS, +6.7 at TT, +2.2 at FF
     - n/a
     - 0 (drc on 1,402 of 7,008 windows)
     - OPEN: goals only (14.93 against the locked 15); 27 groups pass; IR 1.571%
   * - engine-clock-1
     - ``xhd_engine``
     - 12f71fc
     - tree stage (stock tree), diagnosis
     - +10.2
     - 0
     - +7.7
     - n/a
     - not routed
     - flops and SRAMs 337 to 432 ps at SS, spread 94.8 ps; published latency 275 ps
   * - engine-clock-2
     - ``xhd_engine``
     - e06ab2a
     - tree stage, new clock structure (five versions)
     - +8.8
     - 0
     - +5.7
     - n/a
     - not routed
     - spread 33.0 ps at SS and 31.1 ps at FF; published latency 304 ps, latest sink 316 ps
   * - top-clock-1
     - ``xhd_top``
     - e06ab2a
     - tree stage, one trunk chain per strip direction; flat tree-stage measurement
     - flat +0.1
     - n/a
     - flat -10.7
     - n/a
     - not routed
     - flat insertion 655.5 ps, skew 59.4 ps at SS and 120.8 ps at FF; tip pin 314 ps
   * - engine-clock-3
     - ``xhd_engine``
     - e06ab2a
     - global route of version 5 (detailed routing not finished in this record)
     - +8.4
     - 0
     - +9.8
     - 0
     - not routed
     - spread 65.1 ps at SS on global-route parasitics (33.0 ps at the tree stage)
   * - view-flat-1
     - both
     - a6cc2e5
     - tree stage, engine views against flat at every engine pin
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - inputs within 2 ps after the views' re-timing (were up to 66.3 ps optimistic); outputs up to 78.8 ps optimistic for hold
   * - port-check-1
     - both
     - 12f71fc, e06ab2a
     - port-register check at global placement (engine) and placement (top)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - engine passes (missed cmd_valid before 12f71fc); top 69 of 705 ports miss (AHB, out_ready, in_valid, scan)
   * - engine-clock-4
     - ``xhd_engine``
     - a6cc2e5
     - detailed routing and extraction, clock on M5 and M6
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - spread 38.0 ps at SS and FF on extracted wires (share 40); latest sink 320 ps (budget 300); published latency 303 ps
   * - top-router-1
     - ``xhd_top``
     - 5a603f7
     - detailed placement, stand-in engine views of a placed engine
     - +0.7
     - 0.0
     - not reported
     - n/a
     - n/a
     - 321,798 um2; the input buffer's new select +58.0 ps
   * - engine-build-1
     - ``xhd_engine``
     - c4292c3, moved to 8cbadf0 (same engine inputs)
     - sign-off after the ECO stage: SIGNOFF FAIL on slew (6 pins, pending) and the record
     - +6.3
     - 0.0
     - +4.1
     - 0
     - 0 (router)
     - 54.0% utilization; IR 0.325%; spread 44.0 ps SS, 49.0 ps FF; latest flop 313 ps; -28.1 ps before the ECO stage
   * - formal-mutants-1
     - both
     - b28b706
     - formal equivalence of the surviving mutants, engine port check in the top's runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top 10, 23, 106 and engine 17, 103 equivalent, engine 25 for landed bytes; top 21 and engine 28 undecided; port check fails on top 10, 21, 106
   * - top-route-10
     - ``xhd_top``
     - 162b7ff (placement of engine-build-1's top branch, engine views of engine-build-1)
     - tree stage; global route stopped, and three trials
     - +0.1 (tree)
     - 0 (tree)
     - +4.9 (tree)
     - 5,429 at the 35th extra iteration; 0 after 14 with the adjustments of 1ecd7f6
     - not routed
     - n/a
   * - engine-slew-1
     - ``xhd_engine``
     - 360853f and 2d99ec6, on the ECO database of engine-build-1
     - slew stage, views
     - +6.24
     - 0
     - n/a
     - n/a
     - 0 (router)
     - one BUFx6f for 12 loads; first try lost the router's patches (in-session extraction)

   * - top-route-11
     - ``xhd_top``
     - 1ecd7f6 (tree database of top-route-10; engine views of engine-slew-1 from detailed routing on)
     - detailed route; the ECO stage's swaps (its repeaters not finished in this record)
     - -36.8 (extracted, before the ECO stage); -20.0 after its swaps
     - -103.2
     - -0.6 at FF (extracted, before the ECO stage); +3.0 after its swaps
     - 0 after 14 extra iterations
     - 0 (router, eight iterations, 3 h 3 min)
     - 766,021 um of wire
   * - top-eco-swap-3
     - ``xhd_top``
     - 1ecd7f6 with e23409a's swap script (routed layout of top-route-11, engine of engine-slew-1)
     - ECO stage with slew repeaters, resumed by hand; final stage
     - +11.4 (extracted, after the second swaps)
     - 0
     - +3.0
     - n/a
     - 94 (router, left at the inner corner of the L)
     - 105 repeaters; 88 swaps in the second pass, 5 for setup
   * - top-signoff-13
     - ``xhd_top``
     - f5685bc (layout of top-eco-swap-3)
     - sign-off stopped after 18 checks; flat measurements on the flow's databases
     - n/a
     - n/a
     - -5.0 (sign-off, FF, 19 endpoints)
     - n/a
     - not run
     - electrical fail (46 pins over 320 ps at SS); flat setup +6.2, flat hold -30.3 (u_engine1's reset removal)
   * - top-eco-window-1
     - ``xhd_top``
     - 32f02a7's window scripts (routed database of top-eco-swap-3)
     - trial: every net through the corner rerouted with the others held; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 137 after the first pass, at the window's edges
     - 1,828 nets; FLW-0088 (held nets without guides)
   * - top-eco-swap-4
     - ``xhd_top``
     - f5685bc, ECO stage as 32f02a7 runs it (routed layout of top-route-11)
     - ECO stage of swaps only; final stage
     - +13.3 (extracted)
     - 0
     - +3.0
     - n/a
     - 0 (router, wires of top-route-11)
     - 327 swaps, 7 for setup
   * - top-signoff-14
     - ``xhd_top``
     - f5685bc (layout of top-eco-swap-4)
     - whole sign-off: SIGNOFF FAIL, 27 passed, electrical failed
     - +13.3
     - 0
     - +2.7
     - n/a
     - 0 (router); drc clean, 1,402 windows
     - electrical fail: 152 pins over 320 ps at SS, 89 at TT, 85 at FF
   * - view-removal-1
     - ``xhd_engine`` views, ``xhd_top``
     - c6582e1 (engine of engine-slew-1, layout of top-eco-swap-4)
     - views rebuilt with recovery and removal at ``rst_n``; the top timed on them
     - n/a
     - n/a
     - -36.1 (removal at ``u_engine1/rst_n``, FF)
     - n/a
     - n/a
     - removal -5.0 at ``u_engine0/rst_n``; recovery +146.0 at SS
   * - top-eco-slew-3
     - ``xhd_top``
     - 74d1c6b (routed layout of top-route-11)
     - ECO stage with repeaters clear of the corner and removal buffers; stopped in routing
     - +13.3 (first swaps)
     - 0
     - -36.1 before the removal buffers
     - n/a
     - 23 after pass 1, 126 after pass 2
     - 105 repeaters, 7 removal buffers
   * - top-eco-slew-4
     - ``xhd_top``
     - 2183b9b (routed layout of top-route-11)
     - as top-eco-slew-3 with the guides clear of the notch corner; stopped in routing
     - +13.3 (first swaps)
     - 0
     - -36.1 before the removal buffers
     - n/a
     - 19 after pass 1, 41 after pass 2
     - trial of a last pass with every net plain stopped
   * - top-eco-slew-5
     - ``xhd_top``
     - 2183b9b, routing passes releasing only the nets at a violation
     - routing of top-eco-slew-4's edit
     - n/a
     - n/a
     - n/a
     - n/a
     - 19, 7 and 3 after passes 1 to 3; last pass not finished
     - 21 and 2 held nets released
   * - top-eco-slew-6
     - ``xhd_top``
     - 3919d81 (routed layout of top-route-11)
     - as top-eco-slew-4 without repeaters on the eight nets inside the keep-out; stopped in routing
     - +13.3 (first swaps)
     - 0
     - -36.1 before the removal buffers
     - n/a
     - 11 after pass 1
     - 97 repeaters, 7 removal buffers
   * - engine-build-2
     - ``xhd_engine``
     - bd5539f, empty build folder on a replaced machine
     - synthesis to views (final, ECO, slew stages)
     - +6.2
     - 0
     - +4.1
     - 0
     - 0 (router)
     - the layout of engine-slew-1 again, every router count equal; 2 h 12 min; slew at global route against extraction measured
   * - top-grt-1
     - ``xhd_top``
     - bd5539f with SLEW_MARGIN 30; engine views of engine-build-2's tree stage
     - global route, repeater step in a scratch session; detailed route stopped
     - +34.5 (global route)
     - n/a
     - +5.0 (global route)
     - 0
     - 14,688 after the first iteration
     - 4 repeater inputs over 0.32 ns on detoured global routes; 7 repeaters left none over 0.24 ns
   * - engine-signoff-6
     - ``xhd_engine``
     - bd5539f (engine-build-2)
     - sign-off: SIGNOFF PASS
     - +6.2
     - 0
     - +4.1
     - n/a
     - 0
     - 54.0% utilization; IR 0.325%; mutants 90%; record equal
   * - top-route-12
     - ``xhd_top``
     - f1d04ef (engine of engine-build-2)
     - synthesis to final stage, every stage from make
     - +10.2 (ECO stage's extraction)
     - 0
     - +2.4 (ECO stage's extraction)
     - 0 after 40 extra iterations
     - 0 (router, after ten iterations)
     - 4 repeaters at global route, 4 repeaters and 2 removal buffers in the ECO stage
   * - top-signoff-15
     - ``xhd_top``
     - fbb67c0 (layout of top-route-12)
     - sign-off: SIGNOFF FAIL on slack (hold) alone
     - +10.2
     - 0
     - -20.9 (5 scan_in paths into u_engine2; -0.7 at TT)
     - n/a
     - 0 (DRC clean)
     - electrical passes; IR VDD 1.57%; flat setup +6.2, hold +1.9 ps

The records are in this folder, one a run, each named after its run.
The account of the last routed layouts, those of commit 4b666b5, is in ``layout-4b666b5.rst``.
