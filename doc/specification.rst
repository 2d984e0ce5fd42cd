XPRESS Huffman decompression subsystem
======================================

``xhd_top`` decompresses XPRESS Huffman streams (the LZ77 and Huffman format of the Xpress
Compression Algorithm specification, sections 2.1 and 2.2) for a storage offload SoC. It is
built in ASAP7 for a 900 MHz core clock. Six identical hardened engine partitions
(``xhd_engine``, instances ``u_engine0`` to ``u_engine5``) do the decoding. The shared top holds
the AHB-Lite registers, the job and completion queues, dispatch, the input router and the
output merge. Each engine holds 19 SRAM macros, so the subsystem has 114.

The ports, the register map and every rule seen from outside are in :doc:`interface`. This
chapter describes how the design meets them.

Stream format
-------------

A job is one stream. Each chunk of the stream arrives as one input frame, and the rules below
bind the reference model and the RTL alike.

- A chunk starts with a 256-byte table of 4-bit code lengths for symbols 0 to 511. Symbol 2i
  takes the low nibble of byte i and symbol 2i+1 the high nibble. A length of 0 marks an unused
  symbol, and the longest code has 15 bits.
- Codes are canonical. Symbols are ordered by length and then by value, and the first code of
  the shortest length is all zeros. The used lengths must fill the code exactly, that is the
  sum of 2^(15 - length) is 2^15.
- The bit stream follows the table as 16-bit little-endian words, read from the most
  significant bit. The decoder holds 32 bits and loads the next word whenever fewer than 16
  unread bits remain.
- A symbol below 256 is a literal. A symbol s of 256 or more is a match with length header
  s mod 16 and (s - 256) / 16 offset bits. The offset is 2^count plus the next count bits.
- A length header of 15 is followed by an extra length byte at the byte position where the
  next word would be read, and the bit stream resumes after it. A byte of 255 is followed there
  by a 16-bit little-endian length. The match length is the header plus 3, the byte plus 18,
  or the 16-bit value plus 3, and a 16-bit value below 15 is invalid.
