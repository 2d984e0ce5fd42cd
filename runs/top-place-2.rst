top-place-2
===========

``xhd_top`` placed again on the L outline (top RTL of commit e3c8aab, unchanged since), with
engine views written in the functional mode from engine-copy8-place, by ``make top-clean
top-place`` on four threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Worst setup slack at SS
     - -56.5 ps
     - +0.9 ps
   * - Failing setup endpoints at SS
     - 2
     - 0
   * - Worst setup slack at FF
     - +321.7 ps
     - +388.4 ps

The ``rst_n`` paths into the engines are gone from the worst list. The worst paths now start
at the valid bit of each input-router lane, which enables the lane's 256-bit beat register
and its transfer counter::

    slack  paths levels dist_um fanout wire_ps rep_ps  path
      0.9    100      4    31.4     34   194.3  436.6  beat_valid -> word0[*]
      4.0      2      4     4.3     34   190.9  499.5  beat_valid -> u_beat_gate/ENA
     45.2     37      8   308.9     17   100.4  359.9  u_dispatch.held[*] -> u_job_queue.read_data[*]

Nearly all of the top's logic sits within about 150 um of the notch corner. Paths to the far
engines pass through the engines' own port registers and the top's lane registers near the
corner, and hold at least 45 ps on placement parasitics.

Not judged
----------

Clocks are ideal, and the engine views contain no clock insertion. Hold at the top was not
judged, no global route was tried, and the engine interface registers were not pulled
towards the far engines. The margin of 0.9 ps leaves nothing for the tree, so the next step is
to duplicate the lane valid bit by fanout (or register the enable) before the clock tree.
