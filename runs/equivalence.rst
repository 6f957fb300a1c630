Equivalence: what rests on random cycles
========================================

This record covers the two equivalence items of the sign-off of run
``base_eco4`` (commit 6496f76, signoff 1.6d, ``SIGNOFF PASS``), and a
measurement of how far the gate-level bench moves the compare points that
those items did not prove. The RTL and ``signoff/mfu.toml`` are unchanged since
that commit.

What was proved
---------------

The ``equiv`` item compares the final netlist with the synthesized one. It
proved every point, and nothing in it rests on simulation.

.. list-table::
   :header-rows: 1

   * - item
     - equiv (final against synthesized)
     - rtl (final against RTL)
   * - outputs
     - 198 of 198 proved
     - 198 of 198 proved
   * - registers' next states
     - 10,598 of 10,598 proved
     - 10,346 of 12,014 proved
   * - registers' clocks and edges
     - 10,598 of 10,598 proved
     - 10,639 of 10,639 proved
   * - registers' resets and sets
     - 10,598 of 10,598 proved
     - 10,639 of 10,639 proved
   * - macro inputs
     - 456 of 456 proved
     - 444 of 456 proved
   * - random
     - not run
     - 0 differences in 64 random runs of 20,000 cycles

Both items compare with ``scan_en`` and ``test_mode`` at 0 and leave out
``scan_out[0]`` to ``scan_out[9]``. The ``rtl`` item passed with these notes::

   note: behind [[retimed]], and never changed in the random cycles: g_lane[0].u_lane.destination0[18], g_lane[0].u_lane.destination0[19], g_lane[0].u_lane.term2[0], g_lane[0].u_lane.term2[10], g_lane[0].u_lane.term2[11] and 606 more
   note: not a full proof: 1680 of 33946 compare points rest on 20000 random cycles (g_bank[3].u_bank.u_macro/din0[23], g_bank[3].u_bank.u_macro/din0[29], g_bank[3].u_bank.u_macro/din0[31] and 1677 more)

The 33,946 compare points are the 198 outputs, 12,014 next states, 10,639
clocks, 10,639 resets and 456 macro inputs of the ``rtl`` item. The 1,680
points that are not proved are 1,668 next states and 12 macro inputs. The
check's ``points.txt`` names each of them with its verdict. 811 registers and
the 12 macro inputs are unmatched, which means that they have no counterpart
in the RTL and each reads a ``[[retimed]]`` register, directly or through other
unmatched ones. 857 registers are undecided, which means that they are paired
with the RTL but the proof of their next state did not finish. It also names 56 registers that exist only in
the RTL. Those are the 55 under ``[[retimed]]`` and
``u_accumulator.parent_source[0]``, which the list does not contain.

The report names five of the 611 registers that never changed, and the
others were not read. The tool keeps this record of change only for unmatched
points, so it says nothing on whether the 857 undecided registers moved in its
random cycles.

Gate-level bench on the unproved points
---------------------------------------

Sign-off's gatesim builds the bench with Verilator on its own flat copy of each
netlist (``gatesim/final`` and ``gatesim/synth``, ``build.log.cmd``). That
build was repeated with the same command and arguments on a copy of the flat
netlist that holds one counter more. The counter reads the register of each
of the 1,680 points, and the ``din0`` net of each macro point, at every
falling edge of ``core_clk``. It counts rising and falling changes from the
eighth core cycle after ``core_rst_n`` rises, while ``scan_en`` and
``test_mode`` are low, and it counts the macro writes that carry a one or a
zero on those bits. Each of the 48 runs of each netlist (12 bench runs, each
from the three random starts and the all-ones start) then ran from its own
``run.*.log.cmd`` with only the bench path changed. All 96 runs printed
``BENCH PASS``, and the workload run printed ``FIGURE model_cycles 1772`` as
in the sign-off.

A point counts as active when it rose twice and fell twice within one run. A
register that starts at random and settles once, or passes a start value down
a pipeline once, changes at most one time each way, so such points are counted
apart. Every single pulse in an undecided register came from a random start and
none from the all-ones start.

