engine-clock-2
==============

The engine's tree stage with the clock structure of the specification (section "Clock
structure"), from the placed database of run engine-clock-1. The trunk and taps are built in
``flow/xhd_engine/pre_cts.tcl``, the tree builder makes only the taps' local trees and the
gated trees, and ``post_cts.tcl`` pads every branch to the latest. Figures are placement
estimates as in engine-clock-1. Five versions were run at the tree stage, each from the same
placed database; the first four were stopped after their pads were reported.

.. list-table::
   :header-rows: 1

   * - Version
     - Change
     - Latest branch before pads (ps)
     - Spread after pads at SS (ps)
   * - 1
     - trunk, taps, gates on a tap fed from the mouths; pad figures read in seconds (a unit
       fault: every branch was padded to the latest)
     - 429.7 (a gated tree of the line assembly)
     - 32.2
   * - 2
     - pads in ps; gates moved to the centre of their flops and fed from the middle of the band
     - 349.5 (``u_copy_unit/u_window_gate``, 184 flops)
     - 26.7
   * - 3
     - all gates of a quarter on one tap, with no tree above them
     - 370.3
     - not judged
   * - 4
     - at most eight gates a tap, no tree above them
     - 350.6 (the same gate)
     - 28.6
   * - 5
     - gates of more than 48 flops copied for every further 48 (15 copies)
     - 334.2 (address gates of channels 0 and 1)
     - 30.4
   * - 6
     - each bank's SRAM aimed at its own address registers instead of the latest branch, its
       lead reported late at SS and early at FF
     - 334.2
     - 30.7

Version 5 is the tree that the flat measurement of top-clock-1 used; the scripts now carry
version 6, which differs only in the SRAM feeds' aim (below)::

    [INFO FLW-0942] clock trunk to 4 mouths at y = 182.48 um, 17 taps, 15 gate copies, 83 clock gates moved to their flops, 19 SRAM feeds on 4 spines
    [INFO FLW-0948] 325 pads on 108 groups toward 334.2 ps; flops 319.4 to 349.8 ps, SRAMs 322.1 to 335.5 ps, spread 30.4 ps at SS
    [WARNING FLW-0947] 2 SRAM clock pins outside 0 to 15 ps ahead of their flops

.. list-table::
   :header-rows: 1

   * - At the tree stage
     - engine-clock-1 (stock tree)
     - engine-clock-2 (version 5)
   * - Flops and SRAMs, late at SS (ps)
     - 337.3 to 432.1, spread 94.8
     - 317.8 to 350.8, spread 33.0
   * - Flops and SRAMs, late at FF (ps)
     - spread 112.1
     - 217.8 to 248.9, spread 31.1
   * - Published latency at SS, midway between early and late (ps)
     - 275
     - 304
   * - Latest sink at SS, same convention (ps)
     - 356
     - 316
   * - SRAMs outside 0 to 15 ps ahead of their flops
     - 7
     - 2
   * - Hold buffers inserted at the tree stage
     - 3,294
     - 2,518
   * - Setup and hold after repair (ps)
     - +10.2, +7.7
     - +8.8, +5.7
   * - Clock cells left outside a strap pair at a rail end
     - 7
     - 30
   * - Tree stage run time, eight threads
     - 10 min 30 s
     - 6 min 28 s

The spread is inside the engine's 40 ps share at both corners. The latest sink still stands
16 ps past the 300 ps port-to-sink budget, and the mean latency rose by 29 ps, because every
branch is now padded up to the latest gated tree (pads add a stage at the root of each early
branch). What sets the latest branch is a clock gate with its own tree behind it, three stages
more than a tap's tree; the address gates of the bank channels 0 and 1, eight flops each, hang
on taps fed from the middle of the band over about 200 um of wire. Thirty clock cells, most of
them pads, stay at rail ends outside a strap pair, against seven before, which the IR analysis
of a routed engine must judge. Two SRAMs miss their window after the pads, by less than a pad.

Version 6 answers finding K3 of the clock structure's review (``doc/design_review.rst``):
measured against the latest branch, version 5 left 2 SRAMs outside their window, but against
each bank's own address registers 6 of 16 banks were outside at SS and 9 at FF. Aimed at
those registers, version 6 leaves 4 leads outside at SS (three of them within 1.1 ps of the
window, one at -14.4 ps) and 7 at FF (down to -11.5 ps)::

    [INFO FLW-0946] u_copy_unit_g_channel__3___u_channel_g_bank__1___u_bank_u_ram_clock_feed first  298.2 now  343.7 ps, lead -14.4 ps late, -11.5 ps early
    [WARNING FLW-0947] 11 SRAM leads outside 0 to 15 ps ahead of their reference, late or early

A pad is about 15 ps at SS, as wide as the window, and pads speed up more from SS to FF than
the wire to a bank, so the window cannot be met at both corners with pads alone; the SRAM
leads stay open under K3.

Not run: routing of this tree and the engine's sign-off. Its flat measurement with the top is
in run top-clock-1.
