Cycle model
===========

The cycle model runs the lane schedule of a 12-joint serial chain back to back, twelve models,
and reports the steady-state interval between result frames after two models of warm-up. It
counts one access per cycle on port 0 of every macro, write-backs included, holds every lane for
a whole accumulation with at most four accumulations of one stream in flight, and makes stage B
wait for its lanes and for the reciprocal. Every value is computed with the arithmetic of
``model/mfu_model.py``, so the same run checks that the schedule gives the specified column
buffer, word for word. The figures below come from::

    python3 model/cycle_model.py --check

Results
-------

Stage B takes the top lanes (two below 8 lanes, three from 8), the composite stream lanes 0 to 2
and the column stream the lanes between, plus lanes 0 to 2 once the composite pass of a model is
over. Port figures are the fraction of cycles in which the port of the active macro is busy;
column 0 and column 1 are the two macros of a column buffer.

.. list-table::
   :header-rows: 1

   * - lanes
     - budget
     - cycles
     - stage A
     - stage B
     - transform
     - inertia
     - column 0
     - column 1
     - lane use
   * - 6
     - 1,800
     - 1,645
     - 1,644
     - 1,561
     - 0.36
     - 0.09
     - 0.47
     - 0.52
     - 0.36
   * - 7
     - 1,571
     - 1,562
     - 1,403
     - 1,561
     - 0.31
     - 0.09
     - 0.50
     - 0.55
     - 0.33
   * - 8
     - 1,400
     - 1,404
     - 1,403
     - 1,349
     - 0.34
     - 0.10
     - 0.55
     - 0.58
     - 0.32
   * - 9
     - 1,267
     - 1,350
     - 1,230
     - 1,349
     - 0.31
     - 0.11
     - 0.57
     - 0.60
     - 0.29
   * - 10
     - 1,160
     - 1,350
     - 1,098
     - 1,349
     - 0.27
     - 0.11
     - 0.58
     - 0.60
     - 0.27

The check of the same run passed at every lane count: 28 of 28 column images exact, on chains
and random trees of 1, 2, 5, 12, 15 and 16 joints and on the four benchmark robots.

The budget is met at 6 and 7 lanes and missed at 8 lanes by 4 cycles, at 9 lanes by 83 and at
10 lanes by 190, so the command exits with status 1. From 8 lanes up the interval is set by
stage B, whose schedule in the model does not gain from more lanes.

Where the time goes
-------------------

Stage A is limited by its command issue, one command per cycle and stream. A composite step
takes 69 commands on three lanes and the eleven steps of the chain follow one another, so the
composite pass takes about 1,000 cycles at any lane count. The column walks take 24 commands per
level for all the columns of a batch, so their time falls with the number of column lanes. No
port is busy for more than 60% of the cycles. The transform port is busy about a third of the
time, because every transform word is read once per step and then reused from the stage's own
copy.

Stage B is limited by the second column macro, which holds the whole mass matrix: every update
of ``H[i][j]`` reads and writes a word there, about 750 accesses for the chain, and the pivot
recurrence adds about 20 cycles per pivot that the model's schedule does not hide (reading the
pivot, the reciprocal, and the first update of the next pivot).

The RTL was simulated with the same chain model streamed back to back, eight frames, and every
result word matched ``model/mfu_model.py``. Its steady-state intervals are 1,772 cycles at 6
lanes, 1,541 at 7, 1,466 at 8 and 1,450 at 10. Stage A sets the figure at 6 and 8 lanes, about
60 to 130 cycles above the model because of control cycles between phases that the model does
not count, and stage B sets it at 7 and 10 lanes with a schedule of its own. The budget is met at
6 and 7 lanes and missed at 8 and 10.

Not covered
-----------

The loader is not modelled; it fills the idle buffer in about 300 cycles per chain model and
never limits the interval. The debug read is not modelled. The stage B schedule is the model's
own and not that of the RTL.
