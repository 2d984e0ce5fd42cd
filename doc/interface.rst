Interface
=========

The subsystem ``xhd_top`` decompresses XPRESS Huffman jobs. Software posts a job descriptor
over the AHB-Lite port, the host DMA station sends the job's compressed chunks on the input
stream, and the decompressed bytes leave on the output stream, tagged with the job's tag. A
completion record is then read over AHB. This chapter gives everything that is visible at the
ports of ``xhd_top`` and of the engine partition ``xhd_engine``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 900 MHz (1.111 ns) in the functional mode and 100 MHz in scan shift. The
       stream ports and all job processing run on it. The rules of this chapter hold at any
       frequency up to 900 MHz.
   * - ``hclk``
     - AHB-Lite fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk``. The registers, the
       interrupt and the AHB port run on it. The rules of this chapter hold at any frequency up
       to 400 MHz.
   * - ``rst_n``
     - Core reset, active low, asserted asynchronously and released through a synchronizer.
   * - ``hresetn``
     - Fabric reset, active low. The AHB system releases it on an ``hclk`` edge, and it is used
       directly as the synchronous reset of the ``hclk`` domain.

The queues cross between the clocks as Gray-coded pointers and every other signal through a
two-flop synchronizer, so no rule assumes a ratio between the clocks. Either clock may stop
while the other runs, and jobs and records wait until it runs again. The one exception is a
reset that begins before the hold of the last one has ended (see below). It relies on
``hclk`` running, with a cycle of at most 3.5 ``clk`` cycles, until that hold has ended,
because the core domain's wait of 16 ``clk`` edges must outlast a hold that is still seen from
the last reset.

The core domain is held in reset while either ``rst_n`` or ``hresetn`` is asserted, and after
both are released until the edge given below. A core reset drops every job: both queues are
emptied on both sides, the engines, dispatch, router and merge return to idle, and every tag
becomes free. The fabric registers ``IRQ_ENABLE`` and ``JOB_SIZE`` keep their values through a
reset of ``rst_n`` alone and return to 0 with ``hresetn``. The first AHB transfer after
``hresetn`` rises is served normally, whatever the core domain is doing.

Both sides of both queues must reset together, so the reset is passed between the clock domains
in both directions. The ``hclk`` side sees the core domain's reset and holds its own side of the
queues in reset. This hold is what ``STATUS.CORE_RESET`` shows, and while it is set every
``JOB_SUBMIT`` write gets an ERROR response. The core domain leaves reset only after it has seen
the hold for a while, and the hold ends shortly after that. The ``hclk`` side of both queues
is emptied, every tag freed and ``irq`` cleared at the first ``hclk`` edge at which ``hresetn``
is low. For a reset of ``rst_n`` alone the queues are emptied and the tags freed at the first
``hclk`` edge after the hold is set, so a ``COMPLETION`` read sampled at that edge still returns
a record, and ``irq`` falls one edge later. The table gives the edge of each step. Edges are
rising edges, and a count of edges at which a condition holds starts again whenever the
condition lapses.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - The core domain enters reset. ``in_ready``, ``in_room`` and ``out_valid`` are 0 from this
       edge on.
     - The first ``clk`` edge after ``rst_n`` or ``hresetn`` falls, also for a pulse that no edge
       sees low. In test mode ``rst_n`` and ``hresetn`` act only at ``clk`` edges that see them
       low.
   * - The hold is set.
     - The first ``hclk`` edge at which ``hresetn`` is low, or the third ``hclk`` edge after the
       core domain enters reset, whichever comes first.
   * - The core domain leaves reset.
     - The 16th ``clk`` edge at which both the reset synchronizer is released and the hold is
       seen. The synchronizer is released from the third ``clk`` edge at which ``rst_n`` and
       ``hresetn`` are both high (the first in test mode), and the hold is seen from the third
       ``clk`` edge after it is set.
   * - ``in_ready`` rises, so a beat offered in the next cycle is taken.
     - The first ``clk`` edge after the core domain leaves reset.
   * - The hold ends.
     - The third ``hclk`` edge after the core domain leaves reset.

A reset that lets the hold be seen before the synchronizer is released ends at the 18th ``clk``
edge at which ``rst_n`` and ``hresetn`` are both high. At the functional clocks that is always
the case when ``hresetn`` is low at two or more ``hclk`` edges, or when ``rst_n`` alone is low
for at least four ``hclk`` cycles and three ``clk`` cycles (13.3 ns). A shorter pulse of
``rst_n`` ends at the 16th ``clk`` edge at which the hold is seen, which comes later.

