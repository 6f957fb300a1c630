Lane count at first synthesis
=============================

The first synthesis of the full RTL decided ``LANES``. Both counts come from
a plain Yosys run (``read_slang``, ``synth -flatten``, ``dfflibmap`` and
``abc`` against the slow sky130hd Liberty), without scan, buffering or
repair, on the RTL of commit 94cf24b with only ``LANES`` changed.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - logic cells
     - cell area (mm2)
     - bench ``model_cycles``
     - budget
   * - 8
     - 62,303
     - 0.627
     - 1,481
     - 1,400
   * - 6
     - 53,119
     - 0.534
     - 1,772
     - 1,800

The requirement's estimate is about 38,000 cells. Six lanes, the smallest
count that the requirement accepts, come nearest, and they are also the only
count of the two that meets the throughput budget, so ``LANES`` is 6. Each
lane costs about 4,600 cells, most of them in its two operand files
(sixteen 24-bit words), its truncated multiplier and its 40-bit accumulator.
The rest of the block, about 25,500 cells, is stage control, the operand
path, the reciprocal, the loader and the registers.

At 8 lanes the workload run failed with::

   BENCH FAIL at 252490.6 ns: model_cycles 1481.0 exceeds 1400.0 at 8 lanes

At 6 lanes the same bench, under ``signoff run --only design,bench``, gave
``bench_lanes=6 bench_fetch_cycles=4 bench_model_cycles=1772``, 28 cycles
inside the budget. The cycle model (``runs/cycle_model.rst``) puts the
8-lane interval at 1,404 cycles, and the RTL is slower than the model by the
control cycles between stage A's phases.

The synthesized size is 1.4 times the estimate at 6 lanes. The locked
planned size is 76,000 cells, which the count meets.
