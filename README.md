# razorbill-xhd

The XPRESS Huffman decompression subsystem of a storage offload SoC, in ASAP7 at 900 MHz.
Six identical hardened engine partitions (`xhd_engine`) decode job-tagged compressed streams,
and a shared top (`xhd_top`) holds the AHB-Lite registers, the job and completion queues,
dispatch, the input router and the output merge. The die is an L around the host DMA station,
with all ports on the two notch edges. The specification is in `doc/` (`specification.rst`,
`interface.rst`, `integration.rst`, `design_review.rst`).

![placed top](doc/pictures/xhd_top_placed.png)

The placed top (run top-place-2): the six engines in blue, the top's logic in the two 30 um
strips near the notch corner. The placed engine is in `doc/pictures/xhd_engine_placed.png`
(run engine-copy8-place). Both pictures are written by the flow (`make engine-picture`, and the
top's placement hook) and scaled down for this page.

## Status

The design is not signed off. Both levels are synthesized at the full clock with scan-ready
cells, floorplanned as designed and placed. There is no clock tree, routing, GDS or full
`signoff run` yet, and the RTL is not frozen.

| item | state |
|---|---|
| reference model, encoder, test cases | done; 29 model self-tests pass |
| engine RTL, all five units and 19 SRAMs | done, `COPY_BYTES` = 8 |
| top RTL | done |
| engine testbench (6 runs) | passes under `signoff run --only lock,design,bench` |
| top testbench (12 runs) | passes under `signoff run --only lock,design,bench` |
| mutants | engine passes (27 of 30, 19 of 20); top misses (22 of 30 against 26; the control draw passes), listed in `signoff/pending` |
| engine and top placed at 1.111 ns | done, within the placed-slack target |
| clock trees, routing, GDS, full sign-off, flat timing, project scripts | open |
| coverage | not run; it starts at RTL freeze |

## Targets against results

Figures name the run that made them; runs are recorded in `runs/`. Placed slacks are at SS
(0.63 V, 100 C) with 5% OCV and 35 ps uncertainty, on ideal clocks and placement parasitics.

| target | limit | `xhd_engine` | `xhd_top` | source |
|---|---|---|---|---|
| setup slack after placement, SS, 1.111 ns | no worse than -56 ps (about 5% of the period) | +18.5 ps | +0.9 ps | runs engine-copy8-place (b65055d), top-place-2 (b2c5f39) |
| hold slack, FF | 0 after repair | -12.2 ps before any tree or hold repair | not judged | engine-copy8-place |
| sustained throughput per engine | 2.5 bytes a cycle (2.0 at a copy width of 8) | 2.724 | 2.585 (slowest engine) | testbench workload runs at 3ab8f59 |
| sustained throughput, six engines | 15 bytes a cycle (12 at a copy width of 8) | | 14.925 | top testbench workload run at 3ab8f59 |
| cells | 24,000 engine, 14,000 top (planned) | 27,365 | 18,949 of its own | first synthesis by unit, `doc/specification.rst` |
| partition utilization | at least 52% | 52.9% | | engine-copy8-place, engine check |
| channels between partitions | at most 12 um | | 10 um by floorplan, not measured by a script yet | `flow/xhd_top/macros.tcl` |
| SLVT share of cells | at most 32% | 16.6% | 0% | placed databases of the runs above |
| global-route overflow | 0 before detailed routing | 1,218 (trial) | not run | engine-copy8-place |
| mutants caught | 26 of 30 and 14 of 20 | 27 of 30, 19 of 20 | 22 of 30 (miss); control draw passes | `signoff run --only mutants` at 3ab8f59 |
| clock insertion, skew, published latency, hold buffers, IR drop, DRC, LVS, flat timing | requirements 5 and 6 | not run | not run | the clock tree and routing are the next stage |

Misses and open items:
- The engine is 27,365 cells at the smaller copy width, above the planned 24,000, and the
  top's own logic is 18,949 against 14,000. Both are within the size check's ceilings.
- At a copy width of 8 the requirements set the throughput targets to 2.0 bytes a cycle per
  engine and 12 for the six, but the locked goals keep 2.5 and 15. The top's 14.925 misses
  the locked 15; the goals check has not been run, so it is not yet a listed sign-off item.
- The engine's trial global route overflows by 1,218 gcells over the central bank channels,
  because synthesis merges the bank-mux trees of different channels. This must be fixed
  before detailed routing.
- The top's placed margin is 0.9 ps, on the enable fanout of the input router's beat
  registers.
- The top's mutants miss their bar (22 of 30). Survivors sit in reset settling (the first
  stages of the core and fabric reset synchronizers, the queues' reset Gray values), in
  `in_count` of transfers before a frame's last, and in corner cases inside single engine
  instances that the six-engine runs do not repeat on every engine.
- The top's slowest-engine figure is measured on lanes of jobs rebuilt from the output
  stream (jobs whose output cannot overlap ran on one engine), since the testbench cannot see
  which engine ran a job. The six-engine figure counts from the first accepted job write.
- Engine mutants that survive and why: a refill request while the decoder idles (costs only
  cycles), decoder limits without a reset (always loaded before use), an odd-start table
  placement that a later fix-up rewrites, and a lane select that only a copy width of 16 can
  reach.

## Tools

The project needs the machine's `signoff` command (its sign-off, used as installed),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator,
KLayout and Python 3 with its standard library only. Nothing else is installed.

## Commands

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model self-tests, a regeneration check of `tests/cases/`, both testbenches and mutants under `signoff run --only`, beside the engine flow through global placement with its floorplan and scan check, engine views of that placement, top synthesis, and `signoff run --early` at both levels |
| `make check` | model self-tests, case regeneration check and both testbenches |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make engine-place engine-abstract engine-check engine-timing engine-picture` | the engine through placement, its views, floorplan and scan check, timing report and picture |
| `make top-place` | the top through placement on the L, with the engine views |

`build/` is not committed. A run of `.ci/run` on a clean clone of commit 2ce1d45 took 22 min
24 s on this machine (15 cores), most of it the engine's global placement beside the top's
mutants, and failed only on the top's mutant bar, which `signoff/pending` now lists. The aim
is 20 minutes.
