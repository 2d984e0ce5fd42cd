# razorbill-xhd

The XPRESS Huffman decompression subsystem of a storage offload SoC, in ASAP7 at 900 MHz.
Six identical hardened engine partitions (`xhd_engine`) decode job-tagged compressed streams,
and a shared top (`xhd_top`) holds the AHB-Lite registers, the job and completion queues,
dispatch, the input router and the output merge. The die is an L around the host DMA
station. The specification is in `doc/` (`specification.rst`, `interface.rst`,
`design_review.rst`).

![placed top](doc/pictures/xhd_top_placed.png)

## Status

STATUS_TABLE

## Targets against results

RESULTS_TABLE

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and
Python 3 (standard library only). Nothing else is installed.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI set: model self-tests, a regeneration check of `tests/cases/`, both testbenches and mutants under `signoff run --only`, the engine flow through global placement with the floorplan and scan check, and `signoff run --early` at both levels |
| `make check` | model self-tests, case regeneration check and both testbenches |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make engine-place`, `make top-place` | synthesis, floorplan and placement of each level under `build/` |

`build/` is not committed. The CI script is `.ci/run`, which calls `make test`.
