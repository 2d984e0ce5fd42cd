# razorbill-xhd

The XPRESS Huffman decompression subsystem of a storage offload SoC, in ASAP7 at 900 MHz.
Six identical hardened engine partitions (`xhd_engine`) decode job-tagged compressed streams,
and a shared top (`xhd_top`) holds the AHB-Lite registers, the job and completion queues,
dispatch, the input router and the output merge. The die is an L around the host DMA station,
with all ports on the two notch edges. The specification is in `doc/` (`specification.rst`,
`interface.rst`, `integration.rst`, `design_review.rst`).

![routed engine](doc/pictures/xhd_engine_routed.png)

The routed engine after its ECO stage (run engine-eco-1): the sixteen window banks in two rows
of facing pairs around four channels, the symbol tables and staging memory in the band along
the top edge, and the pin cluster at its right end.

![routed top](doc/pictures/xhd_top_routed.png)

The routed top (run top-route-6): the six engines (grey) on the L, the top's logic in the
45 um strips along the notch, signal wires coloured by layer from M2 (blue) to M7 (violet)
and the clock in white. The pictures are written by `make engine-picture-routed` and
`make top-picture`; the placed top is in `doc/pictures/xhd_top_placed.png` (run top-route-5).

## Status

The design is not signed off. Both levels have been routed with no router violation and
have had a GDS. The engine, built again from an empty build folder, has had a full
`signoff run` with `--record` (run engine-signoff-3, the same figures as engine-signoff-2)
in which every check but ir passes. The top (run top-route-6) was routed clean in 140 minutes of detailed routing on
fourteen threads and finished to its GDS. On that layout sign-off's drc passes on its own
(run top-drc-1: 1,402 of the die's 7,008 windows, 2 hours 36 minutes on eight cores), and a
run of every other check but coverage and mutants (run top-signoff-2, with the engine's new
views) passes lock, size, placement, structure, design, equiv, grid, macros, parasitics,
corners, bench, exceptions, constrained, crossings (after its rerun with the listed scan
entry), power, sdc, gatesim, rtl, lvs and routing. It fails slack by 7.3 ps (setup, 3
endpoints) and 1.0 ps (hold, 3 endpoints), ir (3.4% against 1.6%), electrical (slew at 80
pins and one unbuffered scan port) and clocks (slew at 15 clock pins at TT); levels (the
engine's ir), goals (a locked goal that misstates the requirements) and record (no whole
run yet) stay open. The coverage and mutants checks ran on the same RTL before (commit
893ede7). Every miss is in `signoff/pending`.

The engine's timing views are now written with scan_en free and test mode held off, so
that they carry the scan ports' arcs: the 24 unconstrained scan_out ports and 48 unlisted
scan crossings of run top-signoff-1 are gone. The top's IR drop is traced to the analysis
feeding each engine's current into the middle of its M6 supply straps, 4 to 7 um of M6 from
the nearest M7 strap.

A repair stage after routing that keeps the routed wires (`make top-eco-repair`) is built
but not part of the build: it buffers and resizes for slew, repairs setup and hold on the
extracted parasitics, and routes only the touched nets, in up to five passes, while every
other net is held as a special net. Its first whole run with the flow's dont-use list
(run top-eco-repair-3, on the layout of top-route-6) reached +12.4 ps setup and +4.0 ps
hold on its own extraction and routed to no violation in its fifth pass, but the final
stage read setup -34.1 ps (38 endpoints) and hold -3.6 ps: worse in setup than the
unrepaired -7.3 ps, so the build keeps its ECO stage, which leaves the routed layout as it
is. On the trial layout of the stage before it, sign-off had read the drop at 1.82% (VDD)
and 1.63% (VSS) with M7 straps over each engine's middle (top-signoff-3), and 1.66% and
1.61% with the M8 and M9 straps widened to 2.0 um (run top-ir-1, exploratory).

The top's flow has changed since its last layout, and none of its later stages has run
with the changes: the floorplan's grid now has the engines' middle straps and 2.0 um M8 and
M9 straps (built on a trial floorplan with this build's engine views), and the tree stage
moves far clock load cells to their drivers and buffers any scan_out port left without a
buffer (`flow/xhd_top/tree_fixes.tcl`), the two faults behind the top's clock slew and
port-buffer misses. The machine that held the top's layouts was replaced, so no top
layout exists now: the top's figures below are those of the runs named, at the commits
that `runs/runs.rst` gives, and the top's next full run starts at its floorplan.

Flat timing, the flat clock report and the other project measurements now run on
sign-off's own layouts and SPEF (`make measure`, the default, on run top-signoff-2): the
flat session had set its hierarchy divider to the SPEF's "|", which left 29,256 of the
engine's drivers unannotated, and now keeps "/". The figures equal those on the flow's
SPEF.

RTL freeze: the RTL is frozen at commit 893ede7 (the engine's RTL has not changed since
6f5af5e). That commit took the input lanes' load decision into a flop beside the beat
register's clock gate and loads dispatch's command words through an enable, as run
top-route-1 called for. Later RTL changes need a reason from a report, a review or a failing
test.

| item | state |
|---|---|
| reference model, encoder, test cases | done; 29 model self-tests pass |
| RTL, `COPY_BYTES` = 8 | frozen at 893ede7 |
| testbenches (engine 6 runs, top 12 runs) | pass |
| mutants | engine 26 of 30 and 19 of 20, top 26 of 30 and 19 of 20 (`make mutants` at f38f076); both at the bar of 26 of 30 with no margin |
| coverage (in CI) | 100% of lines and branches at both levels with reasoned exclusions |
| scan | four chains an engine and the top's four, stitched by location; shift through all 28 chains and the four-state reset check pass on both final netlists (`make scan-shift scan-xcheck`, top-route-6) |
| engine layout | routed, ECO (scan_out gates and buffers, 7 hold buffers, every signal net rerouted), DRC and LVS clean under sign-off, GDS and views per corner; full sign-off fails ir only |
| top layout | routed with no violation, GDS (top-route-6); drc passes alone (top-drc-1); every other check but coverage and mutants fails slack, ir, electrical and clocks (top-signoff-2); the repair stage routes clean with the dont-use list but misses setup by 34.1 ps (top-eco-repair-3), so it is not in the build; the grid and tree changes since have not been through a top layout |
| project measurements (`make measure`) | on sign-off's own layouts and SPEF (top-signoff-2): utilization, channels, SLVT share, hold buffers and the published latency pass; flat timing, flat insertion and skew and the clock budgets miss |

## Targets against results

Figures name the run that made them; runs are recorded in `runs/`. Slacks are at SS (0.63 V,
100 C) for setup and FF for hold, with 5% OCV and 35 ps (setup) or 8 ps (hold) uncertainty.

| target | limit | `xhd_engine` | `xhd_top` | source |
|---|---|---|---|---|
| setup slack, SS, 1.111 ns | not negative | +13.6 ps | -7.3 ps, 3 endpoints (miss) | engine-signoff-2; top-signoff-2 |
| hold slack, FF | not negative | +4.0 ps | -1.0 ps, 3 endpoints (miss) | engine-signoff-2; top-signoff-2 |
| flat timing, both levels in one session | not negative | | setup -7.3 ps (3 endpoints), hold -1.2 ps (4 endpoints) (miss) | `make measure`, top-signoff-2 |
| sustained throughput per engine | 2.5 bytes a cycle (2.0 at a copy width of 8) | 2.724 | 2.585 (slowest engine) | `make bench` at f38f076 |
| sustained throughput, six engines | 15 bytes a cycle (12 at a copy width of 8) | | 14.93 | `make bench` at f38f076 |
| cells | 24,000 engine, 14,000 top (planned) | 27,228 synthesized | 18,867 of its own at synthesis | engine-signoff-2; top-route-2 |
| partition utilization | at least 52% | 54.1% | | `make measure`, top-signoff-2 |
| channels between partitions | at most 12 um | | 10.04 um | `make measure`, top-signoff-2 |
| SLVT share of cells | at most 32% | 22.1% | 3.9% | `make measure`, top-signoff-2 |
| hold-buffer area | under 10% of cell area | 6.5% | 3.9% | `make measure`, top-signoff-2 |
| global-route overflow | 0 | 0 | 0 | engine-route-1; top-route-6 |
| router and DRC violations | 0 | 0 and 0 | 0 after the router's eleventh iteration; drc 0 on 1,402 of 7,008 windows | engine-eco-1; engine-signoff-2; top-route-6; top-drc-1 |
| static IR drop | 0.4% engine, 1.6% top | 0.456% VDD, 0.434% VSS (miss) | 3.39% VDD, 3.33% VSS, worst at the engines' middles (miss) | engine-signoff-2; top-signoff-2 |
| flat clock insertion, skew | 600 ps, 100 ps | engine alone: 262 ps latency at SS | 657.9 ps at SS, skew 172.9 ps (485.1 to 657.9 ps) (miss) | `make measure`, top-signoff-2 |
| published engine latency against flat | within 25 ps | | -11.3 ps at worst (u_engine1 at FF) | `make measure`, top-signoff-2 |
| SRAM clock lead | 0 to 15 ps ahead of neighbouring flops | 12 of 19 SRAMs inside | | engine-route-1 |
| mutants caught | 26 of 30 and 14 of 20 | 26, 19 | 26, 19 | `make mutants` at f38f076 |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | engine-signoff-2; `make coverage-top` at 893ede7 |

Misses and open items (each sign-off item is also in `signoff/pending`):
- Top slack: setup -7.3 ps at SS on 3 endpoints (dispatch's held word into its command
  registers) and hold -1.0 ps at FF on 3 scan inputs (SI) of the merge lanes. The build's
  ECO stage keeps its repair off. The repair stage (`make top-eco-repair`) with the flow's
  dont-use list, on its own extraction, brought setup to +12.4 ps with six resized cells
  (three threshold-voltage swaps) and three pin swaps and hold to +4.0 ps with 21 buffers,
  and repaired 208 slew misses (at a 15% margin) with 131 buffers and 55 resized cells; on
  its routed layout the final stage read setup -34.1 ps (38 endpoints, worst dispatch's
  held word into engine 4's command register) and hold -3.6 ps (run top-eco-repair-3). The
  repaired nets' routed wires are longer than the repair allowed for. Sign-off on that
  layout was stopped by the machine's replacement after power and sdc had passed.
- Routing the repair: an incremental detailed route of the unchanged top (every net with
  its wires) was no quicker than a full route: 10% of its first iteration after 15 minutes
  on six threads, with 263 violations. The repair stage therefore holds every
  net that keeps its wires as a special net (a copy of its wires as special wires, its own
  wire detached and attached again afterwards) and routes only the 642 touched nets. Its
  first pass stops after four iterations (2,029, 148, 62 and 31 violations) and a second
  pass routes the 14 held nets named in what is left, in a session of its own (in the same
  session the router took their restored guides as unconnected); it had 44 violations
  after its first iteration, so releasing only the named nets is not enough. Each pass now
  also releases every held net with a shape within 0.5 um of a violation (2 um before the
  last pass, which runs 16 iterations): passes two to five ended with 10, 3, 19 and 0
  violations (run top-eco-repair-2), about half an hour each on twelve threads, most of it
  in the router's first two iterations, which visit the whole die. A first
  complete attempt stopped in the router's write-back of pin access points (a segmentation
  fault after 43 minutes); clearing the stored access points first let the first pass
  finish. The dont-use guard has been seen to fail on the trial's layout. The stage's other
  guards are seen to fail in `make check`, on small blocks and files that the tests make at
  run time: the router-report reader's (an unparsed box, a violation without a box;
  `tests/flow/eco_report_test.tcl`), the hold step's (an unparsed RECT, no UNITS line, other
  DEF units, a patch on an unknown layer, a patch of no held net; `tests/flow/eco_hold_test.py`),
  the restore after the last pass (a held net with a wire of the router's, a held net
  without its own wire, a net left open; `tests/flow/eco_held_test.tcl`) and the Makefile's
  guard on a pass that leaves no database (`tests/flow/eco_route_make_test.sh`).