- The bit buffer starts with the words at bytes 256 and 258 of the frame, and the read
  position starts at byte 260. A refill follows each step that consumes bits (a code, or a
  match's offset bits). A match therefore takes its code, a refill, the extra length bytes at
  the read position, its offset bits and another refill, in that order. A 16-bit length below
  15 is reported as LENGTH whatever the offset. A match whose offset reaches before the job and
  that also runs past the output size is reported as DISTANCE.
- A chunk ends at the first symbol boundary at or after 65,536 bytes of its output, so a match
  may run past that point. The rest of the frame (the end symbol and padding) is discarded.
- A job ends when its stated output size is reached. Offsets reach up to 65,535 bytes back,
  across chunk boundaries within the job, never before the job's first byte, and no match may
  run past the job's end.

The reference model in ``model/xhd_model.py`` decodes exactly these rules and reports each
status of :doc:`interface`. ``model/xhd_encoder.py`` writes valid and deliberately faulty
streams, and ``model/gen_cases.py`` writes the test cases in ``tests/cases/``.

Engine
------

Each engine decodes one job at a time and holds a second one, whose first table is built while
the current job's last chunk decodes. Its five units run as a pipeline, with the input buffer
ahead of them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memory
   * - Input buffer
     - Writes the input bytes as 32-bit words into a 1 KB ring and records where each frame
       starts. The writer, the decoder's refill and the table builder share the ring's single
       access a cycle.
     - one ``fakeram7_256x32``, the staging memory
   * - Table builder
     - Reads the next chunk's 256 bytes of lengths from the ring, counts codes per length,
       checks that the code is complete, computes each length's first code, first index and
       literal count, and writes the symbols in canonical order into the idle symbol table.
     - two ``fakeram7_256x32`` symbol tables, used ping-pong, two 16-bit entries a word
   * - Bit reader and Huffman decoder
     - Decodes one code a cycle: compares the next 15 bits with the 15 per-length limits,
       encodes the length and shifts. The code's index reads the active table in the next
       cycle. The literal count tells literals from matches before the table is read.
     -
   * - Match-header decoder
     - Takes extra length bytes and offset bits and emits a literal or a (length, offset)
       token. It checks offsets against the job position and lengths against the job size.
     -
   * - Copy unit
     - Reads up to ``COPY_BYTES`` bytes a cycle from the window: registered address, SRAM
       access with the 16:1 bank mux, byte align, staging register.
     - sixteen ``fakeram_256x128`` window banks
   * - Output line assembly
     - Places literals and copied bytes into a 32-byte two-line buffer, writes each full line
       to its bank and sends it on the output.
     -

The window maps job byte position p to line p[15:4], bank p[7:4] and row p[15:8]. An unaligned
16-byte read needs lines L and L+1, which always lie in different banks. The banks have no write
mask, so only whole lines are written, and the line being assembled is never in SRAM. A source
byte is taken from the line buffer or from a bank by its distance, never by its line number,
because the window wraps every 64 KB. A read issues only when its last source byte has reached
the line buffer or its bank, so a match that depends on bytes still in the copy pipeline
waits. Offsets below 16 repeat the staged pattern, rotated by 16 mod offset.

No unit uses a memory's read data from a cycle in which it writes that memory; the
testbench's memory models return unknown read data in such a cycle.

Top
---

The AHB-Lite slave and the registers run on ``hclk``. The job queue is an asynchronous FIFO of
16 descriptors from ``hclk`` to ``clk``, and the completion queue carries records back. Dispatch
hands the oldest job to an engine whose ``cmd_ready`` is 1, preferring an engine that holds no
job. The input router holds one 256-bit beat per engine and passes it on as up to four 64-bit
transfers, so the engines take input in parallel. The router's choice of lane and the beat
itself are registered before the lane loads the beat, so that the beat register's clock gate
is enabled from a flop beside it. The merge gives each engine a two-line buffer,
serves the engines round robin, counts each job's bytes and queues the completion record when
the job's last beat leaves the output port.

Performance
-----------

The figures below are stated for ``COPY_BYTES`` = 8, the width the engine is built at, and at
the engine's ports, and the testbenches run at that width only. They hold for one job on an
idle engine, with its input offered in every cycle and ``out_ready`` held high. They are
measured on the jobs of ``tests/cases/rates``, which ``model/gen_cases.py`` writes, by the
engine testbench's run ``+test=formats`` ahead of its other jobs, and the run fails when a
figure passes its limit. Cycles are counted between the ``clk`` edges that take the two
transfers, and a rate is the bytes after the first beat of its stretch over the cycles to the
stretch's last beat. Of these figures only the match at offset 304 is also held at the top's
ports. The top testbench's run ``+test=formats`` sends it through each of the six engines in
turn, alone on the output port, and holds it to the same limit there, where 8 bytes a cycle is
one 32-byte beat every four cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Case
     - Measured
     - Limit
   * - Literals
     - 4,096 random literals, 257 codes of 7 to 10 bits
     - 1.000 bytes a cycle
     - at least 0.95
   * - Long match at an offset of 64 or more whose remainder modulo 256 is 0 to 16 or 48 to 255
     - 4,000 bytes at offsets 304, 264 and 200, and 65,216 bytes at offset 320
     - 8.000 bytes a cycle
     - at least 7.6
   * - Long match at an offset whose remainder modulo 256 is 17 to 47
     - 4,000 bytes at offset 288
     - 5.333 bytes a cycle
     - at least 5.3
   * - First output beat after the command is taken
     - the 4,096 literals, one frame of 4,342 bytes
     - 695 cycles
     - at most 730
   * - Last beat of a chunk to the first beat of the next
     - a chunk of 320 literals and one match, then one of 2,048 literals
     - 16 cycles
     - at most 20
   * - Last beat of a job to the first beat of the next, taken while the first decodes
     - the job with the match at offset 304, then the 4,096 literals
     - 20 cycles
     - at most 24

The decoder takes one code a cycle, so literals leave at one byte a cycle. A long match reads
``COPY_BYTES`` bytes a cycle, and every second cycle a finished line is written to its bank.
When the source lies 17 to 47 bytes past a multiple of 256 back, the read needs the bank that
the write holds, and the write goes first while the read waits. Below an offset of 64 a read can
wait for bytes still in the copy pipeline, so those rates are not stated. The writer has the
staging ring ahead of the table builder, so the table of a first frame longer than the ring is
built only once the ring is full, and the first beat waits for both. The next chunk's table is
built while the chunk before decodes, and a job's first table while the job before decodes, so
neither costs more than the restart of the decoder, which the literals of the next beat hide
at a chunk boundary.

Clocks and resets
-----------------

``clk`` reaches the top's flops, every engine flop and the 114 SRAM clock pins. Each engine
publishes its port-to-sink latency, and the top's tree delays the near engines so that every
engine pin's arrival plus its published latency equals the arrival at the top's own flops. SRAM
clock pins hang on each engine's register tree and arrive 0 to 15 ps before their neighbouring
flops, which limits the hold buffers at SRAM inputs.

Timing corners and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% derates on cells and wires, 35 ps
of setup and 8 ps of hold uncertainty. The kit's SRAM macros have a typical view only (0.7 V,
25 C), which every corner loads. Their arcs are derated by 10% early and late, at both levels
and in flat timing, from one constraints file (``constraints/sram_derates.sdc``). That is the
least margin for an instance with a typical view only, not a scaling to SS or FF, since the
kit's own cells are about 1.45 times slower at SS than at TT (``DFFHQNx1`` clock to output
46.9 ps at TT, 68.9 ps at SS, 33.8 ps at FF). Every SS and FF slack of a path through an SRAM
arc, and every flat or block slack whose worst paths may include one, is therefore an estimate.

