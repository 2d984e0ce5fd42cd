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

The design is not signed off. Both levels are routed with no router violation and have a
GDS. The engine has had a full `signoff run` (run engine-signoff-2) in which every check but
ir passes. The top (run top-route-6) was routed clean in 140 minutes of detailed routing on
fourteen threads and finished to its GDS; a `signoff run` of every check but drc, coverage
and mutants on it (run top-signoff-1) passes routing, lvs, gatesim, equiv, rtl and power, and
fails slack by 7.3 ps (setup, 3 endpoints) and 1.0 ps
(hold, 3 endpoints), ir (3.4% against 1.6%), electrical (slew at 80 pins and one unbuffered
scan port), clocks (slew at 15 clock pins at TT), constrained and crossings (the scan paths
through the engines' views). drc has not run on the top: it would read about 750 windows,
against the engine's 106 in 32 minutes, so it was left for a run of its own; the coverage and mutants checks ran on the same RTL before (commit 893ede7). Every
miss is in `signoff/pending`. Flat timing, the flat clock report and the other project
measurements ran on both levels' final databases and the flow's SPEF (`make measure
MEASURE_STAGE=flow`, run top-signoff-1). On sign-off's own layouts (the default) they stop:
in the engine's SPEF from sign-off the net names do not match its netlist (29,256 drivers
unannotated when the engine is read alone), which the flat session is not yet able to read.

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
| mutants | engine 26 of 30 and 19 of 20, top 26 of 30 and 18 of 20; both at the bar with no margin |
| coverage (in CI) | 100% of lines and branches at both levels with reasoned exclusions |
| scan | four chains an engine and the top's four, stitched by location; shift through all 28 chains and the four-state reset check pass on both final netlists (`make scan-shift scan-xcheck`, top-route-6) |
| engine layout | routed, ECO (scan_out gates and buffers, 7 hold buffers, every signal net rerouted), DRC and LVS clean under sign-off, GDS and views per corner; full sign-off fails ir only |
| top layout | routed with no violation, GDS; repair after routing is off, since its detailed route took every net again (top-route-6); sign-off without drc fails slack, ir, electrical, clocks, constrained and crossings (top-signoff-1) |
| project measurements (`make measure`) | on the flow's final databases and SPEF: utilization, channels, SLVT share, hold buffers and the published latency pass; flat timing, flat insertion and skew and the clock budgets miss (top-signoff-1); on sign-off's own SPEF the flat session cannot read the engine's names |

## Targets against results

Figures name the run that made them; runs are recorded in `runs/`. Slacks are at SS (0.63 V,
100 C) for setup and FF for hold, with 5% OCV and 35 ps (setup) or 8 ps (hold) uncertainty.

| target | limit | `xhd_engine` | `xhd_top` | source |
|---|---|---|---|---|
| setup slack, SS, 1.111 ns | not negative | +13.6 ps | -7.3 ps, 3 endpoints (miss) | engine-signoff-2; top-signoff-1 |
| hold slack, FF | not negative | +4.0 ps | -1.0 ps, 3 endpoints (miss) | engine-signoff-2; top-signoff-1 |
| flat timing, both levels in one session | not negative | | setup -7.3 ps (3 endpoints), hold -1.2 ps (4 endpoints) (miss) | `make measure MEASURE_STAGE=flow`, top-signoff-1 |
| sustained throughput per engine | 2.5 bytes a cycle (2.0 at a copy width of 8) | 2.724 | 2.585 (slowest engine) | engine-signoff-2; top bench at 893ede7 |
| sustained throughput, six engines | 15 bytes a cycle (12 at a copy width of 8) | | 14.93 | top bench at 893ede7 |
| cells | 24,000 engine, 14,000 top (planned) | 27,228 synthesized | 18,867 of its own at synthesis | engine-signoff-2; top-route-2 |
| partition utilization | at least 52% | 54.1% | | `make measure MEASURE_STAGE=flow`, top-signoff-1 |
| channels between partitions | at most 12 um | | 10.04 um | `make measure MEASURE_STAGE=flow`, top-signoff-1 |
| SLVT share of cells | at most 32% | 22.1% | 3.9% | `make measure MEASURE_STAGE=flow`, top-signoff-1 |
| hold-buffer area | under 10% of cell area | 6.5% | 3.9% | `make measure MEASURE_STAGE=flow`, top-signoff-1 |
| global-route overflow | 0 | 0 | 0 | engine-route-1; top-route-6 |
| router and DRC violations | 0 | 0 and 0 | 0 after the router's eleventh iteration; drc not run | engine-eco-1; engine-signoff-2; top-route-6 |
| static IR drop | 0.4% engine, 1.6% top | 0.456% VDD, 0.434% VSS (miss) | 3.39% VDD, 3.33% VSS, worst at engine centres (miss) | engine-signoff-2; top-signoff-1 |
| flat clock insertion, skew | 600 ps, 100 ps | engine alone: 262 ps latency at SS | 657.9 ps at SS, skew 172.9 ps (485.1 to 657.9 ps) (miss) | `make measure MEASURE_STAGE=flow`, top-signoff-1 |
| published engine latency against flat | within 25 ps | | -11.3 ps at worst (u_engine1 at FF) | `make measure MEASURE_STAGE=flow`, top-signoff-1 |
| SRAM clock lead | 0 to 15 ps ahead of neighbouring flops | 12 of 19 SRAMs inside | | engine-route-1 |
| mutants caught | 26 of 30 and 14 of 20 | 26, 19 | 26, 18 | engine-signoff-2; `make mutants-top` at 893ede7 |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | engine-signoff-2; `make coverage-top` at 893ede7 |