- Top IR drop is 3.39% (VDD) and 3.33% (VSS) against 1.6%, worst at the middle of each
  engine, where the analysis feeds the engine's current into its M6 supply straps 4 to 7 um
  from the nearest M7 strap. An exploratory IR analysis (the flow's own, engines' power
  only, bumps every 40 um; not sign-off's) read 3.39% on this layout and 1.04% with the
  repair stage's M7 straps beside each engine's middle line; sign-off on the repair
  trial's layout with those straps read 1.82% (VDD, still at u_engine0's middle) and
  1.63% (VSS), still over 1.6% (run top-signoff-3), and 1.66% and 1.61% with 2.0 um M8 and
  M9 straps (run top-ir-1, exploratory). Both changes are now in the floorplan's grid; the
  rest needs the M8 path from the bumps to each engine's middle and the strips' M5 to M8
  cuts looked at on the next layout.
- Top slew: 80 pins over the 0.32 ns limit at SS (worst at a clock load cell of the tree,
  0.49 ns) and 15 clock pins over the clock's 60 ps at TT (77.6 ps). The tree builder left
  226 of its load cells more than 20 um from their leaf's driver, most on the strips' edges
  next to the engines and four at the die's top edge, 200 um away. scan_out[25] leaves the
  top's chain without a buffer, since the scan chains are stitched again after the tree.
  The tree stage now mends both (`tree_fixes.tcl`); no top layout has been built with it.
  A trial of the top through its tree stage, with the new grid and this build's engine
  views, stopped in the tree stage: after the load-cell move (none moved) the balancing
  script (`clock_balance.tcl`) met a sink group with no sinks and failed on an empty list
  of arrivals. The cause is not yet found; the top's tree stage does not run to its end at
  this commit.
