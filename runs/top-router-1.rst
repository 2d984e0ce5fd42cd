top-router-1
============

``xhd_top`` synthesized, floorplanned and placed on four threads (``make top-synth
top-floorplan top-place`` in a clean clone of commit 5a603f7, whose top RTL is that of
a2e519f), to see whether the input buffer's new choice between its two entries costs timing.
The engine views were stand-ins: those that CI writes from the globally placed engine
(``engine-ci`` of a clean clone of c4292c3, whose engine RTL and constraints are those of
5a603f7), with no clock tree, so clocks are ideal and no latency file is read.

Results
-------

The placement report (``3_placed_timing.txt``, after the project's repair step):

.. code-block:: text

   slow setup: worst 0.7 ps, total 0.0 ps over 0 endpoints
   fast setup: worst 393.2 ps, total 0.0 ps over 0 endpoints

The worst groups of paths (``3_worst_paths.txt``):

.. code-block:: text

   slack_ps  paths levels  dist_um fanout wire_ps  rep_ps  cause                        path
         0.7    37      7    104.0     12    68.9   565.8                               u_dispatch.ready_seen[*]$_SDFF_PP0_/QN -> u_job_queue.read_data[*]$_DFF_P_/D
        33.3     1      9    244.7     30    82.6   421.8  logic depth                  u_dispatch.ready_seen[*]$_SDFF_PP0_/QN -> u_job_queue.read_valid$_SDFF_PP0_/D
        53.0    94      6    227.0      9   141.6   447.1                               u_dispatch.ready_seen[*]$_SDFF_PP0_/QN -> u_dispatch.command[*].word[*]$_DFFE_PP_/D
        58.0   188      7    255.0     22   138.6   411.7  distance                     u_input_router.lane[*].u_lane.beat_valid$_SDFFE_PP0P_/QN -> u_input_router.head_word[*]$_DFF_P_/D

The buffer's new select, from the lanes' state through the six tag matches to the 267 head
register flops, has 58.0 ps of slack, fourth among the groups. The worst group is the dispatch
path into the job queue's read data (+0.7 ps), as in top-place-2 (+0.9 ps), where the router
was not near the worst paths either. Area after placement is 321,798 um2 (47% of the core).

These are placement estimates with stand-in views, so they judge only the change. The top's
layout with the final engine views is that of the clean build.
