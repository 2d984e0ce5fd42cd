engine-copy8-place
==================

``xhd_engine`` at ``COPY_BYTES`` = 8 (commit b65055d), by ``make engine-place`` on four
threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-copy16-place
     - engine-copy8-place
   * - Synthesized standard cells
     - 30,181
     - 27,365
   * - Utilization
     - 53.6%
     - 52.9%
   * - Worst setup slack at SS
     - -28.3 ps
     - +18.5 ps
   * - Total negative slack
     - -217.9 ps
     - 0
   * - Hold at FF, ideal clocks
     - -12.2 ps
     - -12.2 ps
   * - Global-route overflow (trial)
     - 3,460
     - 1,218

All six engine checks passed (utilization, macro orientation, keep-outs, pin sides, routing
layers, scan flops: 3,937 scan flops and the two asynchronous-clear flops of the reset
synchronizer left out).

The worst path now ran from the ``in_valid`` pin through the frame counter that decides
``cmd_ready``::

    18.5   11  xhd_engine  u_input_buffer  in_valid  u_input_buffer/port_frames_taken[7]/D

That counter had been added to fix a testbench failure (a second job was refused for as long
as output back-pressure kept the ring writer from storing the first job's final frame). The
frame end is now registered next to the pin before it is counted (commit 3109a90), so
the pin drives a single flop again. The copy unit's issue loop follows at +58.4 ps.

Hold misses of 12.2 ps at FF are on SRAM write-data pins with their 50 ps hold, before any
clock tree or hold repair, and are left to the clock-tree stage.

The trial global route (``global_route -allow_congestion`` on ``3_place.odb`` with the flow's
layer adjustments) still overflows, on M4 (673) and M6 (230) over the central channels and on
M2 (310). The bank-mux placement is the open cause, as in engine-copy16-place.
