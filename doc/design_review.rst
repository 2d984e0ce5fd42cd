Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second time later from the same two documents. Each finding below has a failing
case that was worked through the plan, the fix that the design carries, and the test or run
that covers it. Testbench runs are named as ``bench:+test=NAME``, the engine's bench
(``tb/xhd_engine_tb.v``) or the top's (``tb/xhd_top_tb.v``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A full 1 KB ring in one engine holds a single shared ``in_ready``, so a 22 KB frame
       starves the other five engines within about 1,200 cycles. A router that holds one beat at
       a time also caps the input near 3.2 bytes a cycle, against the 5 that 15 output bytes a
       cycle need at 3:1.
     - One 256-bit beat register per engine in the router, and ``in_room``, one bit a tag, so the
       station offers only beats that can be taken.
     - top ``+test=workload`` (station driven by ``in_room``), top ``+test=stalled_job`` (one
       job's data withheld while the other engines keep their rate)
   * - R2
     - serious
     - A literal at 16L+12 and then a match of offset 3 and length 40 from 16L+13. The second
       read needs byte 16L+26, still in the copy pipeline, and returns stale bank data.
     - A read issues only when its last source byte has reached the line buffer or its bank.
       Offsets below 16 rotate the staged pattern.
     - engine ``+test=formats`` (every offset 1 to 64 at every line phase, back-to-back
       dependent matches)
   * - R3
     - serious
     - The first table of each job is built while the engine idles, about 414 cycles, so a
       4 KB job runs at 2.2 bytes a cycle.
     - Each engine takes a second job once its current job has received its final frame, and
       builds that job's first table behind the current job's last chunk.
     - engine and top ``+test=workload`` (jobs of 4 KB to several chunks, figure per engine)
   * - R4
     - serious
     - Five engines busy, engine 0 free, the queue holds A then G. A goes to engine 0, the
       station opens G first, and G's beat stalls the port with A's data behind it.
     - Room per tag, shown only once the tag is dispatched.
     - top ``+test=out_of_order`` (station offers jobs out of posting order)
   * - R5
     - serious
     - Output at 16L+4 and a match of offset 65,530 and length 8. Its source line number
       equals the open line's, so forwarding by line number takes six bytes from the empty part
       of the open line.
     - Line buffer or bank is chosen by distance, never by line number.
     - engine ``+test=formats`` (offsets 65,520 to 65,535 at every line phase)
   * - R6
     - serious
     - ``rst_n`` alone for 20 cycles after seven jobs returns the core side's queue pointers to
       0, so stale jobs and completions reappear, and job writes are still answered OKAY.
     - A reset of either domain resets both sides of both queues. ``CORE_RESET`` shows the core
       in reset, and job writes get ERROR meanwhile.
     - top ``+test=core_reset``, top ``+test=fabric_reset``
   * - R7
     - serious
     - With a synchronizer on ``hresetn`` inside the ``hclk`` domain, a write at the first edge
       after release is answered OKAY but never captured.
     - ``hresetn`` is the ``hclk`` domain's synchronous reset, used directly. Only its path
       into ``clk`` is synchronized.
     - top ``+test=fabric_reset`` (write and read in the first cycle after release)
   * - R8
     - serious
     - A job ending inside its last frame, or stopped by an error, leaves beats whose tag holds
       no engine, and the port stalls for good.
     - The descriptor carries the frame count. The engine keeps the tag until every frame has
       arrived and discards what is left.
     - engine ``+test=formats`` (long padded final frame, 65,537 bytes in one frame), engine
       ``+test=errors`` (invalid table in the second of four chunks)
   * - R9
     - serious
     - SRAM clock pins up to 40 ps ahead of the flops, plus gated-tree spread and the published
       latency error, leave no room in 100 ps of flat skew.
     - SRAM lead limited to 0 to 15 ps.
     - flat clock report per partition and SRAM group, both corners (``make measure``; it
       cannot run before the top is routed). Inside the engine, run engine-route-1 put 12 of
       19 SRAMs 0 to 15 ps ahead of their flops, and the engine spans 89 ps at SS.
   * - R10
     - serious
     - The bank field draws about 2.2 W/mm2. Fed from bumps 50 um apart, the top's drop over
       it is about 1.8%, above a 1.5% share.
     - Bumps on a 40 um grid per rail as sign-off sources. Drop shared 0.4% in the engine and
       1.6% at the top.
     - ``signoff run`` ir at both levels. The engine read 0.456% on VDD in run
       engine-signoff-1, over its 0.4% share; the top is not routed yet.
   * - m1
     - minor
     - A 16-bit extended length of 10 decodes as 13.
     - A 16-bit length below 15 ends the job with LENGTH.
     - engine ``+test=errors``
   * - m2
     - minor
     - A gated output register under back-pressure keeps a stale line and tag through a core
       reset.
     - Each clock-gate wrapper opens while its domain's reset is asserted.
     - top ``+test=core_reset`` (``rst_n`` asserted while ``out_ready`` is low)
   * - m3
     - minor
     - The engine clock from a corner pin to the far bank takes about 200 ps before the flops
       and gates, over a 220 ps share.
     - Split changed to 260 ps for the top trunk and 300 ps in the engine.
     - flat clock report (not run yet, the top is not routed). The engine's published latency
       is 262 ps at SS (run engine-route-1), within its 300 ps share.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Job A (tag 5, 100 frames) fails on its first table. If its completion is posted at its
       last output beat, software reuses tag 5 for job B on another engine while A's remaining
       frames still arrive, and those frames are decoded as B's data.
     - The engine sends a job's last beat only after the job's final frame has been taken, so
       the completion follows it. A ``JOB_SUBMIT`` write with a tag in use gets ERROR.
     - top ``+test=tag_reuse``, engine ``+test=errors``
   * - S2
     - serious
     - ``hresetn`` alone leaves a running job A (tag 3) in its engine. Software reuses tag 3 for
       job B, both own ``in_room[3]``, and A's completion is taken for B's.
     - The core domain is reset while either reset is asserted, so ``hresetn`` drops every job,
       and the stream ports are not ready meanwhile.
     - top ``+test=fabric_reset``
   * - S3
     - serious
     - A descriptor states 100,000 bytes and one frame holding one 65,536-byte chunk, or a frame
       is cut to 100 bytes. No error condition of the plan occurs and the engine waits for ever.
     - TRUNCATED ends the job when a table or symbol needs bytes beyond its frame, or when the
       frames are used up before the output size.
     - engine ``+test=errors``
   * - S4
     - serious
     - A station with registered outputs sends a second beat of a tag in the cycle after the
       first, while ``in_room`` still shows room, and blocks the port behind a stalled engine.
     - The interface states how long ``in_room`` lags a taken beat, and the station waits for
       it. One beat taken without room waits while beats of other tags pass it, at half the
       port's rate; a second one blocks the port.
     - top ``+test=room_timing``, top ``+test=no_room``
   * - S5
     - serious
     - Chunk 2's table is invalid and is built while 768 bytes of chunk 1 are unread. Acting on
       the error at once cuts off chunk 1's tail, or fails a good job ahead of a bad one.
     - A table error is kept with its symbol table and acted on only when decoding switches to
       that table.
     - engine ``+test=errors``, engine ``+test=two_jobs``

Faults found after layout
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - A job's history counted up to 65,535 plus a match of 65,537 or 65,538 bytes reaches
       131,072. The 17-bit sum wraps, the history restarts at 0 to 2, and the next match with
       a larger offset ends the job with DISTANCE (135,538 of 135,639 bytes).
     - The sum is 18 bits wide and saturates on its two top bits (commit 93aff59).
     - engine ``+test=long_match``, top ``+test=formats``
   * - F2
     - serious
     - After a reset, a beat of tag 15 is taken in the first cycle, without room. Six jobs then
       take the six engines, and their first beat goes behind it. The input buffer moved only
       its older entry, so ``in_ready`` fell for good and no job ended. The same happens
       without a reset for a beat of a queued job.
     - A younger beat of another tag moves past a waiting one (commits 93aff59 and a2e519f).
       The interface states that one beat without room may wait at a time.
     - top ``+test=core_reset``, top ``+test=no_room``
   * - F3
     - moderate
     - Flat timing gave the typical-only SRAM arcs 5% of derate where the engine's own
       sign-off gave them 10% (229 against 240 ps clock to output).
     - One constraints file sets the SRAM derates for both levels, and slacks through SRAM
       arcs are stated as estimates (specification, section "Timing corners and margins").
     - flat timing of ``make measure`` (not yet run on a layout with the fix)

Review of the layout changes
----------------------------

Two changes that the first top layout called for were reviewed from the requirements, the
plan and the changes themselves: the input lane registers the router's choice and loads its
beat a cycle later from a head register, and the horizontal strip grew from 30 to 45 um, which
moved the notch corner to (260, 275). The lane change was also run in a random simulation of
the router alone, with a station that keeps the ``in_room`` rule, one that ignores it and a
single-tag stream. No fault in function was found. A single tag's input rate falls from 2.29 to
2.13 bytes a cycle, against the roughly 0.9 that an engine needs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - minor
     - The trunk from the corner to engine 3 grows by about 15 um with the new corner (about
       9 ps at the 0.62 ps/um of the first trunk), and the trunk budget of 260 ps to the tips
       was already missed.
     - None in the outline, since ``clk`` enters at the corner. The trunks use SLVT buffers,
       and each tip's trunk delay is reported by the flow.
     - flat clock report (``make measure``)
   * - L2
     - minor
     - After an outline change the committed list of bump sources can be stale, and the flow
       only warned, so sign-off could read sources outside the die or miss new bumps.
     - The top's grid step now stops when the committed list differs from the grid it built.
     - top floorplan stage

Review of the clock structure
-----------------------------

The clock structure of the specification (section "Clock structure") and its budgets were
reviewed by a reviewer with no part in them, against the requirements and the specification,
with the tree-stage data of runs engine-clock-2 and top-clock-1 (placement estimates). None of
these findings is closed yet; each names what shows it and what will close it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - serious
     - Insertion is over 600 ps at both levels at the tree stage. Before pads the latest engine
       branch is a bank-address gate of channels 0 and 1 (about 317 um of clock wire, a repair
       buffer ahead of its ICGx1 and two levels behind it, 334 ps at SS), and the pads bring all
       108 branches up to it, so the engine's sinks end at 318 to 351 ps. The farthest pin,
       ``u_engine3``, arrives at 314 ps against the 280 ps trunk share, and the top's registers
       reach 649 ps.
     - Pad to a target below the latest branch and speed up the few late ones (a stronger gate
       driving its flops directly, a planned stage to the gate taps in the channels); wider or
       higher trunk wires at the top.
     - open; runs engine-clock-2 and top-clock-1, ``make measure MEASURE_STAGE=cts``
   * - K2
     - serious
     - Branches are evened out at SS only, with BUFx2 pads, which get faster from SS to FF
       (factor 0.48) than the wires and strong buffers of the trunk (0.73). The top's
       registers carry about 310 ps of pads and delay stages, so at FF they come 25 to 109 ps
       before the engines, and the engine pins spread 35 ps at FF against 20 ps at SS. Input
       budgets that differ by placement break the rule that one set of engine budgets holds in
       all six.
     - Make the delay of early branches from the same kind of stage as the trunk (strong
       buffers and wire), or take the top's registers from a later point of the trunk, and
       judge the tree stage at FF as well as SS.
     - open; ``make top-clock-shares`` (engine pin spread at SS and FF), run top-clock-1
   * - K3
     - serious
     - The SRAM lead is measured against the latest branch's mean, not against the SRAM's own
       address registers. Against those, 6 of 16 banks are outside 0 to 15 ps at SS and 9 at FF
       (channel 3 bank 2 at -8.2 ps at FF), so the window does not protect hold at the SRAM
       inputs.
     - Aim each SRAM feed at its own bank's address registers, check the lead at both corners
       and stop the stage when it misses.
     - open; run engine-clock-2
   * - K4
     - moderate
     - The engine publishes the midpoint of early and late arrival (314 ps at the tree stage)
       while the top adds it to a late pin arrival, so the engines land about 24 ps after the
       top's registers, nearly all of the 25 ps that the published latency may differ from the
       flat figure. The clock-share check reads the same midpoint, so it reports the latest
       sink 24 ps early.
     - Publish and balance with one convention (late at SS, early at FF) and check the latest
       sink on late arrivals.
     - open; ``make engine-clock-shares``
   * - K5
     - moderate
     - A pad is about 15.5 ps in the engine and 16.6 ps at the top, and the trim stops within
       half a pad, so two engine pins can end 24 ps apart, over the 15 ps pin share. The tree
       stage ended 19.6 ps apart at SS.
     - Finer trims (pad sizes or wire) for the engine pins.
     - open; ``make top-clock-shares``
   * - K6
     - moderate
     - Clock gates now take their clock about 150 ps before their flops, which takes that
       much from the enable's setup, and a gate copy's enable path was -113 ps before repair
       and +8.5 ps after, on estimates.
     - Keep the gate copies beside the enable logic's flops where the enable path is long, or
       register the enable beside each copy.
     - open; the engine's sign-off setup after routing
   * - K7
     - moderate
     - Pads gather beside the macros at row ends: 30 clock cells are left outside a strap pair
       (7 with the stock tree), most of them pads at SRAM feeds, where the engine's VSS drop
       had 0.004% of margin.
     - Place pads beside the feed's driver in the open band, or on the strap pair.
     - open; the engine's IR analysis after routing
   * - K8
     - minor
     - The budget split (280 + 300 + 20 = 600 ps, 40 + 15 + 25 + 20 = 100 ps) leaves no room
       for the routed wires, which moved branches by up to 40 ps before, and the clock-share
       check does not cover the top's registers against the engines, the SRAM window or
       insertion.
     - Tighten the shares once a routed build exists and extend the check. Both levels'
       share checks are now steps of ``make signoff``.
     - open; ``make engine-clock-shares``, ``make top-clock-shares``