.. list-table:: Final netlist, all 48 runs
   :header-rows: 1

   * - register or pin
     - verdict
     - points
     - active on the bench
     - one change or one pulse per run
     - never changed on the bench
   * - ``u_lane.term2``, lanes 0 to 5
     - unmatched
     - 240
     - 240
     - 0
     - 0
   * - ``u_lane.destination0`` bits 18 and 19, lanes 0 to 5
     - unmatched
     - 12
     - 4
     - 7
     - 1
   * - ``u_lane.destination0`` to ``destination3`` bits 1, 16 and 20, lanes 0 to 3
     - undecided
     - 48
     - 0
     - 48
     - 0
   * - ``u_lane.queue[0]`` to ``queue[3]`` bit 1, lanes 0 to 3
     - undecided
     - 16
     - 0
     - 16
     - 0
   * - ``u_lane.files[1]``, lanes 0 to 3
     - undecided
     - 768
     - 0
     - 0
     - 768
   * - ``u_bank.u_macro/din0`` bits 23, 29 and 31, macros 0 to 3
     - unmatched
     - 12
     - 12
     - 0
     - 0
   * - ``u_arbiter.count``
     - unmatched
     - 18
     - 18
     - 0
     - 0
   * - ``u_arbiter.owner``
     - unmatched
     - 8
     - 3
     - 3
     - 2
   * - ``u_arbiter.pending``
     - unmatched
     - 56
     - 40
     - 0
     - 16
   * - ``u_arbiter.word_count``
     - unmatched
     - 18
     - 15
     - 1
     - 2
   * - ``u_fetch.a_select``
     - unmatched
     - 8
     - 4
     - 0
     - 4
   * - ``u_fetch.a_word``
     - unmatched
     - 1
     - 1
     - 0
     - 0
   * - ``u_fetch.macro_address``, ``macro_data``, ``macro_select``, ``macro_write``
     - unmatched
     - 192
     - 192
     - 0
     - 0
   * - ``u_fetch.stage1``
     - unmatched
     - 43
     - 39
     - 0
     - 4
   * - ``u_column_builder.command``
     - unmatched
     - 66
     - 62
     - 0
     - 4
   * - ``u_column_builder.position``
     - unmatched
     - 20
     - 17
     - 0
     - 3
   * - ``u_column_builder`` ``active``, ``capture_issued``, ``capture_pipe``,
       ``captured_valid``, ``command_valid``, ``k``, ``level``, ``phase``
     - unmatched
     - 41
     - 41
     - 0
     - 0
   * - ``u_accumulator.command``
     - unmatched
     - 1
     - 1
     - 0
     - 0
   * - ``u_reciprocal.digit``, ``factor``
     - unmatched
     - 26
     - 26
     - 0
     - 0
   * - ``u_reciprocal.quotient``
     - unmatched
     - 2
     - 0
     - 2
     - 0
   * - ``u_factorizer`` ``column_lane``, ``command``, ``group_lanes``,
       ``path_row``, ``row_lane``
     - undecided
     - 25
     - 0
     - 25
     - 0
   * - ``u_solver.command``
     - unmatched
     - 29
     - 26
     - 3
     - 0
   * - ``u_solver.joint_row``
     - unmatched
     - 9
     - 8
     - 0
     - 1
   * - ``u_solver`` ``ancestor``, ``command_valid``, ``joint``, ``nearest``,
       ``outstanding``, ``read_returns``
     - unmatched
     - 18
     - 18
     - 0
     - 0
   * - ``u_solver.state``
     - unmatched
     - 3
     - 3
     - 0
     - 0
   * - total
     -
     - 1,680
     - 770
     - 105
     - 805

The synthesized netlist gave the same 770 active points. Its only other
difference is in the start-dependent single pulses of the undecided lane
registers (20 in place of 18).

.. list-table:: Active points by bench run, final netlist, union of the four starts
   :header-rows: 1

   * - run
     - core cycles counted
     - active, of 1,680
   * - ``test=workload``
     - 23,760
     - 764
   * - ``test=random,seed=1``
     - 32,703
     - 770
   * - ``test=random,seed=2``
     - 32,723
     - 770
   * - ``test=pivots``
     - 19,821
     - 767
   * - ``test=saturation``
     - 18,188
     - 755
   * - ``test=backpressure``
     - 14,545
     - 767
   * - ``test=malformed``
     - 5,324
     - 704
   * - ``test=debug,seed=1``
     - 13,571
     - 621
   * - ``test=resets,seed=3``
     - 63,353
     - 770
   * - ``test=config,seed=1``
     - 5,911
     - 743
   * - ``test=telemetry,seed=1``
     - 2,452
     - 0
   * - ``test=registers,seed=1``
     - 944
     - 517