- Flat clock: insertion 657.9 ps at SS against 600 and skew 172.9 ps against 100. The
  earliest sinks are the top's own registers (485.1 ps); the latest are the SRAMs of each
  engine's channel 0, which come 99.3 ps after the engine's earliest SRAM and 16 ps after
  their flops. The engine's clk pin comes 246 to 313 ps after the root (trunk budget 260 ps),
  and inside each engine the port-to-sink delay reaches 345.5 ps (budget 300 ps).
- Engine IR drop is 0.456% (VDD) and 0.434% (VSS) against its 0.4% share. The M6 straps need a
  closer pitch or more width over the band, which needs the engine's floorplan and routing again.
- The engine's flops and SRAMs span 89 ps at SS, over its 40 ps share of the 100 ps flat skew,
  and 7 of 19 SRAMs are outside 0 to 15 ps ahead of their flops (run engine-route-1).
- The top has had no single `signoff run` of every check with `--record`: drc (2 hours 36
  minutes on eight cores) and the other checks (26 minutes) ran apart on the same layout.
- At a copy width of 8 the requirements set the throughput targets to 2.0 bytes a cycle per
  engine and 12 for the six, but the locked goals keep 2.5 and 15. The top's 14.93 misses the
  locked 15, which is listed as pending with that reason.
