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
through four iterations (12,146, 2,113, 1,471 violations) when this record was written.

The tree stage's report gives each bank's address gate 8 sinks at 263.0 to 265.7 ps
(FLW-0949), as in engine-clock-2.

Not run
-------

The ECO stage had not ended, so the engine's views, its sign-off, the clock-share check and the
extraction of its clock figures had not run when this record was written, and the top's branch
had not started. The working session ended before them.
