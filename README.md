# razorbill-xhd

The XPRESS Huffman decompression subsystem of a storage offload SoC, in ASAP7 at 900 MHz.
Six identical hardened engine partitions (`xhd_engine`) decode job-tagged compressed streams,
and a shared top (`xhd_top`) holds the AHB-Lite registers, the job and completion queues,
dispatch, the input router and the output merge. The die is an L around the host DMA station,
with all ports on the two notch edges. The specification is in `doc/` (`specification.rst`,
`interface.rst`, `integration.rst`, `design_review.rst`).

![routed engine](doc/pictures/xhd_engine_routed.png)

The routed engine after its ECO stage (run engine-signoff-5): the sixteen window banks in two
rows of facing pairs around four channels, the symbol tables and staging memory in the band
along the top edge, and the pin cluster at its right end.

![routed top](doc/pictures/xhd_top_routed.png)

The routed top (run top-route-7): the six engines (grey) on the L, the top's logic in the
45 um strips along the notch, signal wires coloured by layer from M2 (blue) to M7 (violet)
and the clock in white. The pictures are written by `make engine-picture-routed` and
`make top-picture`; the placed top is in `doc/pictures/xhd_top_placed.png` (run top-route-5).

## Status

The engine is signed off: its full `signoff run` with `--record` (run engine-signoff-5, at
2b035cd on the build of d8599bb) ends in SIGNOFF PASS, with setup at +8.2 ps, hold at
+3.5 ps, IR drop at 0.342% on VDD and 0.396% on VSS against its 0.4% share, and no pin over
the slew limit. Two changes made it pass. The clock buffers and inverters that stood
between a row end beside a macro halo and the row's first M5 strap now move onto that strap
pair after the tree is built, and slew repair aims 15% below the limit. The engine's timing
views now also limit the transition at every input pin to the kit's 320 ps. The top is not
signed off, and no top layout holds this engine yet.

The top (run top-route-7) was built with the floorplan's new grid (the engines' middle
straps and 2.0 um M8 and M9 straps) and the tree stage's fixes of that time. Its stages up to
routing read engine views written from the engine's tree stage, and the ECO and final stages
the finished views of run engine-signoff-4. Its first whole `signoff run` with `--record`
(run top-signoff-5, at d7700c4) passes drc (on 1,402 of 7,008 windows), lvs, routing, ir
(VDD 1.57% and VSS 1.22% against 1.6%), clocks, power and the function and logic groups. It
fails setup by 67.0 ps at SS (44 endpoints in the merge's output select), hold by up to
9.7 ps on scan inputs at all three corners and slew at 81 pins, all on their pending rows,
with levels and goals open. Its verdict was FAIL only because the record check found the
pending row that stood for the missing record stale. That row is removed, and the run has
not been repeated since.

The top's four-state reset check (`make scan-xcheck`) fails on this layout: scan_out[24] is
unknown after reset, since the tree stage's second stitch ends that chain on a data register
without reset and the top's scan_out ports were not gated. The shift through all 28 chains
passes on both final netlists. The tree stage now gates the top's four scan_out ports with
scan_en, and puts each clock gate's buffer back beside its gate (57 of them stood up to 43 um
away; the worst hold path's capture clock ran through such a gate's 14.7 fF wire). On the placed
database of top-route-7 the new tree stage's netlist passes the reset check and the shift
(run top-cts-3). Global route now repairs setup to 40 ps above zero, since sign-off read the
merge's long nets 70 ps slower than global route; on the trial's tree database it reached
+42.4 ps. None of this is on a routed top yet.

