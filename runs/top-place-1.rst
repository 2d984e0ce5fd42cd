top-place-1
===========

The first placement of ``xhd_top`` on the L outline (commit e3c8aab), with engine views
written from the placed engine at ``COPY_BYTES`` = 16, by ``make top-place`` on four threads
in 26 min 44 s.

Results
-------

The L went in as a polygonal die (``initialize_floorplan`` takes the polygon from
``DIE_AREA`` and ``CORE_AREA``, and rows follow the L). The pin placer handles the L with
plain ``place_pins``, but crashes on any region constraint::

    Error: vector::_M_range_check: __n (which is 34696) >= this->size() (which is 34696)

so the pins are placed by script with ``place_pin`` on the notch edges. The grid generator
cut the rail of the top row on the notch edge (``[ERROR PSM-0069] Check connectivity failed
on VDD``) until the core ended one row below the notch. ``place_macro`` refused an engine
whose edge lay on the die edge (``MPL-0034``), so the die is 950.4 um wide.

Setup missed by 56.5 ps at SS on two endpoints, the ``rst_n`` pins of ``u_engine5`` and
``u_engine3``. Every other path had at least +6.9 ps.

Diagnosis
---------

The engine views were written in the flow's own mode, with ``scan_en`` and ``test_mode``
free, so they modelled ``rst_n`` as reaching every engine flop through the test-mode bypass
of the reset synchronizer, with a 636 ps setup.

What followed
-------------

The views are now written in the functional mode, where ``rst_n`` reaches only the
synchronizer (``flow/scripts/engine_abstract.tcl``). See top-place-2.