Clock structure
~~~~~~~~~~~~~~~

Both levels build their trunks in their own scripts and leave only the local trees to the
tree builder. Every branch of a level starts from one trunk, and pads (small buffers at the
root of each branch) then even out the branches at SS. A stock tree over the whole engine put
the clock gates on a tree of their own and reached the bank channels around the banks, so its
flops spread over 69 ps and its SRAMs over 93 ps (run engine-clock-1).

In the engine a root buffer under the pin cluster drives one buffer at the middle of the band,
just above the bank field. From there an H along the band's lower edge reaches the mouths of
the four bank channels with equal wire. Each mouth drives a tap for the flops of its quarter of
the band, a tap for the flops of its bank channel and a spine to the SRAM feeds of its quarter,
one buffer beside each SRAM clock pin. The tree builder makes the local tree of each tap. Clock
gates sit at the roots of their branches: every gate is moved to the centre of its flops, a
gate with more than 48 flops is copied for every further 48 (unless its enable comes from a
data port), and the gates hang directly, at most eight a tap, on taps fed from the middle of
the band, two stages ahead of the mouths, because a gate and its tree take about three stages
more than a tap's tree. The pads then bring every tap and gate to the latest branch, and every
bank's SRAM to 7.5 ps ahead of its own address registers, the staging memory and the symbol
tables to 7.5 ps ahead of the latest branch (``flow/xhd_engine/pre_cts.tcl`` and
``post_cts.tcl``). The clock nets route on M5 and M6, where the tree's wire estimate puts
them; routed from M4 the gated trees of the bank channels came 62 ps later than estimated.

At the top the root stands at the notch's inner corner. One chain of buffers runs along each
strip direction (up the vertical strip, right along the horizontal strip, left to the elbow
engine) to its farthest engine, and each engine branches off the chain stage nearest its tap
through a buffer of the same size beside its clock pin, so that all six pins see the same cell
and wire. The top's own registers are binned along the strips, each bin with a chain of its
own, and its clock gates are copied into every bin that holds some of their registers.
The pads then bring every engine pin plus its published latency, every bin and every gate to
the latest of them (``flow/xhd_top/cts_pre.tcl`` and ``clock_balance.tcl``).

