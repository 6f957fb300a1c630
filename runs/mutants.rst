Mutant survivors
================

Sign-off's mutant check (``signoff run signoff/mfu.toml --only mutants``, the
default draw) caught 24 of 30 mutants over all modules on the first passing
bench, and 26 of 30 after the bench grew. A frame whose column walk saturates
(``saturation`` case, last model) was then added to the vectors for survivor
13, which it now catches. The draw's figures after that change are 27 of 30
over all modules (90%) and 19 of 20 in control logic (95%).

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
   * - 30
     - ``mfu_column_builder``, a constant in the PHASE_LEVEL capture index
     - outside PHASE_LEVEL no command uses the captured immediate
   * - 102
     - ``mfu_column_builder``, ``quiet`` ignores a waiting clear
     - leaves a wait state a cycle or two early before a batch, which changes
       no result and, in the runs compared, no result timing

Survivors 10, 18 and 30 were checked with monitors bound into a build of the
unchanged RTL over all twelve bench runs, which counted no case in which the
mutated signal could differ. Survivor 102 stays a survivor: only a check on a
per-model latency, which the specification does not give, could see it.
