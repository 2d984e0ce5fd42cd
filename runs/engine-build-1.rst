engine-build-1
==============

``make signoff`` started from a clean clone of commit c4292c3 with an empty HOME, at 17:37.
Its engine branch builds the engine with the repaired match decoder and the SRAM derates read
from ``constraints/sram_derates.sdc``, on eight threads, beside CI trials and the placement of
top-router-1. The clone was moved forward to 8cbadf0 at about 18:20, before any step that
reads a changed file: the commits between change no input of the engine's stages (the
engine's RTL files, its flow configuration, its constraints and scripts are the same), and
the stage stamps, which hash those inputs, agree.

Stages and times
----------------

The saved databases were written at these times (UTC):

.. code-block:: text

   1_synth.odb     17:39
   3_place.odb     17:54
   4_cts.odb       18:01
   5_1_grt.odb     18:09
   5_2_route.odb   20:01
   routed.odb      20:07   (after the fill, final report and GDS of engine-final)

Detailed routing needed 1 hour 52 minutes and ended with no violation (per iteration, from
``5_2_route.json``: 11,986, 2,245, 1,695, 73, 14, 8, 7, 7 and then 0).

Results
-------

From the flow's own reports at SS for setup and FF for hold (estimates, since paths through
the SRAMs' typical-only arcs are among them):

.. code-block:: text

   stage                setup WNS    hold WNS    cells     utilization
   global route (5_1)   +1.4 ps      +9.3 ps     39,248    54.0%
   routed (6_report)    -28.1 ps     +1.6 ps     39,248    54.0%
   routed, TNS          -99.25 ps (4 endpoints)

The worst routed path runs from ``u_copy_unit/align_offset[1]`` (clocked from the channel 2
tap at 324 ps) through a buffer of fanout 82 and the byte-select logic into
``u_line_assembly/g_lane[15].lower_byte[6]``, clocked from a gates tap at the middle of the
band with two pads. The ECO stage's repair (``repair_timing``, on its own estimate) found the
same four endpoints and met them with one threshold-voltage swap (+2.3 ps), and inserted four
hold buffers, then routed all 33,300 signal nets again (FLW-0981). That routing had gone
to no violation at 22:08 (12,146, 2,113 and 1,471 after the first three iterations).

The tree stage's report gives each bank's address gate 8 sinks at 263.0 to 265.7 ps
(FLW-0949), as in engine-clock-2.

Views, checks and sign-off
--------------------------

After the ECO stage (22:08) the views took 3 minutes. Then, side by side:

.. code-block:: text

   engine-clock-shares   MISS  engine slow: flops and SRAMs 269.0 to 313.0 ps, spread 44.0 ps (at most 40)
                         MISS  engine fast: flops and SRAMs 182.0 to 231.0 ps, spread 49.0 ps (at most 40)
                         MISS  engine slow: port to latest sink 313.0 ps (at most 300)
   views-engine          every view built; every check passed but lef_xhd_engine, which could
                         not read build/xhd_top/6_final.odb, since the top had not been built
   scan-xcheck-engine    exit 0
   scan-shift-engine     scan shift: PASS, 4 chains
   signoff run           SIGNOFF FAIL xhd_engine (not signed off): 26 passed; failed: electrical,
                         record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off's figures: setup +6.3 ps at SS, hold +4.1 ps at FF (estimates, as its own note says
of paths through the SRAMs), static IR drop 0.325%, clock skew 42.1 ps, published latency
299 ps, 54.0% utilization, mutants 90% (control 95%), DRC and LVS clean. It took 27 minutes on
eight threads.

``electrical`` failed on six pins over the 320 ps slew limit in every mode and corner (worst
347 ps at SS): net3915 in ``u_copy_unit``, driven by the placement buffer ``place3916``
(BUFx5) to 22 AND3 inputs. The ECO stage repairs setup and hold on the routed wires but not
slew, so a repair of slew on the routed database is the next fix; the item stands in
``signoff/pending``. ``record`` failed because the excepted endpoints (1,332) had moved from
the 1,302 of engine-signoff-5; ``runs/signoff.csv`` now holds this run's figures. A later
``signoff run --only electrical,record`` shows ``electrical`` as open; ``record`` cannot be
judged in such a partial run. The whole run has not been repeated, so no SIGNOFF OPEN or PASS
of this engine exists.

The engine's lef check no longer reads the top's database (commit b2490b2); run by hand on
this engine it passes (230 by 230 um, 267 pins).

The clock spread is wider than in engine-clock-4 (38.0 ps, 282 to 320 ps): the latest flop
comes 7 ps earlier and the earliest SRAM 13 ps earlier. The cause was not traced.

Not run
-------

The top's branch placed the top with these engine views (``3_placed_timing.txt``: slow setup
worst +1.3 ps, on the dispatch path into the job queue; the input buffer's select +52.2 ps) and
was stopped during its tree stage, because the working session ended before its routing could
finish. The engine's full sign-off
was not repeated with the pending row and the new record.
