view-flat-1
===========

The engine's timing views against flat timing, pin by pin, on the tree stages of both levels
(the engine of engine-clock-2, version 6 database; the top of top-clock-1, trial 3), with
placement parasitics and clock wires on M5, at commit dfd6d0b with the scripts that
landed in a6cc2e5. ``measure/view_flat.tcl`` pairs, for every engine data pin, the worst
slack through it in the top's session with the engine's Liberty view of that corner (one
corner a session) with the worst flat slack through the same pin, and misses where the view
is more optimistic by more than 2 ps, a quarter of the hold uncertainty.

On the views as written before, the check missed at every corner::

    view_flat MISS ... SS setup +66.3 ps at u_engine4/in_data[63], SS hold +67.6 ps at u_engine3/scan_out[3], FF hold +78.8 ps at u_engine3/scan_out[3]

Diagnosis on the worst FF hold input, ``u_engine1/cmd_size[11]``. The view's check is a
scalar, 181.08 ps, whatever the data and clock edges. Flat, the capture clock arrives 238.7 ps
after the engine's pin (late-derated), the data takes 47.1 ps inside (early-derated), and the
register's hold time is 5.46 ps; the engine alone without derates reproduces the view's
181.08 ps exactly (226.04 ps clock, 50.41 ps data). OpenSTA writes the timing model with the
derating factors set aside: with the constraints' 5% derates the margin is 194.91 ps
(+13.83 ps). The clock pin written with an ideal edge adds 1.7 ps more (at the 9.4 ps edge that
the top's branch buffer gives, the engine's root buffer takes 15.48 instead of 13.76 ps). CRPR
(-2.35 ps) and the hold time agree in both sessions. At SS setup a second fault showed: the
checks were written at a BUFx4 drive, and at ``u_engine4/in_data[63]`` the top drives a 285 ps
edge, so the first buffer inside takes 73 ps instead of about 20, 66 ps that the view did not
see.

The views' script (``flow/scripts/engine_abstract.tcl``) now re-times every input setup and
hold check after writing the model, in the same session with the constraints' derates, over
6 data edges (5 to 320 ps) by 4 clock edges (5 to 60 ps), and writes each check as a table::

    457 input checks ... 454 of them reproduced within 0.5 ps at the model's own conditions

.. list-table::
   :header-rows: 1

   * - View minus flat (ps; positive is optimistic)
     - before
     - after
   * - SS setup, inputs
     - +13.1 to +66.3
     - +0.1 to +0.8
   * - SS hold, inputs
     - -25.6 to +42.4
     - -15.0 to +2.0
   * - FF hold, inputs
     - -47.0 to +16.9
     - -46.3 to +0.9
   * - SS hold, outputs
     - -19.9 to +67.6
     - unchanged
   * - FF hold, outputs
     - +8.7 to +78.8
     - unchanged

At ``u_engine2/in_data[25]`` (the lane 2 to skid register path of the last routed layout's
flat hold miss) FF hold now reads -8.2 ps in the view against -8.7 ps flat. The outputs stay
optimistic for hold: the model's clock-to-output arcs carry the late arrival only, so the top
times engine outputs at their slowest for hold too (``out_tag[3]`` of ``u_engine1`` is 450.7 ps
in the view against 403.0 ps flat at SS). Flat hold at the outputs still passes at this stage
(+31.0 ps at SS, +41.4 ps at FF). The fix planned is a hold view per corner from the early
arrivals; until then the two output misses are in ``signoff/pending``.

The check was seen to fail on the views as written before, and ``make measure-selftest``
feeds it a made-up view 5 ps optimistic (a miss) and a garbled line (a failure). Not run: the
check on routed databases, FF setup, the shift mode, and the top rebuilt with the new views,
whose own timing at the engine inputs will be up to 66 ps tighter at SS setup.
