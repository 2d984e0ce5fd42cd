formal-mutants-1
================

The mutants run of the RTL at b28b706 leaves engine mutants 17, 25, 28 and 103 and top
mutants 10, 21, 23 and 106. None of them changes a byte or a handshake at the top's ports in
any run of the benches. Two things were done about them: a check of every engine instance's
ports beside the top's runs, and a formal equivalence check of each survivor against the RTL.

Engine port check
-----------------

``tb/xhd_engine_ports.v`` is bound into every ``xhd_engine`` and holds its ports to the rules
of the engine partition in the interface: ``in_count`` 1 to 8 and 8 on every transfer but a
frame's last, no transfer without a job that expects frames, ``cmd_ready``, ``in_ready`` and
``out_valid`` low until the third edge with ``rst_n`` high, ``cmd_size`` and ``cmd_frames`` not
0, ``cmd_ready`` only once every job seen has had its final frame taken, ``out_count`` 16 and
``out_status`` 0 on every beat but a job's last, ``out_tag`` of the oldest job, no beat without a
job and no last beat before the job's final frame. ``make bench-engine-ports``
(``tests/bench/engine_ports.sh``) builds the top's testbench with it and runs the top's 12
runs. It cannot be part of the top's sign-off bench, because that bench must not reach inside
the design and the mutants check simulates a flattened netlist in which no engine port is
left, so the signoff score is unchanged by it.

The interface does not say when a job stops being held. The engine lets a job go once its end
is queued for output, so ``cmd_ready`` rises while that job's last beats are still leaving, and
a first version of the check that counted a job until its last beat failed 3 of the 12 runs on
the unchanged RTL (``cmd_ready with 2 jobs held, 1 of 1 frames of the oldest taken``). The
check now allows three jobs in sight and asks only that every one of them has had its final
frame taken.

Top survivors 10, 21 and 106 were built by hand in a copy of the RTL outside the repository,
each changed in the one instance that the mutant names, and the check was run on them::

    FAIL  test=workload: xhd_top_tb.dut.u_engine4.u_port_check.fail at edge 101: in_count 12 on an input transfer
    FAIL  test=workload: xhd_top_tb.dut.u_engine4.u_port_check.fail at edge 13: in reset (2 edges with rst_n high): cmd_ready 1 in_ready 1 out_valid 0
    FAIL  test=workload: xhd_top_tb.dut.u_engine1.u_port_check.fail at edge 69: cmd_ready while job 0 of 1 seen has taken 0 of its 3 frames

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs that fail the port check
   * - b28b706 as it stands
     - 0 of 12 (88 s)
   * - top mutant 10 (lane 4)
     - 11 of 12 (``tag_reuse`` passes)
   * - top mutant 21 (engine 4)
     - 12 of 12
   * - top mutant 106 (engine 1)
     - 12 of 12

Mutant 21 shows at the first reset of every run: the clock runs during the reset, so the
first synchronizer flop, which has lost its reset, is already 1 when ``rst_n`` rises and engine 4
leaves reset one edge early every time. ``make bench-engine-ports-selftest`` repeats the
mutant 10 case with the change in all six lanes. ``make mutants-top`` on this tree: 27 of 30
(90%) and 19 of 20 in control logic (95%), the same four survivors, 835 s.

Equivalence proofs
------------------

``make formal-mutants`` (``tests/formal/prove.py`` with ``tests/formal/proofs.toml``) applies
each mutant's patch (``tests/formal/mutants/``) to a copy of the RTL under ``build/formal/``,
renames the copy's modules, and builds a harness that drives the reference and the mutant
from the same free inputs and asserts every output equal in every cycle. Both copies start
from zeros with their reset asserted in the first two cycles, and the reset is free after
that, so resets in mid-traffic are covered. ``scan_en`` and ``test_mode`` are held at 0.
Yosys (0.69, ``read_slang``) reads the harness. ``tests/formal/prepare.py`` then turns each
clock gate into a register enable, replaces each SRAM macro pair by free read data that its
pins decide (equal while both macros see the same pins, or only after a read of the same
address in both for the banks whose idle pins a mutant changes, with both copies' writes
asserted equal), and lets the mutant read the reference's twin of every register that is not
exempt while asserting that both take the same next value. SBY 0.68 proves the result by
k-induction (``smtbmc yices``). When induction fails, ``abc bmc3`` searches 40 cycles for an
output that differs. A difference reached that way is a counterexample, anything else is
undecided and fails the target.

