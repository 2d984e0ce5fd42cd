engine-eco-1
============

The ECO stage on the routed engine of run engine-route-1, by ``make engine-eco`` (flow of
commit fc11a38) on eight threads, while the top's flow shared the machine. It works on
``6_final.odb`` with the flow's SPEF of that database at both corners.

Edits
-----

- Each ``scan_out`` port is gated by ``scan_en`` (AND2x2) and driven by a BUFx2 of its own
  next to the pin. Outside shift the ports are then 0, as the RTL ties them, instead of
  following the chains' last flops, and each port has a buffer.
- Hold is repaired to a margin of 5 ps::

      worst slack max 1.16
      worst slack min -0.42
      [INFO RSZ-0046] Found 8 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 7 hold buffers.

- Unchanged cells are locked during legalization, and each new cell keeps a free site on
  either side.

Routing
-------

The first four tries rerouted only the nets whose cells were new, moved or resized (243 nets
with the neighbours below). Each stopped in detailed routing with DRT-1231, a pin without an
access point, on a pin of a net that the ECO did not touch::

    [ERROR DRT-1231] Pin u_copy_unit/window\[12\]$_DFF_P_/SE does not have access point   (tries 1 and 2)
    [ERROR DRT-1231] Pin out_data\[72\]$_DFF_P_/D does not have access point                  (try 4, iteration 2)

Removing the wires of every net within 3 um of the first pin let try 3 pass it, and try 4
(the same script, run to the end) failed on the second pin in the third routing iteration
(1,126, 411, then 404 violations). In this run every signal net loses its wires and is
routed again from its global-route guide, and the clock nets keep theirs, so the tree stays
as built::

    [INFO FLW-0981] 33777 nets routed again

The violations fell as in the engine's first routing (engine-route-1 in brackets): 12,240
(12,061), 1,793 (1,847), 1,127 (1,177), 35 (27), 4, 1 and 0, in about 115 minutes beside the
top's flow.

Result
------

The flow's final report on the extracted layout gave a worst setup slack of +13.6 ps at SS and
no hold violation. The views were written again (published latency 262 ps at SS and 190 ps at
FF), and ``make scan-shift-engine`` and ``make scan-xcheck-engine`` passed.

The first sign-off run on this layout (see engine-signoff-2) found that the chain's net of
``scan_out[1]`` had kept the port's name, so the written netlist joined it to the port again.
The net was renamed ``scan_out_chain1`` on the routed database of this run, by the same
lines that the ECO script now runs before it cuts a port, and the final report, GDS and views
were written again (``make engine-final`` steps ``do-6_report do-gds``, then
``make engine-views``).

.. list-table::
   :header-rows: 1

   * - Figure
     - before (engine-route-1)
     - after
   * - Setup WNS at SS (flow, extracted)
     - +1.4 ps
     - +13.6 ps
   * - Hold at FF (flow)
     - -0.24 ps
     - no violation
   * - ``scan_out`` ports with a buffer
     - 1 of 4
     - 4 of 4
   * - Router violations
     - 0
     - 0
