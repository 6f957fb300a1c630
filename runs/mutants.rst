Mutant survivors
================

Sign-off's mutant check (``signoff run signoff/mfu.toml --only mutants``, the
default draw) caught 24 of 30 mutants over all modules on the first passing
bench, and 26 of 30 after the bench grew. A frame whose column walk saturates
(``saturation`` case, last model) was then added to the vectors for survivor
13 of that draw, which it now catches.

The sign-off of run ``base_eco4`` and a later ``--only mutants`` run on the
same RTL and bench (signoff 1.6d) drew the same mutants and gave 26 of 30 over
all modules (86.7%) and 18 of 20 in control logic (90%), against bars of 26
and 14. Two mutants were set aside by the tool's rule and redrawn.

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - why no port test catches it
   * - 10
     - ``mfu_lane_arbiter``, bit 0 of lane 5's owner stuck at 0
     - at six lanes only stage B commands lane 5, whose owner code has bit 0
       clear, so the bit is 0 in every state
   * - 18
     - ``mfu_operand_fetch``, command kind of the column stream
     - it only makes BASE commands count as reading operand a, and the
       column builder's BASE commands carry an immediate, which uses no port
   * - 20
     - ``mfu_mac_lane``, lane 1's early retire condition inverted
     - below: it only delays commands to lane 1, which moves result timing,
       and the workload's 1,786 cycles per model stay within the limit of
       1,800
   * - 31
     - ``mfu_column_builder``, a constant in the PHASE_LEVEL capture index
     - outside PHASE_LEVEL no command uses the captured immediate (drawn as
       30 before)
   * - 100
     - ``mfu_lane_arbiter``, the command kind term of ``lanes_ready``
     - below: no BASE command of the column stream ever finds one of its
       lanes blocked, so ``lanes_ready`` is the same in every cycle
   * - 102
     - ``mfu_column_builder``, ``quiet`` ignores a clear that waits in the
       command register
     - below: it can only change which lanes the next batch of columns
       uses, which moves result timing and no result or flag

On the RTL of commit 01710b2 (release 1.2) the same draw left one more
survivor in control logic, 91: ``mfu_core_registers`` with ``access_start &&
request_write`` stuck at 1 in the load of ``accept``, so that the core takes
the held request data whenever the held address is CONTROL. Before that
commit an APB reset reloaded the held registers with the CONTROL default,
which this mutant took and the bench saw. The held registers now keep their
value through an APB reset, so the mutant differs only after ``core_rst_n``,
where it takes the held CONTROL at once instead of running on the default
until the APB side resends it. ``test=config`` now offers a frame in that
window, with CONTROL = 0 held (commit 45b2cf1), and the mutant check on that
bench (``signoff run signoff/mfu.toml --only mutants``, signoff 1.6d) catches
91 and leaves the six survivors below.

Survivors 10, 18 and 31 were checked with monitors bound into a build of the
unchanged RTL over all twelve bench runs, which counted no case in which the
mutated signal could differ.

Survivor 20
-----------

Lane 1's ``retire_early`` tells the arbiter that the result at the head of
the lane's queue retires in the current cycle without a port. A file-only
result frees its credit and its file slot to a command in that same cycle,
and a result with a column-buffer word frees them in the cycle after its port
grant (specification, section Lane operations). The mutant swaps the two cases
for lane 1. A file-only result then frees its credit and slot one cycle late,
which can only delay a command. A word result frees them from its first cycle
at the queue head, before its grant, and this is the only way in which the
mutant could accept a command that the design refuses.

Such an early acceptance could change a result only by reading a file slot
before the waiting word reaches the file, or by overfilling the lane's queue.
The file is written at the grant, and a command accepted in the same cycle
reads it four cycles later, so the word would have to wait four cycles or
more for its grant. Filling the queue takes a longer wait still. Lane 1 waits
only while a debug read or lane 0, which goes first, takes the same macro.
Every debug read needs an APB access of its own, and two debug reads were
never closer than 22 core cycles in the bench runs.

The argument was checked with a monitor bound into a build of the unchanged
RTL, which evaluated lane 1's arbiter conditions with both versions of
``retire_early`` in every cycle, and with a build of the mutant, which checked
every lane 1 operand file read against the writes accepted before it. Both
ran the twelve bench runs and 240 extra streams of 24 frames each, run as
``test=random`` from cases that the model wrote outside the repository (trees
of 1 to 16 joints, with 0 to 90% of the joints after the first on the base,
random gaps on both links and random debug reads), which the unchanged RTL
passes. Ten of the streams were also run as ``test=workload``, whose links
have no gaps. The mutant built from the RTL gave the same ``model_last`` and
``result_last`` cycles as sign-off's own mutant build on all twelve bench
runs.