Where a mutant's effect stays inside a register for a while, its file in
``tests/formal/relations/`` states how far the copies may differ, and these statements are
proved with the rest. Two proofs need an assumption about the unit that feeds the module, and
each assumption is proved on that unit on its own.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Scope
     - Outcome
     - Time
   * - top 10, ``in_count`` 12 for 8 in lane 4
     - input lane and the engine's input buffer
     - equivalent: the buffer reads the count only as ``<= 4`` and its two low bits
     - 2.6 s
   * - top 21, engine 4's first synchronizer flop without reset
     - top's core reset with one engine, the command and input valids held low for a cycle after ``core_reset``
     - undecided: induction stops on registers that load through clock gates opened by the reset, the search for a difference stops where the staging memory's pins part
     - 221.2 s
   * - top 23, bit 15 left out of ``next_code > code_space``
     - table builder
     - equivalent: the doubled sum carries the overflow into bit 16 one step later
     - 9.5 s
   * - top 106, ``cmd_ready`` without ``!capture_valid``
     - top's core reset, dispatch, engine 1's reset synchronizer and job queue
     - equivalent at the top; counterexample at the engine's ports (``cmd_ready`` high for one cycle two edges after a command), which dispatch ignores while it waits 3 cycles
     - 1.6 s, 2.9 s
   * - engine 17, Huffman limits without reset
     - Huffman decoder, assuming ``run`` only after a table switch (proved on the match decoder, 0.9 s); ``lookup_address`` compared while ``lookup_enable``
     - equivalent: the stale limits are replaced by the switch before any decode
     - 59.6 s
   * - engine 25, bank 11 takes every next-line address
     - copy unit, bank 11 with read data free unless both copies read it
     - equivalent for every landed byte and every other output; the bytes of ``land_data`` beyond ``land_count`` not decided
     - 147.2 s
   * - engine 28, ``symbol_started`` forced for length 2
     - table builder
     - undecided: the mutant writes a different low half into a symbol-table word, which the fix-up pass writes again later
     - 30.2 s
   * - engine 103, lane 7's wrap to the other line
     - line assembly, assuming at most 8 bytes a landing (proved on the copy unit, 3.3 s)
     - equivalent: lane 7 is never reached by a wrapped byte
     - 9.2 s

The whole target took 494 s beside a run of the engine port check (387 s in an earlier run of
the same proofs beside the mutants run), so it is not in CI. Its last lines::

    engine-28    undecided          30.2 s  formal_next_table_data
    engine-103   equivalent          9.2 s
    copy-count   holds               3.3 s
    9 of 11 as expected
    make: *** [Makefile:48: formal-mutants] Error 1

``make formal-selftest`` puts four mutants that the benches catch (top 1, 4, 29 and 97) through
the harnesses of top 10, top 106, engine 17 and engine 103, the last two with their
assumptions, and each ends in a counterexample, in 51 s::

    selftest-top-29 counterexample     14.9 s  always @* assert (gold_item_literal == gate_item_literal);
    selftest-top-97 counterexample      6.5 s  always @* assert (gold_job_valid == gate_job_valid);

The survivors' notes do not say which bit a mutant changes. It was read from the mutated
netlist of the mutants run, and two patches follow it: mutant 25 changes bank 11 only and
mutant 103 lane 7 only. A first patch of mutant 103 that cleared the wrap for all 16 lanes
failed the engine's own bench at once.

What is left open
-----------------

- Top 21. The mutant is unobservable at the top only because the top holds dispatch, router
  and merge in reset until at least 16 edges after the engines' reset input rises. The proof
  needs the registers that load under reset through their gates (copy unit window and
  staging, the head token, the line buffers, the bank addresses) and the command and input
  registers that load while ``cmd_ready`` and ``in_ready`` are up to be shown unused until
  they load again. ``tests/formal/relations/top-21.sv`` states this so far for the synchronizer, the
  two ready signals, the command and input registers and the bank addresses.
- Engine 28. The changed word is rewritten in the same build, and a build that is dropped
  leaves it only in a table that the decoder reads at a valid index after a later complete
  build has written it again. A proof needs the symbol tables' contents and the decoder's
  indices of a complete code, which this flow does not model.
- Engine 25. The line buffers load ``land_data`` during a reset, so a byte that bank 11 shows
  while idle can reach ``out_data`` above ``out_count`` of a job's last beat. Whether it can
  differ there depends on what a macro shows while idle, which the macro model leaves unknown.
- The scopes hold ``scan_en`` and ``test_mode`` at 0 and read asynchronous resets as
  synchronous to the clock.
