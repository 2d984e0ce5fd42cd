engine-copy16-place
===================

The first placement of ``xhd_engine`` with the full RTL at ``COPY_BYTES`` = 16 (commit
e3c8aab), by ``make engine-place`` on four threads.

Results
-------

Utilization was 53.6% of the 51,929 um2 core (cells, taps and macros), and the engine check
passed every floorplan and scan target. Setup missed by 28.3 ps at SS on 14 endpoints, all in
the output line assembly and all fed by one register of the copy unit's aligner::

    align_offset[0]/QN (SDFHx4)       71.4    71.4
    place8333/Y (BUFx6f)  fanout 9   135.1   206.5
    ... aligner (u_copy_unit), 17 more cells ...
    u_line_assembly/_4156_/Y (AOI21x1)        1066.7
    library setup -37.6, uncertainty -35.0   slack -28.3

A trial global route of the placed database overflowed by 3,460 gcells, 1,818 of them on M4
and 1,201 on M6, over the two central bank channels.

Diagnosis
---------

The aligner rotates 32 bytes into 16 lanes with one select register driving every lane. The
overflow comes from the first level of the bank mux: synthesis merges the AND-OR trees of
banks from different channels, so the two outer channels stay nearly empty while the mux
logic of all 16 banks crowds into the middle two.

What followed
-------------

The copy width was set to 8 for size (see the specification's cell counts), which halves the
aligner. The bank-mux structure is unchanged and remains the first thing to fix before
routing.