A reset that begins after the core domain has left the last one but before the hold has ended
follows the table from its own fall. The hold of the last reset still ends at the third
``hclk`` edge after the core domain left reset, unless that edge is also the third after the
core domain enters reset again, in which case the hold stays set throughout. Otherwise the hold
is set again at that later edge, at least one ``hclk`` cycle after it ended, and a
``JOB_SUBMIT`` accepted in between is dropped with the other jobs.

An AHB read returns the hold as it stood before the edge that samples its address phase, while
a ``JOB_SUBMIT`` write is decided on the hold as it stands after that edge. So a ``JOB_SUBMIT``
whose address phase is sampled at the edge that ends the hold is the first one accepted, and one
sampled at the edge before gets ERROR. ``STATUS.CORE_RESET`` reads 0 from the transfer sampled at
the next edge on. In the same way a ``JOB_SUBMIT`` sampled at the edge that sets the hold gets
ERROR, and ``CORE_RESET`` reads 1 from the transfer sampled at the next edge on. A
``JOB_SUBMIT`` accepted before the hold is set is dropped with the other jobs.

A change made at an edge of one clock is first seen at the next edge of the other clock, and an
edge at the same instant as the change sees the value before it. In silicon that edge may miss a change
that arrives within its setup time, and the crossing then takes one more edge. The steps that
cross a domain (the hold is set after a core reset, the hold is seen, the hold ends, and the
release of ``rst_n`` and ``hresetn`` into the synchronizer) may therefore each come one edge of
the receiving clock later than the table gives.

Every clock gate is open while its domain's reset is asserted, so gated registers reset too.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``scan_en``
     - Scan enable. 0 in the functional mode, 1 in shift.
   * - ``test_mode``
     - 1 in the test modes. It routes ``rst_n`` around its synchronizer. 0 in the functional
       mode.
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - Scan chains. Bits 4e to 4e+3 belong to ``u_engine``\ e (e = 0 to 5), bits 24 to 26 to the
       top's ``clk`` chains and bit 27 to its ``hclk`` chain.

Register map
------------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. It takes word transfers only, with zero wait
states except for ``JOB_SUBMIT`` writes, which take one. A transfer whose ``ahb_hsize`` is not 2
or whose address is not a multiple of 4 gets the two-cycle ERROR response and has no effect.
IDLE and BUSY transfers get OKAY and have no effect. ``ahb_hburst`` and ``ahb_hprot`` are
ignored. Unmapped addresses read 0 and ignore writes. A write to a read-only register gets OKAY
and has no effect, so a write to ``COMPLETION`` removes nothing. Bits outside the fields read 0
and are ignored when written.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x58484401
     - Constant.
   * - 0x004
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] ``CORE_RESET``, 1 while the core domain is in reset. [8:4] ``JOB_LEVEL``,
       descriptors waiting in the job queue (0 to 16). [16:12] ``DONE_LEVEL``, completion
       records waiting (0 to 16). [29:24] ``ENGINE_BUSY``, one bit per engine with a job
       dispatched to it whose last output beat the engine has not yet handed to the output
       merge (a longer span than the engine's two job slots below, which a job leaves when
       its decoding ends).
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``DONE_ENABLE``.
   * - 0x00C
     - ``IRQ_STATUS``
     - RO
     - 0
     - [0] ``DONE_PENDING``, 1 while the completion queue holds a record.
   * - 0x010
     - ``JOB_SIZE``
     - RW
     - 0
     - [23:0] Output size in bytes of the next job.
   * - 0x014
     - ``JOB_SUBMIT``
     - WO, reads 0
     - 
     - [3:0] ``TAG``, [24:16] ``FRAMES``. A write queues the descriptor {``TAG``,
       ``JOB_SIZE``, ``FRAMES``}.
   * - 0x018
     - ``COMPLETION``
     - RO, a read pops
     - 0
     - [31] ``VALID``, [30:28] ``STATUS``, [27:24] ``TAG``, [23:0] ``COUNT``, the bytes
       delivered on the output stream.
   * - 0x01C
     - ``TAGS_BUSY``
     - RO
     - 0
     - [15:0] One bit per tag in use.

``JOB_LEVEL``, ``DONE_LEVEL`` and ``ENGINE_BUSY`` are synchronized from the core domain and lag
it by a few cycles. They are for information and software must not poll them to pace writes.

Job submission
~~~~~~~~~~~~~~

A ``JOB_SUBMIT`` write is accepted with OKAY unless one of the following holds, in which case
it gets an ERROR response and nothing is queued:

- the core domain is in reset,
- the job queue holds 16 descriptors,
- the tag is in use,
- ``JOB_SIZE`` is 0,
- ``FRAMES`` is 0.

A tag is in use from its accepted ``JOB_SUBMIT`` write until the read of ``COMPLETION`` that
returns its record. At most 16 jobs are therefore in the subsystem, and the completion queue
never overflows. Because dispatch hands jobs to the engines as soon as they can take them, the
job queue does not fill in operation, and the refusal of a full queue is a safeguard. A job can end with an error long before its frames have all arrived; its
record is still posted only after the job's final frame has been taken from the input stream,
so a tag that reads free can never receive a stale frame.

Completion reads
~~~~~~~~~~~~~~~~

A read of ``COMPLETION`` returns the oldest record with ``VALID`` = 1 and removes it from the
queue. When the queue is empty in the cycle of the read's address phase, the read returns 0 and
removes nothing. A record that arrives in that cycle stays for the next read. Records appear in
the order in which the jobs' last beats left the output stream.

A job's record is queued at the ``clk`` edge after the one that takes its last beat, and a read
whose address phase is sampled at the fourth ``hclk`` edge after that queuing edge, or later,
returns it once the older records have been read. With the crossing's extra edge it is the
fifth. At the functional clocks at most one ``hclk`` edge falls between the two ``clk`` edges,
so a read sampled at the sixth ``hclk`` edge after the edge that takes the last beat, or later,
always finds the record.

Interrupt
~~~~~~~~~

``irq`` is a registered level, 1 while ``DONE_ENABLE`` and ``DONE_PENDING`` are both 1.

Job descriptor and status
-------------------------

A job is one XPRESS Huffman stream with a stated output size (1 to 16,777,215 bytes) and a
stated number of input frames (1 to 511). Each frame carries one chunk: a 256-byte table of
4-bit code lengths followed by the chunk's bit stream. The frame count does not follow from the
output size, because a chunk may run past 65,536 bytes and a job can end inside its last frame.

.. list-table::
   :header-rows: 1

   * - Code
     - Status
     - Cause
   * - 0
     - OK
     - The output size was reached.
   * - 1
     - TABLE
     - A table's code lengths do not fill the code exactly. The sum of 2^(15 - length) over the
       used symbols differs from 2^15, which includes an all-zero table.
   * - 2
     - LENGTH
     - A 16-bit extended match length is below 15.
   * - 3
     - DISTANCE
     - A match offset reaches before the job's first byte.
   * - 4
     - OVERRUN
     - A match runs past the job's output size.
   * - 5
     - TRUNCATED
     - A table, code, offset field or extra length byte needs bytes beyond the end of its frame
       (a frame shorter than its 256-byte table included), or the job's frames are used up
       before its output size is reached.

Every byte of the symbols decoded before a faulty one is delivered, and the faulty symbol
delivers none. Bits beyond the end of a frame read as zero for the decoder's look-ahead, so a
frame may end anywhere after its last needed bit. Once a chunk has produced at least 65,536
bytes, the rest of its frame is discarded and the next chunk starts with the next frame. Once a
job's output size is reached or an error is found, the rest of the job's frames are taken and
discarded. A table error in a chunk whose table was built ahead is reported only when decoding
reaches that chunk, after every byte of the earlier chunks has been delivered.

Input stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``
     - in
     - A beat is offered.
   * - ``in_ready``
     - out
     - The port takes the beat at the end of the cycle when ``in_valid`` is also 1.
   * - ``in_data[255:0]``
     - in
     - Byte k of the beat on bits [8k+7:8k]. Byte 0 comes first in the stream.
   * - ``in_count[5:0]``
     - in
     - Valid bytes, 1 to 32, counted from byte 0. Fewer than 32 only on a frame's last beat.
   * - ``in_tag[3:0]``
     - in
     - Tag of the job the beat belongs to.
   * - ``in_last``
     - in
     - Last beat of a frame.
   * - ``in_room[15:0]``
     - out
     - Bit T is 1 when a beat of tag T can be taken without blocking the port.

Each engine's input passes through one 256-bit beat register in the top. ``in_room[T]`` is 1
when tag T has been handed to an engine, its job is the one whose frames that engine takes
now, more of its frames are expected, and the engine's beat register is free. Once 1, it stays
1 until a beat of tag T is taken. A tag that is queued but not yet handed to an engine has no
room, and a tag's room ends with its final frame. ``in_room[T]`` rises at the second ``clk``
edge after dispatch hands tag T to an engine whose beat register is free, and otherwise at the
first ``clk`` edge after that beat register frees.