Misses and open items (each sign-off item is also in `signoff/pending`):
- Top slack: setup -7.3 ps at SS on 3 endpoints (dispatch's held word into its command
  registers) and hold -1.0 ps at FF on 3 scan inputs (SI) of the merge lanes. The ECO
  stage found the same figures on its own extraction, but its repair is off: its
  detailed_route after repair took every net again, and counted 408,748 violations at 10% of
  its first iteration. A repair that keeps the routed wires is open.
- Top IR drop is 3.39% (VDD) and 3.33% (VSS) against 1.6%, worst at 23.7 mV at (115.0,
  115.4) um in u_engine0 and 23.3 mV at (595.0, 115.0) um in u_engine2, the centres of those
  engines; the cause has not been traced yet.
- Top slew: 80 pins over the 0.32 ns limit at SS (worst at a clock load cell of the tree,
  0.49 ns) and 15 clock pins over the clock's 60 ps at TT (77.6 ps). scan_out[25] leaves the
  top's chain without a buffer, since the scan chains are stitched again after the tree.
- Scan ports through the engines: the engine's timing views are written in the functional
  mode, where its scan_out is gated low and its scan_in reaches only deselected scan inputs,
  so they carry no arc for either. At the top the 24 scan_out ports that the engines drive
  are unconstrained and the 48 scan paths show as unlisted crossings. A view of the shift
  mode is open.
- Flat clock: insertion 657.9 ps at SS against 600 and skew 172.9 ps against 100. The
  earliest sinks are the top's own registers (485.1 ps); the latest are the SRAMs of each
  engine's channel 0, which come 99.3 ps after the engine's earliest SRAM and 16 ps after
  their flops. The engine's clk pin comes 246 to 313 ps after the root (trunk budget 260 ps),
  and inside each engine the port-to-sink delay reaches 345.5 ps (budget 300 ps).
- Engine IR drop is 0.456% (VDD) and 0.434% (VSS) against its 0.4% share. The M6 straps need a
  closer pitch or more width over the band, which needs the engine's floorplan and routing again.
- The engine's flops and SRAMs span 89 ps at SS, over its 40 ps share of the 100 ps flat skew,
  and 7 of 19 SRAMs are outside 0 to 15 ps ahead of their flops (run engine-route-1).
- drc has not run on the top's GDS, and the top has had no single `signoff run` of every
  check.
- At a copy width of 8 the requirements set the throughput targets to 2.0 bytes a cycle per
  engine and 12 for the six, but the locked goals keep 2.5 and 15. The top's 14.93 misses the
  locked 15, which is listed as pending with that reason.
- Both levels' mutant scores are at the bar of 26 of 30 with no margin. The survivors change
  only speed, a reset release by a cycle that the interface leaves open, or logic that no
  output uses; one new survivor in a later draw would fail the bar.

## Tools

The project needs the machine's `signoff` command (its sign-off, used as installed),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with its standard library only. Nothing else is
installed.

## Commands

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model self-tests, a regeneration check of `tests/cases/`, both testbenches, mutants and coverage under `signoff run --only`, beside the engine flow through global placement with scan stitching and its floorplan and scan check, engine views of that placement, top synthesis, and `signoff run --early` at both levels |
| `make check` | model self-tests, case regeneration check, the flow-stage test (`tests/flow/stage_test.sh`) and both testbenches |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make engine-final engine-views` | the engine from synthesis to GDS, then its SPEF, latency file, timing views (one corner a session) and abstract |
| `make engine-eco` | the ECO stage on the routed engine: `scan_out` gates and buffers, hold repair, every signal net routed again, then the final report and GDS |
| `make top-synth top-floorplan top-place top-cts top-route top-eco top-final` | the top on the L with the engine views; each stage restarts from the saved database of the one before |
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
for the final stage and GDS. Its sign-off without drc (top-signoff-1) took 30 minutes
on eleven cores. A run of `.ci/run` on a clean clone of commit b376903, with an empty HOME and
nothing else running, passed in 22 min 44 s (2ac9b5d: 21 min 22 s); the aim is 20 minutes.
The commits after it change only the README, the run records and the top's picture.
The figures in this README come from the runs named beside them, at the commits that
`runs/runs.rst` gives.
