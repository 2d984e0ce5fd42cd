# razorbill-xhd

The XPRESS Huffman decompression subsystem of a storage offload SoC, in ASAP7 at 900 MHz.
Six identical hardened engine partitions (`xhd_engine`) decode job-tagged compressed streams,
and a shared top (`xhd_top`) holds the AHB-Lite registers, the job and completion queues,
dispatch, the input router and the output merge. The die is an L around the host DMA station,
with all ports on the two notch edges. The specification is in `doc/` (`specification.rst`,
`interface.rst`, `integration.rst`, `design_review.rst`).

<img src="doc/pictures/xhd_top_routed.png" alt="routed top" width="360">

The routed top of run top-route-12 (commit f1d04ef, through its ECO and final stages): the
six engines (grey) on the L, the top's logic in the strips along the notch, signal wires
coloured by layer from M2 (blue) to M7 (violet) and the clock in white. The signed-off engine
(engine-slew-1, built again in engine-build-2) is in `doc/pictures/xhd_engine_routed.png`;
`make top-picture` and `make engine-picture-routed` write them.

## Status

This is the state at the commit that holds this file; the runs named in it are in `runs/`.

Two faults of the laid-out design were mended in the RTL (see the freeze line below), and the
SRAM margin of flat timing now equals the engine's own (one constraints file,
`constraints/sram_derates.sdc`, read at both levels).