The station chooses its beats from ``in_room``. Both sides register their signals, so the bit
lags a taken beat. When a beat of tag T is taken in cycle N, ``in_room[T]`` is stale in cycle
N+1. The station offers no further beat of tag T before cycle N+3, and offers one in a
cycle only if ``in_room[T]`` was 1 in the cycle before. Beats of other tags may be offered in
every cycle. A station that keeps this rule never sees ``in_ready`` fall, and one slow job or
an undispatched tag never blocks the port.

A beat offered without room is not lost. It waits in the two-entry input buffer until its
engine's beat register frees, or for a tag without an accepted job, until the tag is handed to
an engine. At most one such beat may wait at a time. This includes a beat for a tag without an
accepted job and the beat offered in the first cycle after a reset, which has no room. The
waiting beat holds back only the later beats of its own tag, because a beat of another tag
moves past it. Meanwhile ``in_ready`` is 0 in the cycle after each beat that the port takes, so
the port takes at most one beat every second cycle. The station may offer another beat without
room only once the waiting one has left the buffer. It sees this as ``in_room`` of that tag
being 1 in cycle N+2 or later, N being the cycle that took the beat, or, for the last beat of a
job's input, as that job's last output beat. If a second beat without room is taken while one
waits, both entries are full and ``in_ready`` stays 0, which blocks every tag until one of the
two can move. That never happens when both wait for engines that are held by jobs whose frames
are behind them. The station's rule above is unchanged, and a station that keeps it is not
affected.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out_valid``
     - out
     - A beat is offered.
   * - ``out_ready``
     - in
     - The receiver takes the beat at the end of the cycle when ``out_valid`` is also 1.
   * - ``out_data[255:0]``
     - out
     - Byte k of the beat on bits [8k+7:8k].
   * - ``out_count[5:0]``
     - out
     - Valid bytes, 32 on every beat of a job but its last, 0 to 32 on the last. 0 only on a last
       beat that carries no bytes.
   * - ``out_tag[3:0]``
     - out
     - Tag of the job.
   * - ``out_last``
     - out
     - Last beat of the job.
   * - ``out_error``
     - out
     - 1 on a last beat whose status is not OK, else 0.

An offered beat is held unchanged until it is taken. Each beat holds bytes of one job, and
each job's bytes leave in order. Beats of different jobs
interleave, because the engines are served round robin. The job's completion record is queued
when its last beat is taken.

Engine partition
----------------

``xhd_engine`` has the ports below. Each is driven by or captured in a flop next to its pin.
While the engine is in reset, ``cmd_ready``, ``in_ready`` and ``out_valid`` are 0. The engine
enters reset at the first ``clk`` edge after ``rst_n`` falls, also for a pulse that no edge sees
low (in test mode only at an edge that sees it low). ``rst_n`` passes two synchronizer flops,
so the engine leaves reset at the third rising edge of ``clk`` at which ``rst_n`` is high (the
first in test mode), and ``cmd_ready`` and ``in_ready`` rise at that edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and raw reset, synchronized inside.
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan controls and four chains.
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - Job start handshake.
   * - ``cmd_tag[3:0]``, ``cmd_size[23:0]``, ``cmd_frames[8:0]``
     - in
     - Tag, output size (1 to 16,777,215) and frame count (1 to 511).
   * - ``in_valid``, ``in_ready``
     - in, out
     - Input transfer handshake.
   * - ``in_data[63:0]``, ``in_count[3:0]``, ``in_last``
     - in
     - Bytes (byte k on bits [8k+7:8k]), valid bytes 1 to 8 (fewer only on a frame's last
       transfer), last transfer of a frame.
   * - ``out_valid``, ``out_ready``
     - out, in
     - Output beat handshake.
   * - ``out_data[127:0]``, ``out_count[4:0]``
     - out
     - Bytes and their count, 16 on every beat of a job but its last, 0 to 16 on the last.
   * - ``out_tag[3:0]``, ``out_last``, ``out_status[2:0]``
     - out
     - Tag, last beat of the job, and the job's status on its last beat (0 on the others).

The engine's two job slots hold jobs that are still being decoded. A job whose decoding has
ended leaves its slot, though its last beats may still wait at ``out``. ``cmd_ready`` is 1 only
when both slots are free, or when one is free and the other's job has had its final frame
taken. It rises at most
four cycles after that becomes true, or after the command is taken if the job's final frame was
taken before it, and it is 0 for one cycle when a job's decoding ends. The input transfers of
the second job follow the first job's final frame, and its first table is built while the first
job's last chunk decodes. A job's input transfers may begin before its command is taken. The
engine sends a job's last beat only after the job's final frame has been taken.
