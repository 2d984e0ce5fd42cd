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

The routed top (run top-route-9 after the ECO stage of run top-eco-slew-2: threshold-voltage
swaps, which moved no cell and no wire, and 23 repeaters on long wires): the six engines (grey) on the L, the top's logic in the
strips along the notch (45 um high and 31.6 um wide), signal wires coloured by layer from M2 (blue) to M7 (violet)
and the clock in white. The pictures are written by `make engine-picture-routed` and
`make top-picture`; the placed top is in `doc/pictures/xhd_top_placed.png` (run top-route-5).

## Status

The engine is signed off: its full `signoff run` with `--record` (run engine-signoff-5, at
2b035cd on the build of d8599bb) ends in SIGNOFF PASS, with setup at +8.2 ps, hold at
+3.5 ps, IR drop at 0.342% on VDD and 0.396% on VSS against its 0.4% share, and no pin over
the slew limit. Two changes made it pass. The clock buffers and inverters that stood
between a row end beside a macro halo and the row's first M5 strap now move onto that strap
pair after the tree is built, and slew repair aims 15% below the limit. The engine's timing
views now also limit the transition at every input pin to the kit's 320 ps. The top's
layout of run top-route-9 holds this engine.

The top (run top-route-9) is built from synthesis with the engine of engine-signoff-5. Its
vertical notch edge moved from x = 260.01 to 261.63 um, onto a boundary of global routing's
0.57 um gcells: at 260.01 a gcell column kept only 0.09 um inside the die, global routing
gave its crossing at the corner a capacity of 3 and sent 10 to 17 nets through it, and with
this engine's views the top's global route stopped there after 50 extra iterations (run
top-route-8), as it had with the views of the engine's tree stage (run top-cts-3). On the new
outline global routing converged after 17 extra iterations, and detailed routing ended with
no violation after five iterations (1 hour 16 minutes on fourteen threads). The tree stage's
fixes are in this layout: the top's four scan_out ports are gated with scan_en, and 64
clock gate buffers were put back beside their gates. Global route repaired setup to 40 ps
above zero and ended at +36.1 ps.

The top's ECO stage now swaps cells for their threshold-voltage twins on the routed
database and its extraction (`flow/xhd_top/eco_swap.tcl`, run top-eco-swap-2). In the kit's
LEF the twins differ only in their implant layers, and the stage compares pins, size and
the other obstructions before every swap, so no cell moves and no wire changes. On the
routed wires the trunks and gated branches had come out up to 40 ps off the tree stage's
estimate and long nets 20% slower than global route's: the stage slowed the tree of the
input router's skid registers (267 registers a slot, whose mean arrival at SS had come
53 ps before the top's mean), sped up the drivers of slow edges, slowed cells on short
paths and, where a path had no slower twin left, moved the capture or launch clock's leaf
buffers; 184 swaps in all, each judged on timing with guards on setup, hold and slew.

