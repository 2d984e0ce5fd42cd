top-grt-1
=========

A trial of the top's slew aims before detailed routing: the top of commit bd5539f with
``SLEW_MARGIN = 30`` added to its configuration, from synthesis to global route on four
threads, in a scratch clone. Its engine views were written from the tree stage of run
engine-build-2 (``4_cts.odb``, placement parasitics) because the routed engine was not yet
built, so its timing at the engine pins is not that of a real build; slew on the top's own
nets, which this trial judges, does not depend on them. Figures are the flow's own.

Placement and tree
------------------

With the repair aiming at 0.224 ns, placement's repair found 1,541 slew violations and
inserted 2,948 buffers on 1,441 nets and resized 293 cells. At the tree stage the project's
report read setup -18.1 ps at SS and hold +4.9 ps at FF, and the removal checks that the
engine views now carry at each engine's ``rst_n`` held at FF by at least 27.9 ps (the worst
path from ``test_mode``, which the flow's mode leaves free), with no removal buffer.

Global route
------------

Global routing converged with no overflow (322,476 vias, 881,553 um). Its repair found 588
slew violations (700 buffers on 465 nets, 197 cells resized), repaired setup to +34.5 ps
against its 40 ps aim (RSZ-0062 on the rest) and inserted 348 hold buffers.

Slew on global route's parasitics after that repair, at SS and FF: 73 pins over 0.32 ns,
69 of them output ports (66 ``out_data``, ``out_valid``, ``out_last``, ``scan_out[14]``;
up to 1.02 ns at ``out_data[44]``, whose BUFx4f driver stands at (316.4, 266.0) um and its
port on the notch's upright edge at y = 301.4 um) and four the inputs of repeaters that
the repair had put at both ends of wires across the inner corner of the L, 325 to 499 ps.
The worst, ``net19672``, joins repeaters 113 um apart with 39.7 fF of wire: the global route
detours round the corner, while the repair judges the net on its Steiner tree. Over
0.25 ns there were 25 pins that are not ports (the four repeater inputs, the first buffers
of the H-tree at 260 to 281 ps, output buffers at 250 to 259 ps, one AHB read-data port).

The repeater step
-----------------

``flow/xhd_top/grt_slew.tcl`` (commit f1d04ef) was run on this trial's ``5_1_grt.odb`` in a
scratch session with the stage's layer adjustments: it found 7 nets with a pin over 0.24 ns
at SS or FF (0.244 to 0.499 ns), put a BUFx6f R half way along each, legalized (6 other cells
moved, by at most 0.5 um) and routed them globally again; its second round found no pin over
the limit. It took 38 seconds. The first call of ``insert_buffer`` for a single load stopped
the session with a floating-point exception in the placement grid, which the step now builds
first with a ``detailed_placement`` of the legal database.

Detailed route
--------------

The trial's database without the repeaters was then detailed-routed on six threads at a low
priority beside the engine's and the top's builds: 14,688 violations after the first
iteration (13,174 in run top-route-11). It was stopped in its second iteration to leave the
memory to the top's own detailed route (run top-route-12), so its extracted slews are not
known.