.. list-table::
   :header-rows: 1

   * - measure
     - bench runs
     - 240 streams
   * - lane 1 word results, and the longest wait for a port grant
     - 6,845, 3 cycles (2 for a word that also goes to the file)
     - 227,421, 3 cycles (2)
   * - cycles in which the mutant's early return would free lane 1 for an
       offered command
     - 211, each also held by another lane or a port
     - 11,979, each also held
   * - cycles in which the mutant's lane 1 condition refuses an offered
       command that the design's admits
     - 3,348
     - 79,301
   * - mutant, lane 1 file reads that missed an earlier write
     - none of 42,486
     - none of 908,918
   * - mutant, most accumulations in flight on lane 1, and most results
       queued
     - 4 and 1
     - 4 and 1
   * - mutant against the model
     - ``BENCH PASS`` on all twelve
     - ``BENCH PASS`` on all 240
   * - ``result_last`` cycle against the design
     - 0 to 168 cycles later (``test=resets`` aside, where the core resets
       meet other frames in flight)
     - 133 cycles earlier to 262 later, because the bench draws its gaps and
       debug reads cycle by cycle, and 0 to 102 later on the ten streams with
       gap-free links

On the 12-joint serial chain the workload run reads 1,786 cycles per model on
the mutant and 1,772 on the design. Result timing is the only port-visible
change. The specification limits cycles per model to 1,800 at six lanes and
gives no per-model latency, so no check written from the specification can
catch the mutant. A check that held the workload to the 1,772 cycles that the
specification reports as measured would catch it, but that figure is a
measurement and not a requirement. Survivor 20 stays a survivor, and the
design is unchanged.

Survivor 100
------------

``lanes_ready`` lets a command through when none of the lanes that it names
is blocked, and lets every command other than a TERM through at once. The
mutant removes the kind test for the column stream, so that a BASE command of
the column builder waits while one of its lanes is blocked. The mutant differs
only in a cycle in which the column stream offers a BASE command and one of
its lanes is blocked.

A column BASE command carries the builder's default ``clear``, but no file
write and no file operand, so only three of the arbiter's conditions can
block a lane for it: an accumulation of another stream in flight on the lane,
four accumulations in flight, and a first term of stage B or of the composite
stream offered to the lane in the same cycle.

#. At six lanes stage B uses lanes 4 and 5, and the column stream lanes 0 to
   3, so stage B never holds or reserves a column lane.
#. The composite stream uses lanes 0 to 2, and the column builder names them
   only in a batch that starts with ``progress`` at 1. The accumulator sets
   that value once its pass is over and every word write of the pass has
   landed. Its last file-only accumulations lie more than 40 commands
   further back and have retired, and the next model's composite pass starts
   only after the column builder reports done, which waits until every column
   accumulation has retired.
#. PHASE_BATCH_BASE follows PHASE_BATCH_WAIT, which waits for ``quiet``, so no
   column accumulation is in flight when a batch's BASE commands go out.
#. PHASE_ROTATE follows the 24 terms of a level, which form six
   accumulations on each walking lane. The three of the new force ended at
   least 15 commands earlier and have retired, so at most three are in
   flight, one fewer than the credits.

A monitor bound into a build of the unchanged RTL counted the cycles in which
a BASE command of the column stream was offered with one of its lanes
blocked, over the twelve bench runs and the 240 streams described under
survivor 20.

.. list-table::
   :header-rows: 1

   * - measure
     - bench runs
     - 240 streams
   * - column BASE commands offered
     - 4,593
     - 115,783
   * - of those, with a blocked lane
     - none
     - none
   * - ``model_last`` and ``result_last`` cycles of a build of the mutant
     - the same as the design
     - the same as the design

Sign-off's own mutant build also gave the design's cycles on the twelve bench
runs. No port sequence tells the mutant apart at six lanes, so survivor 100
stays a survivor, and the design is unchanged.

Survivor 102
------------