The budgets follow from the floorplan. A buffered clock line on M5 costs about 0.45 ps/um at SS
in ASAP7, so the 505 um along the strips from the corner to the pins at the tips take about
230 ps, and the root and the branch buffer bring the tips to about 280 ps. Inside an engine the
farthest sinks lie about 300 um of wire from the pin, behind a clock gate and two tree levels.
The plan's 260 ps for the trunk is therefore below what the geometry allows, and the split is
280 ps for the trunk and 300 ps from an engine's pin to any of its sinks, which leaves 20 ps of
the 600 ps for the difference between flat timing and each level alone (the engine's pin sees a
slower edge in the flat design than in its own views). The 100 ps of skew is split as 40 ps
inside an engine (SRAM pins included, 15 ps of it the SRAM window), 15 ps between the six engine
pins, 25 ps between the top's registers and the engines' window, and 20 ps for the flat
difference.

.. list-table::
   :header-rows: 1

   * - Budget at SS, late arrivals with 5% OCV
     - Value
   * - Top trunk, root to the engine pins at the tips
     - 280 ps at most
   * - Engine clock port to any sink
     - 300 ps at most
   * - Insertion, root to any flop or SRAM clock pin
     - 600 ps at most
   * - Skew over the whole domain, flat
     - 100 ps at most
   * - Spread inside an engine, SRAM pins included
     - 40 ps at most
   * - Spread of the six engine pin arrivals
     - 15 ps at most
   * - Published latency against the flat figure
     - 25 ps at most

The core domain's reset is the combination of ``rst_n`` and ``hresetn``, synchronized into
``clk`` in the top. The synchronized reset drives the top's core logic and each engine's
``rst_n``, which each engine synchronizes again. ``hresetn`` is the synchronous reset of the
``hclk`` domain. The ``hclk`` side learns of a core reset through its own synchronizer and
resets its side of both queues. No scanned flop has an asynchronous reset, and ``test_mode``
routes ``rst_n`` around its synchronizer.

Floorplan
---------

The die is an L around the host DMA station, which sits in the notch. All ports are on the two
notch edges, and ``clk`` enters at the notch's inner corner.

Engine size
~~~~~~~~~~~

The window banks dominate the engine. A ``fakeram_256x128`` is 16.72 x 84 um (1,404 um2) and a
``fakeram7_256x32`` is 8.36 x 42 um (351 um2), so the 19 macros take 23,520 um2. At the planned
24,000 cells and about 0.12 um2 a cell, the standard cells take about 2,900 um2. At 52%
utilization (standard cells, taps and macros over the core) the core needs 50,800 um2, which
gives a square partition of 225 um. It is rounded up to 230 x 230 um, where the estimate gives
50%.

Inside the engine the 16 banks stand in two rows of eight at the bottom, as four facing pairs a
row. The left bank of a pair is mirrored (MY) and the right one is not (R0), so both turn their
M4 pins towards a shared channel of about 20 um. The channel holds its four banks' share of the
bank mux and the write-data buffers. The four banks of a channel, their address registers and
their share of the mux form one module (``xhd_bank_channel``), so that synthesis cannot merge
the mux trees of different channels and the placer keeps each share in its channel. Eight banks and four channels span 8 x 16.72 + 4 x 20 =
214 um of the 230, and two rows of 84 um leave a band of 62 um along the top edge. The band
holds the input buffer and symbol tables, the decoder, the table builder and the pin cluster at
one end, with the final bank mux, byte align and line assembly above the channels.

Cell counts and copy width
~~~~~~~~~~~~~~~~~~~~~~~~~~

``COPY_BYTES`` sets how many bytes the copy unit reads and aligns a cycle, and it moves the
engine's size most. The engine was first synthesized at 16, the planned width, by the flow's
own synthesis at 1.111 ns (``make engine-synth``), and then at 8. The counts are the standard
cells of each unit in the synthesis statistics, clock gates included and macros excluded.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``COPY_BYTES`` = 16
     - ``COPY_BYTES`` = 8
   * - Copy unit
     - 9,965
     - 7,696
   * - Table builder
     - 6,472
     - 6,472
   * - Huffman decoder
     - 5,665
     - 5,665
   * - Output line assembly
     - 3,170
     - 2,623
   * - Input buffer
     - 1,797
     - 1,797
   * - Match-header decoder
     - 1,772
     - 1,772
   * - Job slots
     - 568
     - 568
   * - Engine top (port registers, reset synchronizer, clock gates)
     - 772
     - 772
   * - Engine total
     - 30,181
     - 27,365