The project measurements on the flow's final databases of both levels (`make measure
MEASURE_STAGE=flow`, with top-signoff-4) pass utilization, channels, SLVT share, hold buffers
and the published latency, and miss flat timing, flat insertion (642.1 ps) and skew
(157.0 ps), and the clock budgets. The flat setup miss (-223.9 ps from dispatch into
u_engine5's job queue) comes from a wire of about 300 um without a repeater between the top's
last buffer and the engine's cmd_valid pin: it adds 380 ps and a 1.15 ns edge, and that edge
makes the engine's hold buffer on the port 156 ps slower than the view's fixed setup value
allows for. The top's own sign-off reads the same crossing at -40.4 ps. The engine's timing
views now give every input pin the kit's 320 ps transition limit, which the top's repair and
sign-off will then hold the wires to; at SS 223 engine input pins of the present top are
over it. The repair stage's guards are each seen to fail in `make check` (see below).

CI ran `.ci/run` with an empty HOME on a clean clone of 8107452 and passed in 1,233 s
(20 min 33 s, on an otherwise idle machine); the commits after it change only this file.
A trial on the merged flow changes before the records (the code of 0d2652d) had passed in
1,425 s beside the engine's ECO stage.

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
| scan | four chains an engine and the top's four, stitched by location; shift through all 28 chains passes on both final netlists, and the four-state reset check passes on the engine's and fails on the top's (scan_out[24] unknown; `make scan-shift scan-xcheck`, top-route-7); the tree stage now gates the top's ports, and its trial netlist passes both (top-cts-3) |
| engine layout | M5 straps at 2.7 um, clock cells off the rail ends; routed, ECO (scan_out gates and buffers, 2 hold buffers, every signal net rerouted), GDS and views per corner with input transition limits; full sign-off passes (engine-signoff-5) |
| top layout | new grid and tree fixes, routed with no violation, GDS (top-route-7); whole sign-off with `--record` passes drc, lvs, ir and the function and logic groups and leaves slack and electrical open on their rows (top-signoff-5); the repair stage that keeps the routed wires is not in the build (top-eco-repair-3) |
| project measurements (`make measure`) | on the flow's final databases of both levels (`MEASURE_STAGE=flow`, with top-signoff-4): utilization, channels, SLVT share, hold buffers and the published latency pass; flat timing, flat insertion and skew and the clock budgets miss |

## Targets against results

Figures name the run that made them; runs are recorded in `runs/`. Slacks are at SS (0.63 V,
100 C) for setup and FF for hold, with 5% OCV and 35 ps (setup) or 8 ps (hold) uncertainty.

| target | limit | `xhd_engine` | `xhd_top` | source |
|---|---|---|---|---|
| setup slack, SS, 1.111 ns | not negative | +8.2 ps | -67.0 ps, 44 endpoints (miss) | engine-signoff-5; top-signoff-5 |
| hold slack, FF | not negative | +3.5 ps | -9.7 ps, 122 endpoints, scan inputs (miss; also -2.9 ps at SS and -5.0 ps at TT) | engine-signoff-5; top-signoff-5 |
| flat timing, both levels in one session | not negative | | setup -223.9 ps (82 endpoints), hold -9.7 ps (16 endpoints) (miss) | `make measure MEASURE_STAGE=flow`, top-signoff-4 |
| sustained throughput per engine | 2.5 bytes a cycle (2.0 at a copy width of 8) | 2.724 | 2.585 (slowest engine) | `make bench` at f38f076 |
| sustained throughput, six engines | 15 bytes a cycle (12 at a copy width of 8) | | 14.93 | `make bench` at f38f076 |
| cells | 24,000 engine, 14,000 top (planned) | 27,228 synthesized | 18,867 of its own at synthesis | engine-signoff-2; top-route-2 |
| partition utilization | at least 52% | 54.1% | | `make measure`, top-signoff-4 |
| channels between partitions | at most 12 um | | 10.04 um | `make measure`, top-signoff-4 |
| SLVT share of cells | at most 32% | 22.3% | 3.6% | `make measure`, top-signoff-4 |
| hold-buffer area | under 10% of cell area | 5.9% | 3.7% | `make measure`, top-signoff-4 |
| global-route overflow | 0 | 0 | 0 | engine-signoff-5; top-route-7 |
| router and DRC violations | 0 | 0 and 0 (drc on 106 of 529 windows) | 0 after the router's fifth iteration; 0 in drc on 1,402 of 7,008 windows | engine-signoff-5; top-route-7; top-signoff-5 |
| static IR drop | 0.4% engine, 1.6% top | VDD 0.342%, VSS 0.396% | VDD 1.57% (11.0 mV), VSS 1.22%, both within | engine-signoff-5; top-signoff-5 |
| flat clock insertion, skew | 600 ps, 100 ps | engine alone: 266 ps latency at SS (engine-signoff-5) | 642.1 ps at SS, skew 157.0 ps (485.1 to 642.1 ps) (miss) | `make measure`, top-signoff-4 |
| published engine latency against flat | within 25 ps | | -4.9 ps at worst (u_engine1 at FF) | `make measure`, top-signoff-4 |
| SRAM clock lead | 0 to 15 ps ahead of neighbouring flops | 12 of 19 SRAMs inside | | engine-route-1 |
| mutants caught | 26 of 30 and 14 of 20 | 26, 19 | 26, 19 | `make mutants` at f38f076 |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | engine-signoff-2; `make coverage-top` at 893ede7 |

Misses and open items (each sign-off item is also in `signoff/pending`):
- Top slack: setup -67.0 ps at SS on 44 endpoints, from u_merge.lane[4].u_lane.first_last
  through the merge's output select (buffers with fanouts of 64 and 33) into u_merge.out_data,
  and hold down to -9.7 ps at FF on 122 scan inputs (SI), -2.9 ps at SS and -5.0 ps at TT
  (runs top-signoff-4 and top-signoff-5). The global route had read +2.8 ps; the path's
  buffers of fanout 64 and 33 and the gate after a 21.8 fF net take 168 and 139 ps on the
  extracted wires, so global route's estimate of these long nets is some 70 ps short. Global
  route now repairs to 40 ps above zero (+42.4 ps in the trial top-cts-3, not yet routed).
  The hold misses are behind clock gates whose buffers stood far from the gate, which the
  tree stage now mends (top-cts-3). The build's ECO
  stage keeps its repair off. On the layout before (top-route-6, -7.3 ps and -1.0 ps) the
  repair stage (`make top-eco-repair`) with the flow's
  dont-use list, on its own extraction, brought setup to +12.4 ps with six resized cells
  (three threshold-voltage swaps) and three pin swaps and hold to +4.0 ps with 21 buffers,
  and repaired 208 slew misses (at a 15% margin) with 131 buffers and 55 resized cells; on
  its routed layout the final stage read setup -34.1 ps (38 endpoints, worst dispatch's
  held word into engine 4's command register) and hold -3.6 ps (run top-eco-repair-3). The
  repaired nets' routed wires are longer than the repair allowed for.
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
- Top IR drop is within its 1.6% share on the layout with the engines' middle straps and
  2.0 um M8 and M9 straps, against 3.39% before (top-signoff-2). The whole run top-signoff-5
  reads VDD at 1.57% (11.0 mV at u_engine0's pins) and VSS at 1.22%, where the partial run
  top-signoff-4 on the same layout read VDD at 0.86%; the difference has not been traced, and
  the margin is 0.03%.
- Top slew: 81 pins over the 0.32 ns limit at SS, worst 0.48 ns at _21464_/Y, 24 of them
  D pins of u_merge.lane[3]'s data registers; 7 at TT and 4 at FF (run top-signoff-4). The
  tree stage now moves the tree's load cells after the stray tree buffers (200 moved) and
  buffers each scan_out port that a chain's last flop drives (all four of the top's), and
  no load cell is among the pins over, the clock slew at TT passes and every port has its
  buffer. The trial of the tree stage before this run had stopped on a clock group with no
  sinks, and the stage now names and leaves out such a group; none was found here, so the
  trial's cause is not known.
- Flat clock: insertion 642.1 ps at SS against 600 (at the clock pin of u_engine1's channel
  0 bank 0 SRAM) and skew 157.0 ps against 100 (485.1 to 642.1 ps). The engine's clk pin
  comes up to 293.3 ps after the root (trunk budget 260 ps), the port-to-sink delay in
  u_engine5 reaches 353.5 ps (budget 300 ps), and u_engine0's flops and SRAMs span 108.0 ps
  against the engine's 40 ps (`make measure MEASURE_STAGE=flow`, with top-signoff-4). The
  top's tree was balanced to the latency of the engine's tree-stage views (275 ps), 11 ps
  above the finished engine's 264 ps.
- Flat setup: -223.9 ps at SS from u_dispatch.engine_cmd_valid[5] into the capture
  registers of u_engine5's job queue (`make measure`, with top-signoff-4). About 300 um of
  wire on M2 and M3 runs without a repeater from the top's last buffer to the engine pin
  (380 ps, a 1.15 ns edge), and the edge slows the engine's hold buffer on the port by
  156 ps, which the view's fixed setup value cannot show. The top's own sign-off reads
  -40.4 ps there. The engine views now carry a 320 ps transition limit on every input pin;
  223 input pins of the engines in the present top are over it at SS. A top built from
  synthesis with such views did not converge in global routing (one gcell on the notch
  corner still carried ten nets over three tracks after 50 extra iterations, run
  top-cts-3), so the next top build needs that corner mended first.
- The engine's cmd_valid is not captured in a flop beside its pin: inside the engine it
  enables some 62 capture registers of the job queue through an AND2 and a BUFx6f, where
  the plan has every engine port driven by or captured in a flop next to its pin. The RTL
  has not been changed for it.
- Engine margins: VSS drop sits 0.004% under the engine's 0.4% share, at a BUFx24 of the
  tree at the end of a row beside a symbol-table halo that the rail-end move left in place
  (the cause is not traced), and setup has 8.2 ps (run engine-signoff-5).
- The top's layout of record (top-route-7) holds the engine of engine-signoff-4, whose own
  run failed ir and electrical, so the top's levels item stays open until a top is built
  with the engine of engine-signoff-5.
- The engine's flops and SRAMs span 89 ps at SS, over its 40 ps share of the 100 ps flat skew,
  and 7 of 19 SRAMs are outside 0 to 15 ps ahead of their flops (run engine-route-1).
- Top scan: the four-state reset check of the top's final netlist reads scan_out[24]
  unknown after reset (65 of 585 output checks, top-route-7). The tree stage's second
  stitch ends that chain on u_merge.lane[3].u_lane.second_data[7], which has no reset, and
  that layout's scan_out ports carry a buffer but no scan_en gate. The tree stage now gates
  the top's four ports; its trial netlist passes the check and the shift (top-cts-3), but no
  routed top has the gates yet.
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
date, and keeps a stamp of those inputs in `build/*/stamps`. The engine's flow took 1 hour
58 minutes to its routed database on eight threads (94 minutes of it detailed routing), its
ECO stage 1 hour 52 minutes and its views 6 minutes, beside the top's sign-off (run
engine-signoff-5); its full sign-off took 26 minutes. The top (run top-route-7) took 23
minutes to place and 12 for its tree on four threads, then 12 for global routing with
repair, 118 for detailed routing (five iterations, beside the engine's ECO stage) and 2 for
the ECO stage on fourteen, and 15 for the final stage and GDS. Its sign-off without drc, lvs
and the function and logic groups took 16 minutes on twelve cores (top-signoff-4), and its
whole sign-off 2 hours 18 minutes on eight, 2 hours 12 minutes of it in drc (top-signoff-5).
The figures in this README come from the runs named beside them, at the commits that
`runs/runs.rst` gives.
