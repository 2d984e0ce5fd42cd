port-check-1
============

The port-register check (``flow/scripts/port_registers.tcl``) on both levels: every input
port must reach between one and eight register, latch, clock-gate or macro pins, through at
most six cells of which at most two are buffers, and every output must be driven from
registers through at most six cells and from no data port. ``clk``, the scan controls and
``rst_n`` are exempt at the engine (they reach every flop by design). It is part of the
engine's floorplan and scan check (``engine_check.tcl``), which CI runs at global placement.

On the engine of the earlier RTL (commit 4b666b5, global placement) it misses ``cmd_valid``,
the reason for the RTL change at 12f71fc; on the engine of 12f71fc it passes::

    MISS cmd_valid in: 39 register pins, 4 cells deep, 2 buffers ({u_job_queue/capture_valid$_SDFF_PP0_/D} {u_job_queue/capture_size\[22\]$_DFFE_PP_/D} ...)
    PASS  port registers         261 ports, 0 over 8 register pins, 6 cells or 2 buffers

The same check was run by hand on the top's placed database (top-clock-1's placement, with
``clk``, ``hclk``, both resets and the scan controls exempt): 69 of 705 ports miss.

.. list-table::
   :header-rows: 1

   * - Ports
     - What the check finds
   * - ``ahb_haddr``, ``ahb_hsize``, ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1]``, ``ahb_hwrite``
     - 97 to 99 register pins each, 8 or 9 cells deep: the AHB slave decodes the address
       phase from the pins straight into its data-phase registers
   * - ``ahb_hwdata`` (13 bits)
     - 23 register pins or more through 7 cells
   * - ``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``, 7 bits of ``ahb_hwdata``
     - no load: inputs that an AHB-Lite slave of this register map does not use
   * - ``out_ready``
     - 33 register pins, 6 cells, 3 buffers
   * - ``in_valid``
     - 6 register pins, 6 cells deep, 4 buffers
   * - ``scan_in``, ``scan_out``
     - repeater chains of up to seven buffers between the pins and the engines' scan pins

The plan has every stream and AHB port registered beside its pin. The AHB ports are not, and
``out_ready`` and ``in_valid`` fan out further than the engine's rule allows; the scan ports
cross the die in shift mode only and need a rule of their own, and the unused AHB inputs an
exemption with that reason. The top's checks therefore do not yet include this check, and
the RTL was not changed for it.