``test=random,seed=1``, ``test=random,seed=2`` and ``test=resets,seed=3``
each reach all 770 active points alone. On the synthesized netlist ``test=registers,seed=1`` reaches 518,
and every other run gives the same figures.

The 12 macro points are three bits of ``din0`` on each of macros 0 to 3 (T0,
T1, I0 and I1). In the final netlist bits 23, 29, 30 and 31 of each of these
macros hang on one net. Every one of them changed in 11 of the 12 runs (not in
``test=telemetry``), and over the 48 runs each net went into 6,276 to 9,924
writes as a one and 21,904 to 22,680 writes as a zero.

What was not shown
------------------

Of the 823 unmatched points, 770 are active on the bench, and 53 registers
are not:

* 37 never changed in any run: ``g_lane[3].u_lane.destination0[19]``,
  ``u_arbiter.owner[8]`` and ``[10]``, ``u_arbiter.pending[64]`` to ``[71]``
  and ``[80]`` to ``[87]``, ``u_arbiter.word_count[5]`` and ``[8]``,
  ``u_column_builder.command[61]``, ``[72]``, ``[83]`` and ``[84]``,
  ``u_column_builder.position[9]``, ``[14]`` and ``[19]``,
  ``u_fetch.a_select[16]`` to ``[19]``, ``u_fetch.stage1[116]``, ``[118]``,
  ``[119]`` and ``[164]``, and ``u_solver.joint_row[8]``.
* 15 changed once in each run and then held: ``destination0[18]`` and
  ``[19]`` of lanes 0 to 2 and ``destination0[18]`` of lane 3,
  ``u_arbiter.owner[6]``, ``[9]`` and ``[11]``, ``u_reciprocal.quotient[21]``
  and ``[22]``, and ``u_solver.command[4]``, ``[55]`` and ``[56]``.
* ``u_arbiter.word_count[2]`` rose and fell once in each start of
  ``test=random,seed=1`` only.

None of the 857 undecided registers is active. The operand file of stage B in
lanes 0 to 3 (``files[1]``, 768 registers) never changed, and neither did the
stage A bits of ``u_arbiter.pending`` for lanes 4 and 5 (``[64]`` to ``[71]``
and ``[80]`` to ``[87]``). This agrees with the lane use at six lanes, where
stage B issues only to lanes 4 and 5 and the column stream to lanes 0 to 3
(``runs/mutants.rst``). The other 89 undecided registers changed at most once
each way in a run.

For these 910 registers (the 857 undecided and the 53 above) the comparison with the RTL is neither a proof nor a
simulation that moved them. The record does not show that they are constant in
every reachable state, and nothing was run to prove it. The 55 registers under
``[[retimed]]`` and ``u_accumulator.parent_source[0]`` are not in either
netlist, and were not simulated on the RTL. Whether each of the 55 was merged
or removed as a constant is still not read. Which unmatched registers make up
sign-off's 611 was not read beyond the five that its report names, so the
bench figures are not split by that count. No scan or test
mode was measured, since both items compare in functional mode only.

Release 1.1
-----------

On run ``base_eco4`` of release 1.1 (``runs/sixth_pass.rst``), whose netlist
differs from release 1.0's from the clock tree on, the sign-off at commit
05e14d3 reads for item ``rtl``: "not a full proof: 1679 of 33952 compare
points rest on 20000 random cycles", with 618 registers behind
``[[retimed]]`` that never changed in them, and item ``equiv`` passes. The
bench counts above were not taken again on that netlist.

Release 1.2
-----------

On run ``base_eco4`` of release 1.2 (``runs/seventh_pass.rst``), synthesized
again from the mended RTL, the sign-off reads for item ``rtl``: "not a full
proof: 1679 of 33952 compare points rest on 20000 random cycles", and item
``equiv`` passes. The bench counts above were not taken again on that
netlist.