Neither width reaches the planned 24,000 cells. ``COPY_BYTES`` is set to 8, the width that
comes nearest, so the throughput target per engine becomes 2.0 bytes a cycle. The engine's
testbench measures 2.724 bytes a cycle on the sustained workload at 8 and 2.781 at 16,
because on 3:1 data the decoder, not the copy width, sets the rate.

The top's own logic, synthesized with its hierarchy kept for a count by unit, is 18,949
cells against the planned 14,000. Most of it is the six 256-bit beat registers of the input
router and the six two-line buffers of the merge, one of each for every engine.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Input router
     - 7,616
   * - Merge
     - 5,941
   * - Job queue (37-bit entries)
     - 2,020
   * - Completion queue (31-bit entries)
     - 1,841
   * - Dispatch
     - 818
   * - AHB-Lite slave and registers
     - 659
   * - Core reset and top level
     - 54
   * - Top total
     - 18,949

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Pin cluster
   * - ``u_engine0`` (elbow)
     - (0, 0)
     - R0
     - top edge, right end
   * - ``u_engine1`` to ``u_engine3`` (horizontal arm)
     - x = 240, 480, 720; y = 0
     - MY
     - top edge, left end
   * - ``u_engine4``, ``u_engine5`` (vertical arm)
     - x = 0; y = 240, 480
     - R0
     - top edge, right end

Partitions are 230 um wide with 10 um channels, so the horizontal arm ends at x = 950 and the
vertical arm at y = 710. A 45 um strip above the horizontal arm (y = 230 to 275) and a 31.6 um
strip beside the vertical arm (x = 230 to 261.6) hold the top's logic, its repeaters and its
horizontal routes, because M7 runs only vertically over the partitions. Every horizontal wire
between the corner and engines 1 to 3 therefore runs in the horizontal strip, on M2, M4 and M6.
These buses come to about 800 bits, against about 780 usable tracks of M4 and M6 in a 30 um
strip, where global routing overflowed, so that strip was widened to 45 um (about 1,150
tracks). Vertical wires to engines 4 and 5 can also use M7 over the vertical arm. The notch is
x > 261.63 and y > 275.13, with its inner corner at (261.63, 275.13). The vertical notch edge
lies on a boundary of global routing's 0.57 um gcells: at x = 260.01 a gcell column kept only
0.09 um inside the die, and global routing did not converge at the corner, where it sent 10 to
17 nets through that column's crossing of capacity 3 (runs top-cts-3 and top-route-8). ``in_*``
and the scan pins sit on the horizontal notch edge and ``out_*``, ``ahb_*`` and ``irq`` on the
vertical one, all near the corner. Each edge has one pin every eight tracks from 4 um off the
corner, so the M5 row ends at x = 398 and the M4 row at y = 419. Rows of one pin every four
tracks from 1 um off the corner crowded M2 to M4 there so much that one detailed-routing
iteration took 80 minutes.

Partitions route on M1 to M6, the top on M1 to M7, and M8 and M9 carry power.

Power
~~~~~

Each engine has M1 and M2 rails, M5 straps over the banks (which take power on M4) and M6
straps, which are its supply pins. The top has M8 and M9 straps over the whole L, dropped to
each engine's M6 pins and to its own rows in the strips. The strips' rows take M1 and M2 rails
and M5 straps on a 5.4 um pitch, joined to M8 by stacks of two cuts so that their M6 pads stay
short. No M5 strap runs over the M4 port pins of the vertical notch edge, whose rows reach the
next strap, 5.4 um away, on their rails. The top is fed from bumps on a 40 um grid
for each rail, which sign-off takes as the power sources. The bank fields draw about 2.2 W/mm2,
above the L's average of about 1.6 W/mm2. The 2% static drop per rail is shared as 0.4% inside
an engine and 1.6% at the top. For IR analysis a ``fakeram_256x128`` counts 5 mW and a
``fakeram7_256x32`` 2 mW at full activity.

Test
----

The design has full scan. Each engine has four chains and the top four (three on ``clk``, one
on ``hclk``), each chain in one clock domain, none ending on a synchronizer's first stage.
Clock gates use the ASAP7 ICG behind ``xhd_clock_gate``, with the test enable on ``scan_en``.