The column builder waits in two states until ``quiet`` is high: in
PHASE_BATCH_WAIT before each batch of columns, and in PHASE_FINISH before it
reports done to stage A. ``quiet`` is the arbiter's ``stream_idle`` for the
column stream (every accumulation that the stream started has retired), and
also low while a first term (a TERM with ``clear``) sits in the builder's
command register, because the arbiter counts an accumulation only from that
term's acceptance. The mutant drops the second condition. It differs only in
a cycle where the builder is in one of the two states, every column
accumulation has retired, and a first term is still held in the register.

The search for such a cycle went as follows.

#. A held first term can only be the stream's last command, and the
   accumulations before it take eight to nine cycles to retire (fetch, lane
   pipeline and write-back). The term must therefore be refused for that
   long in a row.
#. The arbiter refuses a first term while its lane has four accumulations in
   flight, while another stream owns the lane with accumulations in flight or
   offers a first term to it, or while the operand-file slot that it writes is
   pending. The fetch refuses it while a debug read, a lane's write-back or
   the composite stream takes a macro that it reads. Refusal by credits, or
   by a slot of the column stream's own, means column accumulations in
   flight, so ``stream_idle`` is low as well.
#. At six lanes stage B uses lanes 4 and 5, and the column stream lanes 0
   to 3. Stage B reads and writes only the other column buffer, so it never
   takes a port that stage A reads. Back-pressure on result-out, which
   stalls stage B, cannot hold a column command. A debug read takes its
   macro for one cycle, and a second read needs a new APB access. Only the
   composite stream can hold a column command that long.
#. PHASE_FINISH. The last command is always the sixth first term of joint 1's
   column (``H[1][1]`` and ``n[2]``), because joint 1 is in the last batch, at
   the last level, and has no parent to walk to. All six terms of a column's
   start go to one lane in a row. Joint 1's column starts when ``progress``
   is at most 2. If the batch began with ``progress`` at 1, the composite pass
   was over. Otherwise ``progress`` is 2, which only the settle of joint 2 on
   the base sets, and the composite pass has joint 1 left: nothing to issue
   if joint 1 has children, or the copy of its own inertia, ten reads of the
   inertia macro in ten cycles, if it is a leaf. The copy's first command
   reaches its register at the same edge as the builder's first term of
   joint 1 at the earliest, and the composite stream goes first on a shared
   port, so all six terms wait behind the whole copy and then issue in order,
   with the lane's credits as their only wait. No term is held alone, and the
   hand-over never comes early.
#. PHASE_BATCH_WAIT. The held command is the last tau copy before the first
   batch, or the last first term of a column whose joint sits on the base and
   ends its batch. The mutant enters PHASE_BATCH_BASE a few cycles early. The
   batch's BASE commands queue behind the held term in the same register,
   and every lane applies slot offsets and bases in command order, so no
   accumulation sees a changed offset. What moves is the cycle in which
   ``progress`` is sampled. Where the design, a few cycles later, finds the
   composite pass over and walks the next batch on four lanes, the mutant
   can still see it running and walk on the one column lane. The walks are
   independent and may be interleaved freely (specification, section
   Algorithm), and each ``H`` entry is the same lane operation on either
   lane, so every result and flag is the same.

Had the mutant's early done happened at PHASE_FINISH, stage A would have
flipped its buffer bit three cycles later, and the held term would have read
and written the next knot point's buffers. The wait stays in the RTL for
that reason, although no port sequence reaches it with the present streams.

The argument was checked with a monitor bound into a build of the unchanged
RTL, which reported each cycle of the mutant's condition, and with a build of
the mutant, on the twelve bench runs and on 230 extra streams of 24 frames
each, run as ``test=random`` from cases that the model wrote outside the
repository (trees of 1 to 16 joints, with 0 to 90% of the joints after the
first on the base, random gaps on both links and random debug reads).

.. list-table::
   :header-rows: 1

   * - measure
     - result
   * - the mutant's condition in PHASE_BATCH_WAIT
     - 1,067 times in the 230 streams, 1 to 15 cycles each
   * - the mutant's condition in PHASE_FINISH
     - none, in the bench runs or the 230 streams
   * - mutant against the model
     - ``BENCH PASS`` on all 230 streams and the bench runs
   * - ``result_last`` cycle, five of the streams with gap-free links
     - 0 to 18 of 24 frames earlier by 1 to 11 cycles, none later
   * - ``test=workload``
     - the same cycle for every port event

Result timing is the only port-visible change, and only for trees with more
than one joint on the base. The specification gives no per-model latency and
states throughput for the 12-joint serial chain alone, where the mutant
changes no cycle. No check written from the specification can catch it, so
survivor 102 stays a survivor, and the design is unchanged.