The engine with these repairs is signed off. Its layout is that of run engine-slew-1, built
again from an empty build folder at commit bd5539f with every router count the same (run
engine-build-2: `make engine-final engine-eco engine-slew engine-views`, 2 hours 12 minutes on
eight threads). `signoff run` on it (run engine-signoff-6) ends in SIGNOFF PASS: setup +6.2 ps
at SS, hold +4.1 ps (at SS; +6.5 ps at FF), static IR drop 0.325%, DRC and LVS clean,
mutants 90%, its figures equal to the record's. Its flops and SRAMs spread 44.0 ps at SS and
49.0 ps at FF, over the 40 ps share of the project's clock budget, and its latest flop is at
313 ps, over the 300 ps budget (run engine-slew-1, the same layout; `make engine-clock-shares`
fails; sign-off's own clock checks pass with skew 42.1 ps).

The top's layout is that of run top-route-12: `make top-synth top-floorplan top-place top-cts
top-route top-eco top-final` at commit f1d04ef with the engine of engine-build-2, every stage
stamped. Slew repair aims 30% under the limit at placement and global route, and a repeater
step after the repair at global route (`flow/xhd_top/grt_slew.tcl`) buffers the nets whose
global routes detour round the inner corner of the L, so that detailed routing routes them
with the rest (no violation after ten iterations). The ECO stage then swapped threshold-voltage
twins (setup -71.4 to +10.2 ps at SS on its extraction, hold -14.7 to +1.7 ps at FF), put
four repeaters on nets still over its limits and two buffers in front of `u_engine0/rst_n`
(removal slack 4.4 to 18.3 ps at FF), routed the 11 nets that they split with no violation
after its first pass, and swapped again: setup +10.2 ps, hold +2.4 ps at FF on its second
extraction.

`signoff run` on this layout (run top-signoff-15, with the engine's sign-off of
engine-signoff-6) ends in SIGNOFF FAIL with 28 checks passed and slack the only one failed (DRC,
LVS, routing, IR, clocks, power, mutants and levels pass; figures in `runs/signoff.csv`). The slew limit now holds at every pin: electrical passes,
where the top's previous layout (top-eco-swap-4, run top-signoff-14) had 152 pins over
it. Hold fails at FF by 20.9 ps on 5 of 13,672 endpoints, the `scan_in` ports 8 to 11 into
`u_engine2`'s `scan_in` pins through one BUFx2 R input buffer each, and at TT by 0.7 ps on
`scan_in[25]` into `u_merge` (the same in `func` and `shift`); the flow's own extraction read
hold +2.4 ps at FF, and flat timing of both levels passes hold at FF (+1.9 ps), though
whether it times these scan paths as the engine view's hold arcs do was not checked. The top is therefore not
signed off at this commit; the miss stands in `signoff/pending`. Flat timing of both levels
on sign-off's parasitics (`make measure`, run top-signoff-15): setup +6.2 ps at SS, hold
+1.9 ps at FF, so the removal checks at the engines' reset synchronizers now pass.

The "last routed" columns of the table below are of the layouts of commit 4b666b5 (RTL of
893ede7, previous clock scripts; the top's sign-off top-signoff-12 ended SIGNOFF OPEN on the
throughput goal alone, `runs/layout-4b666b5.rst`).

Every SS and FF slack below whose paths can pass through an SRAM arc is an estimate, because
the kit's SRAMs have a typical view only, derated by 10% at every corner (specification,
section "Timing corners and margins").

The clock structure of both levels was redrawn from the floorplan (specification, section
"Clock structure") and judged at the tree stage, with the flat measurement of both tree stages
together (runs engine-clock-1, engine-clock-2 and top-clock-1, at e06ab2a). At the tree stage
the engine's flops and SRAMs spread 33 ps at SS and 31 ps at FF, against 95 and 112 ps with
the stock tree, and the flat skew over the whole domain is 59.4 ps at SS (182.5 ps on the last
routed layout). Flat insertion is 655.5 ps against 600, the trunk to the tip engine 314 ps
against its 280 ps share, and the skew at FF 120.8 ps, because the branches are evened out at
SS with small pads that speed up more at FF than the trunk does. With the engine's clock held
to M5 and M6, the routed and extracted engine spreads 38.0 ps at SS and FF, inside its 40 ps
share (run engine-clock-4, against 91 ps for engine-signoff-5); its latest sink stays at
320 ps, 20 ps over the port-to-sink budget. A review of the structure by a reviewer with no
part in it found eight faults (K1 to K8 in `doc/design_review.rst`), all open. On the routed
layouts of top-route-12 and engine-build-2, with sign-off's parasitics, flat insertion is
676.9 ps, the skew 91.4 ps at SS and 137.7 ps at FF, the trunk to `u_engine1` 331.7 ps and
the spread inside an engine 53.6 ps (run top-signoff-15).

RTL freeze: the RTL was frozen at commit 893ede7 and changed since for a review finding and for
two failing cases, each change with a test that fails before it.
- 12f71fc: the engine's `cmd_valid` enabled some 62 capture registers of the job queue through
  an AND2 and a buffer, where every engine port must be captured in a flop beside its pin. The
  command register now loads whenever `cmd_ready` is 1 (the port-register check of the engine's
  floorplan and scan check misses `cmd_valid` on the earlier netlist).
- 93aff59 and a2e519f: a match of 65,537 or 65,538 bytes, once the job's history counted to
  65,535 plus its length reached 131,072 bytes, ended the job with DISTANCE (engine run
  `long_match`, top run `formats`); and a beat taken without room for a tag that no lane holds,
  such as one offered in the first cycle after a reset, stopped the input port for good once
  the six engines' first beats queued behind it (top runs `core_reset` and `no_room`). The
  match decoder's history sum is one bit wider, and the input buffer lets a beat pass an older
  one of another tag (design review, F1 and F2).

Later RTL changes need a reason from a report, a review or a failing test.

| item | state |
|---|---|
| reference model, encoder, test cases | done; 29 model self-tests pass |
| RTL, `COPY_BYTES` = 8 | frozen at 893ede7, changed at 12f71fc, 93aff59 and a2e519f (above) |
| testbenches (engine 6 runs, top 12 runs) | pass; the exact reset edges and the performance figures of the specification are checked |
| mutants | engine 27 of 30, top 27 of 30 (CI trials at c4292c3 and 5a603f7); engine 90% in sign-off (engine-signoff-6); the top's sign-off mutant check passes (top-signoff-15; survivors 10, 21, 23 and control 106) |
| coverage (in CI) | 100% of lines and branches at both levels with reasoned exclusions |
| engine layout | routed with the repairs, ECO and slew stages (engine-slew-1), built again from an empty folder with the same layout (engine-build-2); SIGNOFF PASS (engine-signoff-6); clock shares miss; views (14 of 14, `make views`, run top-signoff-15), shift and reset checks (engine-slew-1, the same layout) pass |
| top layout | with the repairs, the new trunk and the slew aims of f1d04ef: routed with no router violation, ECO and final stages (top-route-12); SIGNOFF FAIL on hold alone, five `scan_in` paths (top-signoff-15); views (9 of 9), shift (28 chains) and four-state reset checks pass (top-signoff-15) |
| project measurements | on the current layouts with sign-off's parasitics (`make measure`, top-signoff-15): flat timing, skew at SS, utilization, channels, SLVT share, hold buffers and published latency pass; clock insertion, trunk, engine insertion and spread and the views against flat miss |

## Targets against results

Slacks are at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and 35 ps (setup) or
8 ps (hold) uncertainty. The column "last routed" holds the figures of the layouts of commit
4b666b5 (runs engine-signoff-5, top-route-9, top-eco-slew-2, top-signoff-12 and `make measure
MEASURE_STAGE=flow` on them), built with the previous clock scripts; the last column holds
the current scripts' figures: the signed-off engine (engine-signoff-6 on the layout of
engine-build-2, the same as engine-slew-1), the top's sign-off of this build and the flat
measurements on sign-off's parasitics (top-signoff-15 on the layout of top-route-12), and
otherwise the tree stage on placement estimates (runs engine-clock-2 and top-clock-1), as
marked.

| target | limit | last routed, engine | last routed, top | current scripts, as marked |
|---|---|---|---|---|
| setup slack, SS, 1.111 ns | not negative | +8.2 ps | +28.0 ps | engine +6.2 ps, sign-off (engine-signoff-6); top +10.2 ps, sign-off (top-signoff-15); +0.3 ps at its tree stage, -71.4 ps routed and extracted before the ECO stage's swaps (top-route-12) |
| hold slack, FF | not negative | +3.5 ps | +2.2 ps | engine +6.5 ps at FF, +4.1 ps at SS, sign-off (engine-signoff-6); top -20.9 ps at FF on 5 `scan_in` paths into `u_engine2` (miss, pending), -0.7 ps at TT, +6.2 ps at SS, sign-off (top-signoff-15); +2.4 ps at FF on the ECO stage's extraction |
| flat timing, both levels | not negative | | setup +8.0 ps, hold -8.8 ps (miss) | setup +6.2 ps, hold +1.9 ps, on sign-off's parasitics with the SRAM margin of the engine's sign-off (estimates; top-signoff-15) |
| sustained throughput per engine | 2.0 bytes a cycle at a copy width of 8 | 2.724 | 2.585 (slowest engine) | same RTL behaviour (`make bench`) |
| sustained throughput, six engines | 12 bytes a cycle at a copy width of 8 | | 14.93 | same |
| outline | 55,000 um2 engine, 710,000 um2 top | 52,900 um2 | 684,374 um2 | unchanged |
| partition utilization | at least 52% | 54.1% | | 54.0%, sign-off (engine-signoff-6) |
| channels between partitions | at most 12 um | | 10.04 um | 10.04 um (top-signoff-15) |
| SLVT share of cells | at most 32% | 22.2% | 3.6% | engine 23.2%, top 2.5% (top-signoff-15) |
| hold-buffer area | under 10% of cell area | 6.2% | 5.2% | engine 5.8%, top 2.7% (top-signoff-15) |
| slew | 320 ps at every pin and corner | pass | pass | engine pass, sign-off (engine-signoff-6); top pass at every pin, corner and mode, sign-off (top-signoff-15) |
| router and DRC violations | 0 | 0 | 0 | engine 0 and 0, sign-off (engine-signoff-6); top: router 0 (top-route-12), sign-off's DRC clean (top-signoff-15) |
| static IR drop | 0.4% engine, 1.6% top | VDD 0.342%, VSS 0.396% | VDD 1.571%, VSS 1.209% | engine 0.325%, sign-off's worst rail (engine-signoff-6); top VDD 1.57%, VSS 1.34% (top-signoff-15) |
| flat clock insertion | 600 ps at SS | | 664.3 ps (miss) | 676.9 ps (miss, top-signoff-15); 655.5 ps at the tree stage (top-clock-1) |
| flat clock skew | 100 ps at SS, reported at FF | | 182.5 ps (miss) | 91.4 ps at SS, 137.7 ps at FF (top-signoff-15); 59.4 ps at SS and 120.8 ps at FF at the tree stage |
| spread inside an engine | 40 ps | 99.0 ps flat (miss) | | 53.6 ps flat in u_engine5 with its SRAMs (miss, top-signoff-15); engine alone, routed with its ECO and slew stages: 44.0 ps at SS, 49.0 ps at FF (miss, engine-slew-1, the same layout as engine-build-2); 38.0 ps before the ECO stage in engine-clock-4 |
| published engine latency against flat | within 25 ps | | -5.3 ps | +6.5 ps (top-signoff-15) |
| SRAM clock lead | 0 to 15 ps ahead of neighbouring flops | 12 of 19 inside (engine-route-1) | | banks against their own address registers: 4 of 16 outside at SS, 7 at FF (engine-clock-2, version 6) |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30 | 27 of 30 | |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | |

## Open items

Each measured miss is also in `signoff/pending`.
- The top is not signed off at this commit: on the layout of top-route-12 sign-off fails
  hold at FF by 20.9 ps on the `scan_in` ports 8 to 11 into `u_engine2`'s `scan_in` pins (5
  endpoints), each through one BUFx2 R input buffer, and at TT by 0.7 ps on `scan_in[25]`
  into `u_merge` (run top-signoff-15). The ECO stage's own extraction read hold +2.4 ps at
  FF, so its swaps left these paths alone; the cause of the 23 ps between the two readings is
  not traced (the flow times its three corners in one session, sign-off one corner a session).
  A repair is hold buffers on those nets, with their routing and a new sign-off.
- Global route converged only after 40 of its 50 extra iterations on this layout (14 on the
  layout before the slew aims), and its repair reached setup +10.5 ps against its 40 ps aim;
  the routed and extracted top read -71.4 ps before the ECO stage's swaps, which took it to
  +10.2 ps (run top-route-12).
- The ECO session's TT corner pairs the kit's TT cells with the engine's slow view (for the
  clock slew at TT), and the swaps' hold steps take the worst of all three corners, so they
  judge hold at engine pins on a mixed corner (`u_engine1/rst_n` read -51.9 ps there against
  -36.1 ps at FF, run top-eco-slew-3). The removal buffers read SS and FF only.
- `make signoff` has never run to its end. On the machine of runs engine-build-2 and
  top-route-12 the stages that it runs took 2 hours 12 minutes for the engine to its views
  and 2 hours 30 minutes for the top from synthesis to its final stage, each stage from
  `make` with its stamp, and the two sign-off runs 14 minutes and 1 hour 2 minutes.
- A reading of the reset logic, not reproduced in simulation, finds that a reset starting
  before the last one's hold has ended relies on `hclk` running with a cycle of at most 3.5
  `clk` cycles until that hold ends (interface, section "Clocks and resets"). With a slower or
  stopped `hclk` a `JOB_SUBMIT` accepted in a short gap in the hold could be dispatched and
  the queue pointers left wrong. No test covers it.
- `make views` built all 14 engine and 9 top views of the current layouts with every check
  passing, the Liberty check's recovery and removal at `rst_n` among them (run
  top-signoff-15). `make views-selftest` refused all
  14 bad inputs when it last ran (the views of run view-removal-1 with the layout of
  top-eco-swap-4; the one of another clock period only because that folder had no timing
  file).
- Flat insertion (676.9 ps on the current routed layouts, 655.5 ps at the tree stage) and
  skew at FF (137.7 ps; 91.4 ps at SS, 120.8 ps at FF at the tree stage): the trunk to the
  tips (`u_engine1` at 331.7 ps against 280) and the engine's latest branch (346.2 ps
  against 300) are over their shares, the spread inside an engine is 53.6 ps flat, and the
  pads that even out the branches at SS do not track at FF (review findings K1, K2, K5;
  run top-signoff-15, sign-off's parasitics).
- The SRAM lead is aimed at the latest branch, not at each SRAM's own address registers
  (K3); the published latency is the midpoint of early and late while the top balances late
  arrivals (K4); clock-gate enables lose the gate's lead from setup (K6); 30 clock cells sit
  at rail ends outside a strap pair (K7).
- The paths from the top into the engines' input registers, which missed flat hold by about
  10 ps at the tree stage, pass on the layout of top-eco-swap-3 (+5.5 ps the worst crossing
  at FF), since the views re-time every input check with the derates (run view-flat-1). The
  views' clock-to-output arcs still carry only the late arrival, so they read hold at the
  engine outputs up to 78.8 ps more optimistic than flat (flat hold there passes).
- The port-register check passes at the engine but was only run by hand on the top, where
  69 of 705 ports miss: the AHB slave decodes its address phase from the pins into some 99
  registers, `out_ready` and `in_valid` fan out to 33 and 6 register pins, the scan ports
  cross the die through repeaters and unused AHB inputs have no load (run port-check-1). The
  plan has every stream and AHB port registered beside its pin; the top's RTL has not been
  changed for it and the check is not among the top's checks.
- Top IR (VDD 1.571% against 1.6% on the last routed layout; 0.86% in an earlier partial
  run on the same layout, not traced) and the engine's VSS (0.396% against 0.4%, at a BUFx24
  beside a symbol-table halo, not traced) have no margin.
- Mutants (CI at 5a603f7): engine 27 of 30 and top 27 of 30; engine 17, 25, 28 and 103 and
  top 10, 21, 23 and 106 survive (103 and 106 of the control draws). A formal check
  (`make formal-mutants`, run formal-mutants-1) proves top 10, 23 and 106 and engine 17 and
  103 equivalent, under the assumptions that the record states, and engine 25 for every byte
  that the copy unit lands; top 21 and engine 28 are undecided, and the target fails on them.
  Top 10 gives a full transfer's count as 12 for 8, which the interface forbids and the
  engines do not use. The engines' own port check in `make bench-engine-ports` fails on top
  10, 21 and 106, but the top's sign-off bench cannot hold it (the mutants are judged on a
  flattened netlist), so the mutant score does not count it. Top 21 releases engine 4's
  reset one edge early, which no top port shows.

## Tools

The project needs the machine's `signoff` command (its sign-off, used as installed),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with its standard library only, and for the formal
mutant checks alone SBY with yices and ABC as the machine has them. Nothing else is
installed.

## Commands

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model self-tests, a regeneration check of `tests/cases/`, both testbenches, mutants and coverage under `signoff run --only`, beside the engine flow through global placement with scan stitching and its floorplan and scan check, engine views of that placement, top synthesis, and `signoff run --early` at both levels |
| `make check` | model self-tests, case regeneration check, the flow-stage test (`tests/flow/stage_test.sh`), the repair stage's guard tests (`tests/flow/eco_report_test.tcl`, `eco_hold_test.py`, `eco_held_test.tcl`, `eco_route_make_test.sh`), the engine slew stage's pass guard (`tests/flow/engine_slew_make_test.sh`), the swap's footprint guard test (`tests/flow/eco_swap_test.tcl`), the slew repeaters' test, the clock-share check's test, both testbenches and the engine port check |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench-engine-ports` | the top's 12 runs with every engine held to the rules of its own ports (`tb/xhd_engine_ports.v`, bound into each `xhd_engine`); in `make check`; `make bench-engine-ports-selftest` runs it on top mutant 10, which it must fail |
| `make formal-mutants`, `make formal-selftest` | equivalence of each surviving mutant with the RTL (`tests/formal/`, Yosys with `read_slang`, SBY with yices and ABC), failing on any that is not proved; the selftest puts four mutants that the benches catch through the same harnesses, each of which must end in a counterexample |
| `make engine-final engine-eco engine-slew engine-views` | the engine from synthesis to GDS, then its SPEF, latency file, timing views and abstract; after the extraction the latency and the timing view of each corner (slow, typical, fast) are six sessions of their own, run side by side on two threads each |
| `make engine-eco` | the ECO stage on the routed engine: `scan_out` gates and buffers, hold repair, every signal net routed again, then the final report and GDS (`build/xhd_engine/eco.odb`) |
| `make engine-slew` | the slew stage on the ECO's database (`flow/scripts/engine_slew.tcl`, its extraction in a session of its own): a buffer halfway to the far loads of each net with a data pin over 300 ps at SS or FF, listed in `engine_slew.txt` among the reports; the split nets are routed with every other net held (the top's `eco_hold.py` and `eco_route.tcl`), then the final report and GDS (`build/xhd_engine/final.odb`, which the views read) |
| `make top-synth top-floorplan top-place top-cts top-route top-eco top-final` | the top on the L with the engine views; each stage restarts from the saved database of the one before; placement and global route repair slew 30% under the limit, and after the repair at global route `flow/xhd_top/grt_slew.tcl` puts a repeater half way along each net still over 0.24 ns on global route's parasitics (`5_1_grt_slew.txt` among the reports); `top-eco` swaps threshold-voltage twins on the routed database for clock balance, slew, setup and hold (`flow/xhd_top/eco_swap.tcl`, its swaps and what is left in `5_eco_swaps.txt` among the reports), then puts repeaters on the long wires still over the slew limit, clear of the inner corner of the L, and buffers in front of engine `rst_n` pins short of removal slack (`flow/xhd_top/eco_slew.tcl`, listed in `5_eco_slew.txt`), routes the nets that they split and swaps again (`5_eco_swaps_2.txt`); `TOP_ECO_SLEW=0` leaves the new cells out |
| `make top-eco-repair`, then `make top-final TOP_ROUTED=build/xhd_top/repaired.odb` | the repair after routing that keeps the routed wires, with its routing in up to five passes, each a session of its own, until one writes the routed database (`make top-eco-repair-route TOP_ECO_FIRST_PASS=N` resumes at pass N); not part of the build (run top-eco-repair-3) |
| `make top-picture` | the routed top's picture, `doc/pictures/xhd_top_routed.png`, from its final DEF |
| `make views` | the hand-off views of both levels in `build/views/`, from the final databases and without running a flow stage: the GDS of each level (the top's with the six engine layouts that its final stage merged), the engine's abstract as the top reads it and the top's own, the engine's Liberty at slow, typical and fast with its latency file, the final netlist of each level without and with fill, tap and decap cells (tie cells are in both), SPEF at each corner, and the constraints of each level in `func` and `shift` as sign-off reads them; every view is checked once it is built (`build/views/checks/`), and a view that is missing or cannot be read fails its check; `make views-engine` and `make views-top` build one level |
| `make views-selftest` | every view check on a bad copy of its view, which it must refuse: a cut GDS, the engine's GDS given as the top's, a renamed pin in the LEF and in the Liberty, a clock-to-output arc taken out, the slow Liberty given as the fast one, a cut Liberty, a published latency 100 ps late, a renamed instance in each netlist, a SPEF cut after its first net, another clock period in the constraints and a removal check at `rst_n` written as a hold check |
| `make clock-report` | flat sessions of both levels in `func` at SS and FF, then `build/measure/clock_report.txt`: insertion (minimum, mean, maximum) and skew over the whole domain, the top's registers, each engine and each of its SRAM groups (the window banks of each of the four channels, the staging memory, the two symbol tables), with each engine's published latency against its flat figure, and the published latency's own check (`engine_latency`, within 25 ps); it reads the inputs of `MEASURE_STAGE` as `make measure` does |
| `make signoff` | both levels from a clean checkout to GDS (the engine's ECO and slew stages included), full `signoff run` of each, the views of both, `scan-shift`, `scan-xcheck` and `measure` with the clock report, as steps whose branches run side by side within 15 threads (schedule below); each step's log and exit status are in `build/steps/`, and the target fails at the end if any step failed or did not run; `make signoff-build` builds the two levels one stage after another |
| `make scan-shift scan-xcheck` | shift patterns through every chain of the final netlists; four-state reset check in Icarus (`scan-shift-cut` and `scan-xcheck-cut` show each failing on a cut netlist) |
| `make measure`, `make measure-selftest` | the project's own measurements on the sign-off layouts (`MEASURE_STAGE=flow` on the flow's final databases, `cts` or `placed` on the tree stage or placement with estimated parasitics); each script run on a bad input, which must fail |
| `make engine-clock-shares`, `make top-clock-shares` | each level's clock spread against its share of the skew budget: the engine's flops and SRAMs per corner from its latency script, the top's engine pins and trunk from its tree-stage report (`tests/flow/clock_shares_test.sh` in `make check` sees the engine's check fail on the stock tree's range) |

`make signoff` runs these branches. A branch starts once the steps in its first column have
ended, and the order keeps the threads at 15 at most: 8, 4 and 3 beside the engine's sign-off,
14 while the top routes, and 12 and 3 beside the top's sign-off.

| after | branch | steps | threads |
|---|---|---|---|
| start | engine flow | `engine-final`, `engine-eco`, `engine-slew` | 8 |
| engine flow | engine views | `engine-views` (extraction, then six corner sessions side by side) | 12 |
| engine views | engine sign-off | `signoff run signoff/xhd_engine.toml -j 8` | 8 |
| engine views | top to its tree | `top-synth`, `top-floorplan`, `top-place`, `top-cts` | 4 |
| engine views | engine hand-off views | `views-engine` | 3 |
| engine hand-off views | engine reset check | `scan-xcheck-engine` | 1 |
| engine sign-off | engine shift | `scan-shift-engine` | 4 |
| top tree and every engine branch | top routing | `top-route`, `top-eco`, `top-final` | 14 |
| engine views | engine clock shares | `engine-clock-shares` | 1 |
| top to its tree | top clock shares | `top-clock-shares` | 1 |
| top routing | top sign-off | `signoff run signoff/xhd_top.toml -j 12` | 12 |
| top routing | top hand-off views | `views-top` | 3 |
| top hand-off views | top reset check | `scan-xcheck-top` | 1 |
| both sign-off runs | measurements and clock report | `measure` | 4 |
| top sign-off | top shift | `scan-shift-top` | 4 |

The top's sign-off also waits for the engine's, whose report its check of levels reads. With
the stage times of the recorded layouts (`runs/layout-4b666b5.rst`), the critical path is the engine's flow and ECO, the top's flow
and the top's sign-off, about nine and three-quarter hours; one step after another the same
work took about an hour more. This schedule has been checked with `make -n signoff` and with
the steps replaced by timed waits, not by a full run.

`build/` is not committed. Every build stage of both levels (`flow/scripts/stage.py`) runs
again only when the content of its input files or its command changed, never because of a
date, and keeps a stamp of those inputs in `build/*/stamps`. Run times of the recorded layouts
are in `runs/layout-4b666b5.rst`; the tree stage of the current scripts takes 6.5 minutes for
the engine on eight threads and about 15 minutes for the top on four.