- Both levels' mutant scores are at the bar of 26 of 30 with no margin; one new survivor in
  a later draw would fail the bar. The survivors, and why no test catches them:
  engine 17, 25, 28 and 103 and top 11 are likely equivalent by a reading of the RTL, which
  is not a proof (103 would show at a copy width of 16); top 23 is equivalent for the
  table's decision, shown by enumerating its inputs, and nothing more; engine 14 and top 104
  change only speed (engine 14 adds 0.25% to the workload's cycles and 8% to 16% to the
  formats, two-jobs and errors runs), which no stated figure bounds; top 16 and 21 release
  a reset one or two cycles early, which the interface leaves open ("a few clk cycles"), and
  the engine's bench catches 21 at the engine's own ports. Top 95 survived until the
  memory models gave unknown read data in a write cycle.
- The top bench fails its workload run below 12.0 bytes a cycle for the six engines or 2.0
  for the slowest (the requirements' figures at a copy width of 8), not below the locked
  15 and 2.5, which the design misses (see above).

## Tools

The project needs the machine's `signoff` command (its sign-off, used as installed),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with its standard library only. Nothing else is
installed.

## Commands

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model self-tests, a regeneration check of `tests/cases/`, both testbenches, mutants and coverage under `signoff run --only`, beside the engine flow through global placement with scan stitching and its floorplan and scan check, engine views of that placement, top synthesis, and `signoff run --early` at both levels |
| `make check` | model self-tests, case regeneration check, the flow-stage test (`tests/flow/stage_test.sh`), the repair stage's guard tests (`tests/flow/eco_report_test.tcl`, `eco_hold_test.py`, `eco_held_test.tcl`, `eco_route_make_test.sh`) and both testbenches |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make engine-final engine-views` | the engine from synthesis to GDS, then its SPEF, latency file, timing views (one corner a session) and abstract |
| `make engine-eco` | the ECO stage on the routed engine: `scan_out` gates and buffers, hold repair, every signal net routed again, then the final report and GDS |
| `make top-synth top-floorplan top-place top-cts top-route top-eco top-final` | the top on the L with the engine views; each stage restarts from the saved database of the one before |
| `make top-eco-repair`, then `make top-final TOP_ROUTED=build/xhd_top/repaired.odb` | the repair after routing that keeps the routed wires, with its routing in up to five passes, each a session of its own, until one writes the routed database (`make top-eco-repair-route TOP_ECO_FIRST_PASS=N` resumes at pass N); not part of the build (run top-eco-repair-3) |
| `make top-picture` | the routed top's picture, `doc/pictures/xhd_top_routed.png`, from its final DEF |
| `make signoff` | both levels from a clean checkout to GDS (`make signoff-build`, the engine's ECO included), full `signoff run` of each, `scan-shift`, `scan-xcheck` and `measure`; fails at the end if any step failed |
| `make scan-shift scan-xcheck` | shift patterns through every chain of the final netlists; four-state reset check in Icarus (`scan-shift-cut` and `scan-xcheck-cut` show each failing on a cut netlist) |
| `make measure`, `make measure-selftest` | the project's own measurements on the sign-off layouts; each script run on a bad input, which must fail |

`build/` is not committed. Every build stage of both levels (`flow/scripts/stage.py`) runs
again only when the content of its input files or its command changed, never because of a
date, and keeps a stamp of those inputs in `build/*/stamps`. The engine's flow takes about
2.5 hours to its GDS on eight threads (89 minutes of it detailed routing), its ECO stage
about two hours, and its full sign-off 32 minutes. The top (run top-route-6) took 24 minutes
to place and 13 for its tree on four threads, then 40 for global routing with repair, 140
for detailed routing (eleven iterations) and about 2 for the ECO stage on fourteen, and 10
for the final stage and GDS. Its sign-off without drc took 26 minutes on eight cores
(top-signoff-2), and drc alone 2 hours 36 minutes on eight (top-drc-1). A run of `.ci/run`
on a clean clone of commit 5acd021, with an empty HOME and the engine's sign-off and a top
trial beside it, passed in 21 min 24 s; the aim is 20 minutes. The commits after it change only this README, the run records and the reasons in
`signoff/pending`.
The figures in this README come from the runs named beside them, at the commits that
`runs/runs.rst` gives.