What the swaps could not fix were long wires: 150 to 210 um across the corner of the L on
M4 to M7 behind drivers already SL (up to BUFx16f), and a clock leaf of 59 um on M3 to
seven flops of u_dispatch.command[4]; their resistance made the slew. The ECO stage now puts
a repeater on each such wire after the swaps (`flow/xhd_top/eco_slew.tcl`, run
top-eco-slew-2): a BUFx6f on 22 data nets with a load over 0.31 ns at some corner and a
BUFx4f halfway down the clock leaf, each halfway along the L-shaped path round the core's
corner. Only the 46 nets that they split are routed again, with every other net held as a
special net (the repair stage's routing passes: two, 27 minutes); the database is
extracted again and the swaps run a second time. No pin is left over the slew limit
(worst 0.310 ns at SS), the clock pins reach 53.9 ps at TT, and setup moved from +30.0 to
+28.0 ps (partial sign-off top-signoff-11).

Its whole `signoff run` with `--record` (run top-signoff-12, at a271132, on the layout of
top-eco-slew-2) ends in SIGNOFF OPEN with one group open: 27 groups pass, among them slack
(setup +28.0 ps at SS; hold +3.4 ps at SS, +6.7 ps at TT and +2.2 ps at FF, where
top-signoff-7 read -18.0, -6.5 and -9.4 ps before the swaps), electrical (no pin over
0.32 ns), clocks (clock slew 53.9 ps at TT; port-register skew on clk 44.6 ps at SS against
55.6 ps), drc (on 1,402 of 7,008 windows), lvs, routing, ir (VDD 1.571%, 11 mV, against
1.6%), levels (the engine inside is the signed-off one), power (898.6 mW on the workload at
TT) and the function and logic groups. The one open item is the throughput goal (14.93
against the locked 15, which the limits state for a copy width of 16; the requirements set
12 at the width of 8 in the RTL), on its pending row. The top is therefore not signed off.

The top's four-state reset check passes on the final netlists of top-eco-slew-2 and
engine-signoff-5 (585 output checks), as does the shift through all 28 chains (`make
scan-shift scan-xcheck`).

The project measurements on the flow's final databases of both levels (`make measure
MEASURE_STAGE=flow`, layout top-eco-slew-2 with the engine of engine-signoff-5) pass
utilization (54.1%), channels (10.04 um), SLVT share (22.2% and 3.6%), hold buffers (6.2%
and 5.2% of cell area), the published latency (-5.3 ps at worst) and now flat setup
(+8.0 ps at SS, against -223.9 ps on top-route-7): the engine views' 320 ps input transition
limit left six buffers on the path from dispatch to u_engine5's cmd_valid, whose edge
at the pin is now 107 ps instead of 1.15 ns. They miss flat hold (-8.8 ps at FF on 119
endpoints, from u_input_router.lane[2] into u_engine2's input skid registers, where the
top's own sign-off with the engine's timing view passes; -21.4 ps on 150 before the swaps),
flat insertion (664.3 ps at an
SRAM clock pin of u_engine4) and skew (182.5 ps, 481.7 to 664.3 ps), and the clock budgets
(u_engine4's clk pin 319.9 ps after the root against the trunk's 260 ps, 344.3 ps port to
sink in u_engine4 against 300 ps, 99.0 ps within u_engine0 against 40 ps). The repair
stage's guards are each seen to fail in `make check` (see below).

CI ran `.ci/run` with an empty HOME on a clean clone of 46b62fc (the ECO stage's repeaters
and their test) and passed in 1,486 s (24 min 46 s, at a lowered priority beside the top's
final stage and the engine's flow of a clean checkout); the commits after it change only the
run records, the pending list, the routed picture and this file.

RTL freeze: the RTL was frozen at commit 893ede7 and changed once since, at commit 12f71fc,
for a review finding: the engine's `cmd_valid` enabled some 62 capture registers of the job
queue through an AND2 and a buffer, where every engine port must be captured in a flop beside
its pin. The command register now loads whenever `cmd_ready` is 1, so `cmd_valid` reaches two
flops; both benches give the same figures as before (14.93 and 2.585 bytes a cycle). Later RTL
changes need a reason from a report, a review or a failing test.

| item | state |
|---|---|
| reference model, encoder, test cases | done; 29 model self-tests pass |
| RTL, `COPY_BYTES` = 8 | frozen at 893ede7, changed at 12f71fc for the `cmd_valid` port register |
| testbenches (engine 6 runs, top 12 runs) | pass |
| mutants | engine 26 of 30 and 19 of 20, top 26 of 30 and 19 of 20 (`make mutants` at f38f076); both at the bar of 26 of 30 with no margin |
| coverage (in CI) | 100% of lines and branches at both levels with reasoned exclusions |
| scan | four chains an engine and the top's four, stitched by location; on the final netlists of top-eco-slew-2 and engine-signoff-5 the shift through all 28 chains and both four-state reset checks pass (`make scan-shift scan-xcheck`) |
| engine layout | M5 straps at 2.7 um, clock cells off the rail ends; routed, ECO (scan_out gates and buffers, 2 hold buffers, every signal net rerouted), GDS and views per corner with input transition limits; full sign-off passes (engine-signoff-5) |
| top layout | notch edge at 261.63 um, tree fixes, routed with no violation (top-route-9, with the engine of engine-signoff-5), threshold-voltage swaps and 23 slew repeaters in the ECO stage, GDS (top-eco-slew-2); whole sign-off with `--record` (top-signoff-12) passes 27 groups, slack, electrical, clocks, drc, ir and levels among them, and leaves only the throughput goal open on its row (the locked figure misstates the requirements at a copy width of 8); the repair stage that adds cells by `repair_design` after routing is not in the build |
| project measurements (`make measure`) | on the flow's final databases of both levels (`MEASURE_STAGE=flow`, top-eco-slew-2 and engine-signoff-5): utilization, channels, SLVT share, hold buffers, the published latency and flat setup pass; flat hold, flat insertion and skew and the clock budgets miss |

## Targets against results

Figures name the run that made them; runs are recorded in `runs/`. Slacks are at SS (0.63 V,
100 C) for setup and FF for hold, with 5% OCV and 35 ps (setup) or 8 ps (hold) uncertainty.

| target | limit | `xhd_engine` | `xhd_top` | source |
|---|---|---|---|---|
| setup slack, SS, 1.111 ns | not negative | +8.2 ps | +28.0 ps | engine-signoff-5; top-signoff-12 |
| hold slack, FF | not negative | +3.5 ps | +2.2 ps (+3.4 ps at SS, +6.7 ps at TT) | engine-signoff-5; top-signoff-12 |
| flat timing, both levels in one session | not negative | | setup +8.0 ps; hold -8.8 ps at FF (119 endpoints) (miss) | `make measure MEASURE_STAGE=flow`, top-eco-slew-2 and engine-signoff-5 |
| sustained throughput per engine | 2.5 bytes a cycle (2.0 at a copy width of 8) | 2.724 | 2.585 (slowest engine) | `make bench` at f38f076 |
| sustained throughput, six engines | 15 bytes a cycle (12 at a copy width of 8) | | 14.93 | `make bench` at f38f076 |
| cells | 24,000 engine, 14,000 top (planned) | 27,228 synthesized | 18,867 of its own at synthesis | engine-signoff-2; top-route-2 |
| partition utilization | at least 52% | 54.1% | | `make measure MEASURE_STAGE=flow`, top-eco-slew-2 and engine-signoff-5 |
| channels between partitions | at most 12 um | | 10.04 um | `make measure MEASURE_STAGE=flow`, top-eco-slew-2 and engine-signoff-5 |
| SLVT share of cells | at most 32% | 22.2% | 3.6% | `make measure MEASURE_STAGE=flow`, top-eco-slew-2 and engine-signoff-5 |
| hold-buffer area | under 10% of cell area | 6.2% | 5.2% | `make measure MEASURE_STAGE=flow`, top-eco-slew-2 and engine-signoff-5 |
| global-route overflow | 0 | 0 | 0 (after 17 extra iterations) | engine-signoff-5; top-route-9 |
| router and DRC violations | 0 | 0 and 0 (drc on 106 of 529 windows) | 0 after the router's fifth iteration and after the ECO's second routing pass; 0 in drc on 1,402 of 7,008 windows | engine-signoff-5; top-route-9, top-eco-slew-2; top-signoff-12 |
| static IR drop | 0.4% engine, 1.6% top | VDD 0.342%, VSS 0.396% | VDD 1.571% (11 mV), VSS 1.209%, within | engine-signoff-5; top-signoff-12 |
| flat clock insertion, skew | 600 ps, 100 ps | engine alone: 266 ps mean latency at SS, sinks 230 to 321 ps (engine-signoff-5) | 664.3 ps at SS, skew 182.5 ps (481.7 to 664.3 ps) (miss) | `make measure MEASURE_STAGE=flow`, top-eco-slew-2 and engine-signoff-5 |
| published engine latency against flat | within 25 ps | | -5.3 ps at worst (u_engine3 at FF) | `make measure MEASURE_STAGE=flow`, top-eco-slew-2 and engine-signoff-5 |
| SRAM clock lead | 0 to 15 ps ahead of neighbouring flops | 12 of 19 SRAMs inside | | engine-route-1 |
| mutants caught | 26 of 30 and 14 of 20 | 26, 19 | 26, 19 | `make mutants` at f38f076 |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | engine-signoff-2; `make coverage-top` at 893ede7 |

Misses and open items (each sign-off item is also in `signoff/pending`):
- Top hold passes at every corner since the ECO stage's swaps (run top-signoff-11 on layout
  top-eco-slew-2: +3.4 ps at SS, +6.7 ps at TT, +2.2 ps at FF), where the routed layout of
  top-route-9 read -18.0, -6.5 and -9.4 ps (top-signoff-7). Setup rose from +21.6 to
  +28.0 ps. The margins are small: the FF figure is an input-port path (scan_in[11] into
  u_engine2) through one R buffer, which no swap can slow further, and the flow's own FF
  corner reads it at -9.9 ps. The repair stage that adds cells after routing (`make
  top-eco-repair`) is not in the build: on an earlier layout (top-route-6) it repaired
  setup and hold on its own extraction, but its routed wires were longer than it allowed
  for and the final stage read setup -34.1 ps (run top-eco-repair-3); it takes about two
  and a half hours on twelve threads and has not been run on top-route-9.
- The port registers on clk spread 44.6 ps at SS against 55.6 ps (68.2 ps before the
  swaps; run top-signoff-11): the routed trunks and gated branches had come out up to 40 ps
  off the tree stage's estimate, and the swaps slowed the skid registers' tree, which had
  come earliest.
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
  the margin is 0.03% (VDD 1.571% and VSS 1.209% on top-eco-slew-2, run top-signoff-12).
- Top slew and clock slew pass since the ECO stage's repeaters (run top-signoff-11 on layout
  top-eco-slew-2): worst 0.310 ns at SS against 0.32 ns, and 53.9 ps at TT on the clock pins
  against 60 ps. The data limit that the stage aims at (0.31 ns) leaves 10 ps for the
  difference between its extraction and sign-off's, which on this layout was nil. A
  repeater takes every load of its net at least half as far from the driver as the nearest
  load over the limit: when it took only the load over the limit (run top-eco-slew-1), the
  rerouted wire left to a neighbouring load came out at 0.371 ns.
- Flat clock: insertion 664.3 ps at SS against 600 (at the clock pin of u_engine4's channel
  0 bank 0 SRAM) and skew 182.5 ps against 100 (481.7 to 664.3 ps). u_engine4's clk pin
  comes 319.9 ps after the root (trunk budget 260 ps) and u_engine3's at 241.3 ps, the
  port-to-sink delay in u_engine4 reaches 344.3 ps (budget 300 ps), and u_engine0's flops and
  SRAMs span 99.0 ps against the engine's 40 ps, its flops alone 56.6 ps (`make measure
  MEASURE_STAGE=flow` on the final databases of top-eco-slew-2 and engine-signoff-5;
  665.7 and 183.6 ps on top-eco-swap-2, 642.1 and 157.0 ps on top-route-7). The engine publishes a mean latency of 266 ps at SS, but its
  sinks reach from 230 to 321 ps after its pin, so balancing the pins to the mean cannot
  keep the flat figures inside the budgets; the top's own registers reach 618.6 ps.
- Flat hold: -8.8 ps at FF on 119 endpoints, from u_input_router.lane[2]'s word registers
  into u_engine2's input skid registers (`make measure`, as above; -9.4 ps on 126 on
  top-eco-swap-2, -21.4 ps on 150 before the swaps), where the top's own sign-off with the engine's timing view passes. Flat setup now passes at
  +8.0 ps: with the engine views' 320 ps input transition limit the repair left six buffers
  on the path from dispatch to u_engine5's cmd_valid (its edge at the pin is 107 ps,
  against 1.15 ns and a flat setup of -223.9 ps on top-route-7).
- `make signoff` from a clean checkout has not yet run to its end, so the README's table has
  no line of it. A clean clone of d01df19 (the commit before the repeaters) was started
  with an empty HOME: the engine's flow reached its routed GDS in 2 hours 15 minutes on
  eight threads beside the other runs, and its ECO stage was still routing when this file
  was written. The whole chain (engine flow, ECO and views, about four hours; the top to
  GDS, about two and a half; the sign-off of both levels, about two) is longer than one
  working session, and the stage stamps let a later session carry it on from the stages
  already built, with the same commit.
- The engine's cmd_valid is not captured in a flop beside its pin: inside the engine it
  enables some 62 capture registers of the job queue through an AND2 and a BUFx6f, where
  the plan has every engine port driven by or captured in a flop next to its pin. The RTL
  has not been changed for it.
- Engine margins: VSS drop sits 0.004% under the engine's 0.4% share, at a BUFx24 of the
  tree at the end of a row beside a symbol-table halo that the rail-end move left in place
  (the cause is not traced), and setup has 8.2 ps (run engine-signoff-5).
- The engine's flops and SRAMs span 89 ps at SS, over its 40 ps share of the 100 ps flat skew,
  and 7 of 19 SRAMs are outside 0 to 15 ps ahead of their flops (run engine-route-1).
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
| `make check` | model self-tests, case regeneration check, the flow-stage test (`tests/flow/stage_test.sh`), the repair stage's guard tests (`tests/flow/eco_report_test.tcl`, `eco_hold_test.py`, `eco_held_test.tcl`, `eco_route_make_test.sh`), the swap's footprint guard test (`tests/flow/eco_swap_test.tcl`) and both testbenches |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make engine-final engine-views` | the engine from synthesis to GDS, then its SPEF, latency file, timing views (one corner a session) and abstract |
| `make engine-eco` | the ECO stage on the routed engine: `scan_out` gates and buffers, hold repair, every signal net routed again, then the final report and GDS |
| `make top-synth top-floorplan top-place top-cts top-route top-eco top-final` | the top on the L with the engine views; each stage restarts from the saved database of the one before; `top-eco` swaps threshold-voltage twins on the routed database (`flow/xhd_top/eco_swap.tcl`, its swaps and what is left in `5_eco_swaps.txt` among the reports), then puts repeaters on the long wires still over the slew limit (`flow/xhd_top/eco_slew.tcl`, listed in `5_eco_slew.txt`), routes the nets that they split and swaps again (`5_eco_swaps_2.txt`) |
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
engine-signoff-5); its full sign-off took 26 minutes. The top (run top-route-9) took 22
minutes to place and 12 for its tree on four threads, then 27 for global routing with
repair (17 extra iterations), 76 for detailed routing (five iterations) and, with the
swaps and repeaters of run top-eco-slew-2, 39 minutes for the ECO stage on fourteen threads
and twelve (27 of them in two routing passes), and 23 for the final stage and GDS, all
beside the engine's flow of a clean checkout on eight threads. Its partial sign-off of slack, electrical, clocks and levels took 10 minutes
on four cores (top-signoff-11), and its whole sign-off 1 hour 59 minutes on twelve, most of
it in drc, beside the engine's flow of a clean checkout, the measurements and a CI trial
(top-signoff-12; 1 hour 40 minutes in top-signoff-10).
The figures in this README come from the runs named beside them, at the commits that
`runs/runs.rst` gives.
