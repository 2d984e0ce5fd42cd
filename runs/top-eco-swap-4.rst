top-eco-swap-4
==============

The top's ECO stage without its slew repeaters, as ``make top-eco`` runs it from commit
32f02a7 on (``TOP_ECO_SLEW`` = 0): ``eco.tcl`` and ``eco_swap.tcl`` (with the setup step of
e23409a) on the routed layout of run top-route-11, then ``make top-final`` (stamped, 13
minutes), in a clone of f5685bc with the engine of run engine-slew-1, fourteen threads. The
two ECO sessions were run by hand with the stage's own commands (5 minutes), so the
stage's stamp is not written. No wire is changed: the swaps keep every footprint, and the
routed wires are those of top-route-11, whose detailed route ended with no violation.

On the stage's extraction (``5_eco_before.txt``, ``5_eco_swap_after.txt``)::

    before   slow setup -36.8 ps (5 endpoints)   slow hold 5.2 ps   fast hold -0.6 ps (2)
    after    slow setup +13.3 ps                 slow hold 9.0 ps   fast hold +3.0 ps

327 swaps, none undone (``5_eco_swaps.txt``): 13 for clock groups, 245 for data slew, 7 for
setup (the launching flops of ``u_engine4/in_data[53]``, ``u_engine5/in_data[45]`` and
``in_data[52]`` to SL and the buffers after them one or two steps faster) and 62 for hold.
The final stage's report reads the same figures (``6_final_timing.txt``).

Sign-off of this layout is run top-signoff-14.
