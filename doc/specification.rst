Moreton-MFU specification
=========================

Moreton-MFU is the mass-matrix factorization unit of the robot MPC chip. For
every knot point of the control horizon it receives a robot model of up to 16
revolute joints, forms the joint-space mass matrix by the composite-rigid-body
method, factors it by tree-sparse LTDL, and solves for the joint
accelerations. Models arrive from the kinematics block on a 64-bit valid/ready
link and accelerations leave for the MPC solver on a 32-bit valid/ready link.
All arithmetic runs on one array of ``LANES`` MAC lanes, fed from eight
256x32 SRAMs. The block is hardened flat as ``mfu`` in sky130hd at 80 MHz.

Ports, frame formats and registers are given in the interface document. This
document fixes the function, the arithmetic to the bit, the memories, the
clocking and resets, test, and the floorplan.

Robot model
-----------

Joints are numbered 1 to ``n`` with ``1 <= n <= 16``. Joint ``i`` has a parent
``p(i)`` with ``0 <= p(i) < i``, where 0 is the fixed base, so the joints form
a tree numbered from the root outward. Every joint is revolute about the z
axis of its own frame, so its motion subspace is ``S = [0 0 1 0 0 0]`` in the
(angular, linear) order.

For each joint the model carries:

.. list-table::
   :header-rows: 1

   * - quantity
     - meaning
     - fraction bits
     - range
   * - ``E`` (3x3)
     - rotation from the parent's frame to the joint's frame
     - 22
     - [-2, 2)
   * - ``r`` (3)
     - origin of the joint's frame in the parent's frame, in m
     - 22
     - [-2, 2)
   * - ``m``
     - link mass in kg
     - 14
     - [-512, 512)
   * - ``h`` (3)
     - first moment of mass about the joint's origin, in kg m
     - 14
     - [-512, 512)
   * - ``J`` (6)
     - rotational inertia about the joint's origin (xx, yy, zz, xy, xz, yz),
       in kg m2
     - 14
     - [-512, 512)
   * - ``tau``
     - joint torque minus bias torque, in N m
     - 14
     - [-512, 512)

The spatial transform of joint ``i`` is ``X = [E 0; -E rx E]`` (``rx`` the
cross-product matrix of ``r``), and the spatial inertia is
``I = [J hx; hx' m1]``. Every value is a 24-bit two's-complement number with
the fraction bits above. The unit computes ``qdd = H^-1 tau`` where ``H`` is
the joint-space mass matrix. Accelerations leave with 15 fraction bits, in
rad/s2, range [-256, 256).

Derived quantities have these formats:

.. list-table::
   :header-rows: 1

   * - quantity
     - fraction bits
   * - composite inertia (``mc``, ``hc``, ``Jc``), mass matrix ``H``, pivots ``D``
     - 14
   * - forward substitution vector ``y``
     - 14
   * - factor entries ``L``
     - 18
   * - scaled vector ``z`` and accelerations ``x``
     - 15
   * - rotation intermediates ``u``, ``w``, ``T``, force vectors ``n``, ``f``
     - 14
   * - reciprocal mantissa ``mu``
     - 22

Arithmetic
----------

Every computed value is one lane operation: a sum of terms ``+-(a * b)``
accumulated in 40 bits and written back through a 24-bit window. Because the
accumulator adds modulo 2\ :sup:`40` without rounding, the order of the terms
inside one operation does not change the result. The order of operations that
read and write the same word does, and it is fixed below wherever it matters.

Truncated product
~~~~~~~~~~~~~~~~~

Each term is the 48-bit product of two 24-bit two's-complement operands,
truncated to the 40-bit accumulator, whose least significant bit is column 8
of the product. Following the error budget of "FPGA Multipliers" (Pasca, RAIM
2011), section "Truncated multipliers", with ``k = 8`` the largest number of
dropped columns ``d`` with ``sum(i * 2^(i-1), i = 1..d) < 2^(k-1)`` is
``d = 4`` (49 against 128). The term is::

    drop(a, b) = sum over i + j < 4 of a[i] * b[j] * 2^(i+j)
    term(a, b) = floor((a * b - drop(a, b) + 152) / 256)

``a[i]`` is bit ``i`` of the two's-complement operand. The constant 152 is the
round-to-nearest bit (128) plus 24, the centre of the truncation error
(0 to 49). The error of a term against ``a * b / 256`` is within 152/256 of an
accumulator unit, so every term is faithfully rounded. The definition is
symmetric in ``a`` and ``b``, so either operand may feed either multiplier
input. A constant operand ``2^c`` with ``c >= 8`` gives an exact term.

A subtracted term is ``acc - term(a, b)``. The accumulator wraps at 40 bits.
The fraction bits of the accumulator are those of the two operands added, less
8.

Write-back
~~~~~~~~~~

An operation names a result shift ``s``. The written value is::

    s = 0:        v = acc
    1 <= s <= 16: v = floor((acc + 2^(s-1)) / 2^s)
    saturated:    v clamped to [-2^23, 2^23 - 1]

A value outside the 24-bit range is clamped and sets the saturation flag of
the knot point. A shift outside 0 to 16, which only a reciprocal's shift can
produce, writes the clamp value of the accumulator's sign (``2^23 - 1`` for
``acc >= 0``) and also sets the saturation flag. A word is stored with its 24
bits sign-extended to 32.

Constants
~~~~~~~~~

Operations use the constant one in three formats: ``ONE14 = 2^14``,
``ONE18 = 2^18`` and ``ONE22 = 2^22``, which are exact.

Pivot reciprocal
~~~~~~~~~~~~~~~~

For a pivot ``D > 0`` (integer value, 14 fraction bits) let ``p`` be the
position of its leading one (0 to 22). The reciprocal is the pair::

    mu = floor(2^(22 + p) / D)      (2^21 < mu <= 2^22, 22 fraction bits)
    p

so that ``1 / D = mu * 2^(14 - p)`` in real terms. It is stored in one word as
``mu`` in bits 23:0 and ``p`` in bits 28:24. ``mfu_pivot_reciprocal`` takes a
seed from a table and refines it by Newton-Raphson on its own multiplier, then
corrects the last bit against the remainder, so its result is exactly the
``mu`` above. A pivot ``D <= 0`` sets the pivot flag of the knot point and
stores ``mu = 0`` and ``p = 4``, so every later product with it is zero.

Operations that multiply by ``mu`` take their shift from ``p``:

.. list-table::
   :header-rows: 1

   * - result
     - operation
     - shift
     - pivot range without saturation
   * - factor entry ``L`` (18 fraction bits)
     - ``H * mu``
     - ``p - 4``
     - ``4 <= p <= 20``
   * - scaled vector ``z`` (15 fraction bits)
     - ``y * mu``
     - ``p - 1``
     - ``1 <= p <= 17``

Together the two admit pivots from 2\ :sup:`-10` to 16 kg m2 without
saturation.

Algorithm
---------

Each step below names every lane operation: its terms, its shift, and where
the rounded result goes. ``A[k]`` denotes a word of composite ``k`` as it
stands when read. Index ranges: ``a, b, c`` in 0 to 2.

Composite inertias (``mfu_inertia_accumulator``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The composite ``Ic[k]`` of each joint starts as the joint's own inertia. For
``i = n`` down to 1, with ``p = p(i) > 0``, the composite of ``i`` (now
final, since all its children have larger numbers) is carried into ``p``.
``E``, ``r`` are those of joint ``i``, and ``m, h, J`` those of ``Ic[i]``:

.. list-table::
   :header-rows: 1

   * - result
     - terms
     - shift
   * - ``u[a]``
     - ``sum_b E[b][a] * h[b]``
     - 14
   * - ``w[a]``
     - ``m * r[a]``
     - 14
   * - ``T[a][b]``
     - ``sum_c J[a][c] * E[c][b]``
     - 14
   * - ``Ic[p].m``
     - ``Ic[p].m * ONE22 + m * ONE22``
     - 14
   * - ``Ic[p].h[a]``
     - ``Ic[p].h[a] * ONE22 + sum_b E[b][a] * h[b] + m * r[a]``
     - 14
   * - ``Ic[p].J[a][a]``
     - ``Ic[p].J[a][a] * ONE22 + sum_c E[c][a] * T[c][a]
       + sum over c != a of (2 * r[c] * u[c] + r[c] * w[c])``
     - 14
   * - ``Ic[p].J[a][b]``, a != b
     - ``Ic[p].J[a][b] * ONE22 + sum_c E[c][a] * T[c][b]
       - u[a] * r[b] - r[a] * u[b] - w[a] * r[b]``
     - 14

``J[a][c]`` reads the symmetric store (``J[0][1]`` is ``xy`` and so on). The
``xy``, ``xz`` and ``yz`` words are the results for (a, b) = (0, 1), (0, 2)
and (1, 2). The
term ``2 * r[c] * u[c]`` is the term ``r[c] * u[c]`` added twice. The six
``J`` results of one step read the same ``T``, ``u`` and ``w``. This is
``X' Ic X`` in the ten-parameter form: ``h' = E'h + m r`` and
``J' = E'JE + (2 r.u + m r.r) 1 - u r' - r u' - m r r'``.

Children are carried into their parent in descending order of their own
number, each as one rounding of every parent word. Until its first child is
carried in, a composite word is the joint's own inertia word.

Mass-matrix columns (``mfu_column_builder``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each joint ``i`` the force ``F = Ic[i] S`` has ``n = (J[0][2], J[1][2],
J[2][2])`` and ``f = (-h[1], h[0], 0)`` of the final ``Ic[i]``, copied
exactly, except that ``-h[1]`` of ``h[1] = -2^23`` is clamped to ``2^23 - 1``
and sets the saturation flag. ``H[i][i] = J[2][2]``. The force then walks up
the chain: for joint
``j`` from ``i`` towards the root with ``p = p(j) > 0``, using ``E``, ``r`` of
joint ``j``:

.. list-table::
   :header-rows: 1

   * - result
     - terms
     - shift
   * - ``f'[a]``
     - ``sum_b E[b][a] * f[b]``
     - 14
   * - ``n'[a]``
     - ``sum_b E[b][a] * n[b] + r[a+1] * f'[a+2] - r[a+2] * f'[a+1]``
       (indices modulo 3)
     - 14

and ``H[i][p] = n'[2]``. The walks of different joints are independent, so
they may be interleaved freely.

Tree-sparse LTDL (``mfu_sparse_factorizer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``H = L' D L`` in place, in Featherstone's order. For ``k = n`` down to 1:
the pivot ``D[k] = H[k][k]`` goes to the reciprocal. Then for every ancestor
``i`` of ``k``, walking up from ``p(k)``:

.. list-table::
   :header-rows: 1

   * - result
     - terms
     - shift
   * - ``a = L[k][i]``
     - ``H[k][i] * mu[k]``
     - ``p[k] - 4``
   * - ``H[i][j]`` for ``j`` from ``i`` up to the root
     - ``H[i][j] * ONE18 - a * H[k][j]``
     - 10

``H[k][i]`` is overwritten by ``a`` once the updates for ``i`` are done. Every
update of ``H[i][j]`` is its own rounding, in the order of ``k`` descending.
Within one ``k`` the updates touch different words, so their order is free.

Substitution (``mfu_solver``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``y`` starts as ``tau``. Forward, for ``i = n`` down to 1 and every ancestor
``j`` of ``i``: ``y[j] = y[j] * ONE18 - L[i][j] * y[i]``, shift 10, each its
own rounding in the order of ``i`` descending. Then ``z[i] = y[i] * mu[i]``
with shift ``p[i] - 1``. Backward, for ``i = 1`` to ``n`` in one operation
each::

    x[i] = z[i] * ONE18 - sum over ancestors j of L[i][j] * x[j]    (shift 10)

The result frame carries ``x[1]`` to ``x[n]``.

Flags
~~~~~

A knot point's saturation flag is set by any saturated write-back of its
operations, intermediates included. Its pivot flag is set by any ``D <= 0``.
Both belong to the column buffer that holds the knot point, go into the status
word of its result frame, and are cleared when the buffer returns to stage A.

Accuracy
~~~~~~~~

On the benchmark robots (a 12-joint serial chain, a branched 12-joint tree, one
joint and 16 joints) with joint accelerations up to 4 rad/s2, the
accelerations agree with a double-precision solution within 2 rad/s2 at worst
and 0.2 rad/s2 RMS. The error grows toward the distal joints, because their
small pivots have few significant bits in the mass matrix's 14 fraction bits.
The scaled vector ``z = L x`` must stay within its range of 256, which limits
the accelerations of light distal links. A frame that exceeds it is flagged.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - ``mfu_model_loader``
     - parses and checks frames, writes the idle transform and inertia
       buffer, fills that buffer's parent table
   * - ``mfu_inertia_accumulator``
     - stage A, first part: composite inertias
   * - ``mfu_column_builder``
     - stage A, second part: mass-matrix columns
   * - ``mfu_sparse_factorizer``, ``mfu_pivot_reciprocal``
     - stage B, first part: LTDL
   * - ``mfu_solver``
     - stage B, second part: substitution and the result frame
   * - ``mfu_lane_arbiter``, ``mfu_operand_fetch``, ``mfu_operand_crossbar``,
       ``mfu_mac_lane``
     - the lane array and its operand path
   * - ``mfu_apb_registers``, ``mfu_core_registers``
     - registers, counters and the debug read, on each side of the crossing
   * - ``mfu_telemetry_pipe``
     - the telemetry pass-through
   * - ``mfu_sram_bank``, ``mfu_clock_gate``, ``mfu_synchronizer``,
       ``mfu_reset_synchronizer``
     - wrappers of the macro, the clock gate and the synchronizers

Up to four knot points are in flight: two in the transform and inertia
buffers, two in the column buffers. The loader fills the idle transform and
inertia buffer, alternating 0 and 1. After ``core_rst_n`` the loader, stage A
and stage B start at buffer 0, and a bad frame takes its turn. Stage A takes the full one in the same
order, copies its parent table, joint count, status and ``tau`` into its
column buffer, computes composites and columns, and hands the column buffer to
stage B. Stage B factors, solves and sends the result frame. Buffers change
hands by full and empty flags. When ``result_ready`` is held low, stage B
stalls, stage A fills its column buffer and waits, the loader fills the second
input buffer, and ``model_ready`` falls.

A frame that fails a check still takes an input buffer, marked with its error.
Stage A copies the mark and skips the computation, and stage B sends its
status-only frame in turn. Results therefore leave in the order the models
arrived, and a bad frame applies back-pressure like a good one.

Lane operations
~~~~~~~~~~~~~~~

A lane operation belongs to one stage and runs in one group of lanes. Each
term multiplies a broadcast operand (a word read through the crossbar, or a
constant) by a lane operand (a word from the lane's own operand file, a second
crossbar word, or a constant), adds or subtracts it, and the last term writes
every lane's result back with the operation's shift to a column-buffer word,
to the lane's operand file, or to both. Every lane has an operand file of
eight words for each stage. Only stage A writes stage A's entries and only
stage B writes stage B's, and the debug read writes none, so a stage can keep
a transform in the file across accumulations.

``mfu_lane_arbiter`` grants a lane to one stage for a whole accumulation, from
its first term to its write-back. Between accumulations stage B has priority,
because the pivot recurrence cannot be pipelined, and stage A takes the lanes
that stage B leaves idle. A lane's owner never changes inside an
accumulation, which an assertion in ``mfu_lane_arbiter`` checks.

A lane holds up to ``LANE_CREDITS`` finished accumulations in its result
queue. A result that goes only to the operand file retires at the queue head
without a port, and its credit and file slot are free to a command in the same
cycle. A result with a column-buffer word waits for its port grant, and its
credit returns in the next cycle. The lane keeps the control fields of its
queue head (valid, word, file, slot and stream) in registers loaded from the
queue's next state, so that the write request and the arbiter's credit return
start at flops and the command path does not wait on the queue's read mux or
the port arbitration. An assertion in ``mfu_mac_lane`` checks the registered
fields against the queue head in every cycle.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - lane operand registers (the end of the fetch)
   * - L1
     - partial products and the first compression levels
   * - L2
     - the rest of the compression and the carry-propagate add
   * - L3
     - 40-bit accumulate
   * - W1, W2
     - shift, round and saturate, then the bank write

Fetch
~~~~~

The fetch takes four core cycles from the address register to the lane
operand register:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work in the cycle before it
   * - 0
     - address register in ``mfu_operand_fetch``
     -
   * - 1
     - SRAM input latch
     - address and chip selects to both macros of the pair
   * - 2
     - read-data register beside each macro
     - half-cycle read, data after the falling edge
   * - 3
     - crossbar register
     - selection of the lane operands from the eight macro words, with the
       buffer bit in the select
   * - 4
     - lane operand register or operand file
     - distribution, hold or broadcast

A debug read from APB goes through the same path. ``mfu_operand_fetch``
counts its latency on ``core_clk`` from the cycle that loads the address
register to the cycle that loads the operand register, and the count reads as
``FETCH_CYCLES``. The count is 4, as planned on the withdrawn 512x32 shape.
The testbench reads 4 (``FIGURE fetch_cycles``) on the final RTL and on the
final netlist of run ``base_eco4``, in sign-off's ``bench`` and ``gatesim``
checks.

Memories
--------

All eight macros are ``sky130_sram_1kbyte_1rw1r_32x256_8``. Port 0 serves
every read and write. Port 1 is tied off (``csb1`` high, ``clk1`` low,
``addr1`` low). Each macro has its own read-data register.

.. list-table::
   :header-rows: 1

   * - index
     - macro
     - contents
   * - 0, 1
     - ``T0``, ``T1``
     - transform buffer 0 and 1
   * - 2, 3
     - ``I0``, ``I1``
     - inertia buffer 0 and 1
   * - 4, 5
     - ``E0``, ``E1``
     - column buffer 0, words 0 to 255 and 256 to 511
   * - 6, 7
     - ``O0``, ``O1``
     - column buffer 1, words 0 to 255 and 256 to 511

Transform buffer, joint ``i`` at ``12 (i - 1)``: ``E`` row by row (9 words),
then ``r`` (3 words). 192 of 256 words at 16 joints.

Inertia buffer, joint ``i`` at ``10 (i - 1)``: ``m``, ``h`` (3), ``J`` (xx,
yy, zz, xy, xz, yz), and ``tau[i]`` at ``160 + (i - 1)``. 176 of 256 words.

Column buffer (512 words, bit 8 of the word address selects the macro):

.. list-table::
   :header-rows: 1

   * - words
     - contents
   * - 0 to 159
     - composite of joint ``i`` at ``10 (i - 1)``, inertia-buffer order
   * - 160 to 175
     - ``tau`` copy, then ``y``, ``z`` and ``x`` in place
   * - 176 to 255
     - stage A scratch: ``u``, ``w``, ``T`` and force vectors
   * - 256 to 391
     - ``H`` lower triangle, ``H[i][j]`` (``j <= i``) at
       ``256 + i (i - 1) / 2 + (j - 1)``; ``L`` and ``D`` replace it in place
   * - 392 to 407
     - reciprocal word of pivot ``i`` at ``392 + (i - 1)``
   * - 408 to 511
     - stage B scratch

Throughput
----------

Throughput is measured on a 12-joint serial chain (``p(i) = i - 1``), the
densest tree of that size, streamed back to back with ``result_ready`` held
high. Cycles per model is the steady-state interval, in ``core_clk`` cycles,
between the ``result_last`` beats of successive models, averaged over at least
eight models after two for warm-up. It must not exceed::

    200 + 9600 / LANES

which is 1,400 cycles at 8 lanes and 1,800 at 6. ``LANES`` lies between 6 and
10 and is 6. The testbench's workload run reports the measured figure as
``FIGURE model_cycles`` with the lane count as ``FIGURE lanes``.

The budget is the plan on the withdrawn 512x32 shape. The rebanked block has
6 lanes, so its budget is 1,800 cycles, and the testbench reads 1,772 cycles
on the final RTL and on the final netlist of run ``base_eco4``, in sign-off's
``bench`` and ``gatesim`` checks (four gate-level runs, from three random
initial states and from all ones).

Six lanes, the fewest allowed, come nearest the hand-off estimate of about
38,000 standard cells, and at 8 lanes the first synthesized RTL missed the
budget above (``runs/lane_count.rst``). The planned size is 76,000 logic cells
at six lanes, counted as sign-off counts them (buffers and ties aside) in the
flow's flat synthesis. Sign-off read 76,318 logic cells of 79,546 synthesized
cells on run ``base_eco4`` of release 1.2, so the estimate was about half the
planned size.

``scripts/unit_cells.tcl`` (``make unit-cells``) repeats the flow's synthesis
with the settings of ``flow/config.mk`` but keeps the hierarchy (Yosys
``synth -hieropt`` without ``-flatten``), and counts the cells of each unit.
The table is its run on the RTL of release 1.2 (commit 01710b2), as the
script writes it (``units.tsv``). Logic cells leave out buffers and ties.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - cells
     - logic cells
     - share of logic cells
     - registers
   * - MAC lanes, with their operand files, multipliers and accumulators
     - six ``mfu_mac_lane``
     - 61,498
     - 59,270
     - 64.4%
     - 5,694
   * - fetch and crossbar
     - ``mfu_operand_fetch``, ``mfu_operand_crossbar``, eight
       ``mfu_sram_bank`` (read-data registers)
     - 8,586
     - 7,989
     - 8.7%
     - 1,691
   * - loader
     - ``mfu_model_loader``
     - 1,032
     - 991
     - 1.1%
     - 269
   * - inertia accumulator
     - ``mfu_inertia_accumulator``
     - 4,809
     - 4,534
     - 4.9%
     - 731
   * - column builder
     - ``mfu_column_builder``
     - 3,528
     - 3,312
     - 3.6%
     - 448
   * - sparse factorizer
     - ``mfu_sparse_factorizer``
     - 2,369
     - 2,263
     - 2.5%
     - 422
   * - solver
     - ``mfu_solver``
     - 1,961
     - 1,786
     - 1.9%
     - 301
   * - reciprocal
     - ``mfu_pivot_reciprocal``
     - 6,827
     - 6,663
     - 7.2%
     - 264
   * - registers
     - ``mfu_apb_registers``, ``mfu_core_registers``, with their
       synchronizers
     - 2,030
     - 1,961
     - 2.1%
     - 339
   * - telemetry
     - ``mfu_telemetry_pipe``
     - 258
     - 258
     - 0.3%
     - 258
   * - other
     - ``mfu_lane_arbiter`` (2,802 cells), three ``mfu_reset_synchronizer``
       and the logic of ``mfu`` itself (261 cells)
     - 3,084
     - 2,989
     - 3.2%
     - 186
   * - total
     -
     - 95,982
     - 92,016
     - 100%
     - 10,603

The hierarchical total is 16,436 cells (21%) over the 79,546 of the flow's
flat synthesis (release 1.2), and its logic cells are 15,698 (21%) over. On
release 1.1 its standard-cell area was 11% over the flat one and the
registers agreed within five, so the difference lies in the combinational
logic, which flat synthesis optimizes across the units' ports and maps as one
netlist. The table therefore gives each unit's share, and the flat count
remains the block's size. The six lanes hold about two thirds of the logic.

The schedule's own figures come from the cycle model,
``model/cycle_model.py``, which counts lane slots and SRAM port accesses per
port and per cycle, write-backs included, with every lane granted for a whole
accumulation and stage B waiting for a lane. Its results at every lane count
from 6 to 10 are recorded in ``runs/cycle_model.rst``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``core_clk``
     - 80 MHz
     - the whole computation, loader, result port, core registers
   * - ``apb_pclk``
     - 40 MHz
     - APB registers
   * - ``tlm_clk``
     - 62.5 MHz
     - telemetry pass-through

The three clocks are asynchronous to each other. The core and APB domains
exchange accesses by a four-phase request and acknowledge handshake, with
``mfu_synchronizer`` (two flops) on the request and on the acknowledge. The
data that crosses is held in registers without reset, loaded only while that
handshake is idle and their own domain is out of reset, and is stable whenever
the other side samples it, also when a reset has dropped the request. Status
levels cross as single held bits through ``mfu_synchronizer``. The telemetry
domain exchanges nothing with the others.

Each reset is asserted asynchronously and released through
``mfu_reset_synchronizer`` (two flops) in its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``core_rst_n``
     - 100 ns (four ``apb_pclk`` edges for the APB side to drop a pending request, and
       two ``core_clk`` cycles before the core samples it)
     - clears the core domain and its side of the handshake. ``model_ready``
       and ``result_valid`` are low. The APB side sees a synchronized copy,
       answers every core-bound access with ``apb_pslverr``, and ends a pending
       one the same way. Configuration returns to its default in the core.
   * - ``apb_presetn``
     - 100 ns
     - clears the APB domain and its side of the handshake. The core keeps
       running with the configuration it last received.
   * - ``tlm_rst_n``
     - 50 ns (three ``tlm_clk`` cycles)
     - clears the two valid bits of the pass-through

Telemetry pass-through
----------------------

``mfu_telemetry_pipe`` carries ``tlm_in_valid`` and ``tlm_in_data`` through
exactly two register stages on ``tlm_clk`` and drives ``tlm_out_valid`` and
``tlm_out_data`` from the second stage, so a beat leaves two cycles after it
enters. No logic stands before, between or after the stages. The first stage is
placed within 100 um of the west pins and the second within 100 um of the east
pins. The path across the die is therefore a register-to-register path with the
whole 16 ns period, and each port path is short.

Only the two valid flops are reset, by ``tlm_rst_n`` through its reset
synchronizer. The 256 data flops have no reset and load on every edge, so
``tlm_out_data`` is meaningful only while ``tlm_out_valid`` is high.

After ``tlm_rst_n`` rises, a beat presented at either of the first two rising
edges of ``tlm_clk`` is dropped, because the reset synchronizer still holds the
valid flops in reset at those edges. From the third edge on every beat passes.
The edges are counted from the first one that samples ``tlm_rst_n`` high. A
release inside the synchronizer's recovery window may be sampled at that edge
or at the next one, so a testbench releases ``tlm_rst_n`` away from the rising
edge.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
     - use
   * - ``func``
     - ``core_clk`` 80 MHz, ``apb_pclk`` 40 MHz, ``tlm_clk`` 62.5 MHz
     - low
     - low
     - normal operation
   * - ``shift``
     - every clock 20 MHz
     - high
     - high
     - loading and unloading the scan chains

Both modes are timed at the slow corner (ss, 1.60 V, 100 C) and the fast
corner (ff, 1.95 V, -40 C). The three clocks stay asynchronous to each other
in both modes.

Constraints
-----------

``flow/mfu.sdc`` constrains both modes. ``MFU_MODE`` selects the mode, and
the file takes ``func`` when it is unset. Sign-off reads it once for each mode,
with ``MFU_MODE`` set to ``func`` or ``shift``. The flow's stages set
``MFU_MODE`` to ``flow`` (``flow/config.mk``), a mode of their own with the
functional clocks and ``scan_en`` free, so that hold repair also covers the
scan-in paths.

.. list-table::
   :header-rows: 1

   * - mode
     - periods (``core_clk``, ``apb_pclk``, ``tlm_clk``)
     - setup uncertainty
     - hold uncertainty
     - case analysis
   * - ``func``
     - 12.5, 25.0 and 16.0 ns
     - 0.375, 0.75 and 0.48 ns
     - 0.05 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - 50 ns each
     - 1.5 ns each
     - 0.05 ns
     - ``test_mode`` 1
   * - ``flow``
     - 12.5, 25.0 and 16.0 ns
     - 0.375, 0.75 and 0.48 ns
     - 0.05 ns
     - ``test_mode`` 0

Setup uncertainty is 3% of each period. Every cell and net is derated by 5%
(0.95 early, 1.05 late), and the SRAM's cell delays by 10% (0.90 and 1.10),
because the macro has only a typical timing view. Every input is driven by a
``sky130_fd_sc_hd__buf_4``, every output carries 10 fF, and the transition
limit is 1.5 ns.

Port budgets
~~~~~~~~~~~~

A port's budget is the time that the logic outside the block takes, set as
the maximum input or output delay, with a minimum of 0. It is counted from
the mean clock arrival at the block's registers. The reference is the register
clock pin whose latency is nearest the mean latency of that clock's registers
at every corner (``at_mean_arrival`` from the sign-off's SDC procedures, given as
``-reference_pin``). The block's clock insertion delay therefore neither takes
from a budget nor adds to it, and the chip must match that mean arrival. Before
the trees are built the reference is the ideal clock. The path inside the block
between the port and its register keeps the period less the budget and the
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - share of the period
     - left inside the block
   * - ``model_valid``, ``model_last``, ``model_data``, ``model_ready``
     - ``core_clk``
     - 5.6 ns
     - 45%, the adjacent kinematics block
     - 6.525 ns
   * - ``result_ready``, ``result_valid``, ``result_last``, ``result_data``
     - ``core_clk``
     - 6.25 ns
     - 50%, the MPC solver across the die
     - 5.875 ns
   * - ``apb_*``
     - ``apb_pclk``
     - 10.0 ns
     - 40%
     - 14.25 ns
   * - ``tlm_in_*``, ``tlm_out_*``
     - ``tlm_clk``
     - 8.0 ns
     - 50%
     - 7.52 ns
   * - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - ``core_clk``
     - 6.25 ns
     - 50%
     - 5.875 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_pclk``
     - 6.25 ns
     - 25%
     - 18.0 ns
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``tlm_clk``
     - 6.25 ns
     - 39%
     - 9.27 ns
   * - every port in shift mode, and ``scan_en`` against each of the three
       clocks
     - the clock of its registers
     - 20.0 ns
     - 40%
     - 28.5 ns

The reset pins have no budget and are bounded by a delay limit (below).
``test_mode`` is held by case analysis in every mode, and ``scan_en`` in
functional mode.

Exceptions
~~~~~~~~~~

The table lists every path exception with the endpoints that it covers at the
slow corner. An exception covers the endpoints of the paths that its
``-from``, ``-through`` and ``-to`` select, each endpoint once, setup and hold
together, with every delay limit in force and no false path yet.
``scripts/exception_endpoints.tcl`` counts them in one mode on a routed
database and its parasitics, in the same way as sign-off. With the
constraints of commit 6496f76 on run ``base_eco4`` it counted 190 excepted
endpoints in functional mode and 7,264 in shift mode, and 29,849 and 29,861
timed endpoints, which are sign-off's 7,454 and 59,710. The figures below are
its count with the present constraints, given below the table.

.. list-table::
   :header-rows: 1

   * - exception
     - reason
     - ``func``
     - ``shift``
   * - ``set_max_delay 12.5 -ignore_clock_latency -from`` each reset pin
     - Assertion is asynchronous and release passes a reset synchronizer, or
       in shift mode the ``test_mode`` bypass with the pin held by the tester,
       so the pin needs only a bound.
     - 3 (``core_rst_n``), 3 (``apb_presetn``), 3 (``tlm_rst_n``)
     - 3,476, 67, 4
   * - ``set_false_path -hold -from`` each reset pin
     - Removal is covered by the reset synchronizer at release, and the tester
       holds the pin while it shifts.
     - 3, 3, 3
     - 3,476, 67, 4
   * - ``set_max_delay 12.5 -ignore_clock_latency`` from the 38 ``core_clk``
       registers that cross (``response_data``, ``status_levels`` and
       ``acknowledge`` of ``u_core_registers``, ``u_core_reset.second_stage``)
       to ``apb_pclk``
     - Request, acknowledge and status levels pass ``mfu_synchronizer``, and
       the held data is qualified by them. The limit starts from registers,
       so that ``scan_en`` keeps its shift budget.
     - 38
     - 37
   * - the same, from the 19 ``apb_pclk`` registers that cross
       (``request``, ``request_address``, ``request_data`` and
       ``request_write`` of ``u_apb_registers``) to ``core_clk``
     - as above
     - 48
     - 48
   * - ``set_false_path -hold``, ``core_clk`` to ``apb_pclk``
     - The synchronizers and the held data need no hold check between
       unrelated clocks.
     - 38
     - 120
   * - the same, ``apb_pclk`` to ``core_clk``
     - as above
     - 48
     - 10,317
   * - ``set_false_path -hold -from`` one clock ``-through scan_en -to``
       another, for the six pairs (shift mode only)
     - The shift clocks run in phase and ``scan_en`` changes while they are
       low, so across clocks its setup keeps the shift period and only each
       register's own clock checks its hold.
     - none
     - 83 (``core_clk`` to ``apb_pclk``), 258 (``core_clk`` to ``tlm_clk``),
       10,269 (``apb_pclk`` to ``core_clk``), 258 (``apb_pclk`` to
       ``tlm_clk``), 10,269 (``tlm_clk`` to ``core_clk``), 83 (``tlm_clk`` to
       ``apb_pclk``)
   * - ``set_false_path -from scan_en`` (flow mode only)
     - The flow leaves ``scan_en`` free only so that scan-in paths get hold
       repair. Its tree is built by location and meets the 20 ns shift budget
       by over 20 ns (run ``base_eco4``).
     - not read
     - not read
   * - total
     -
     - 190
     - 38,836

Together that is 39,026 excepted endpoints, of 29,849 timed endpoints in
functional mode and 40,471 in shift mode (``make exception-endpoints`` on run
``base_eco4`` of commit 6496f76, with the constraints of commit ca7b5a2 and
again with those of commit c9298fb, which gave the same count for every
exception).

The reset bounds and the crossing limits match only the block's own cells.
The reset bounds stand only where the design holds registers of the kit, and
the crossing limits name their registers by RTL name among the clock's
registers (``flow/mfu.sdc``), and the SDC stops if a name matches nothing in
the block. On a chip top that holds the block as one timing view, neither
matches, so no exception of the block SDC bounds a path through the view.
``make views-read`` shows this by timing every pin of the view with and
without the SDC's exceptions, and ``make views-read-fails`` shows it failing
on release 1.0's form of the crossing limits, ``all_registers -clock``, which
on the view moves 80 of 864 pin slacks (the APB outputs by 11.6 ns). The
flow's own mode keeps ``all_registers -clock`` and the reset pins as they
are, since scan replacement swaps every register instance after the
floorplan, and the stage SDCs that the flow writes would otherwise hold empty
lists. In the block the two forms cover the same endpoints. In shift mode
``scan_en`` has input delays against all three clocks, so the scan enables
also end paths between clocks, and the hold exceptions between ``core_clk``
and ``apb_pclk`` cover them too. Sign-off also counts the case analysis of
each mode among its exceptions, and case analysis covers no endpoint in this
figure.

Test
----

The block has full scan. Every flop is a scan flop on one of ten chains,
except the six flops of the three reset synchronizers. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
   * - 0 to 7
     - ``core_clk``
     - every core-domain flop, in eight chains balanced in length
   * - 8
     - ``apb_pclk``
     - every APB-domain flop
   * - 9
     - ``tlm_clk``
     - the 258 flops of the telemetry pass-through and nothing else

No chain ends on the first flop of an ``mfu_synchronizer``. Each core chain
begins and ends on a flop without a clock gate in its clock path, the nearest
such flop to the chain's own first and last place, taken in exchange from
another chain where needed so that the lengths stay balanced
(``flow/scan_stitch.tcl``). A chain's end flops sit on the scan ports' paths,
whose registers must lie within 0.5 ns of the clock's mean arrival; behind a
lane's clock gate they were up to 1.53 ns late at the slow corner (run
``flat8``). The reset
synchronizers stay off the chains because ``test_mode`` bypasses them. With
``test_mode`` high each domain's reset comes straight from its pin, so that the
tester controls it. The scan check expects exactly those six flops outside the
chains. The lengths of the chains are set by scan insertion and listed in the
integration notes.

``scan_en`` high shifts the chains and opens every clock gate through its test
enable. Clock gates are instantiated in the RTL as ``mfu_clock_gate``, which
holds one ``sky130_fd_sc_hd__sdlclkp``. There is one gate per lane, one per
unit and one per group of read-data registers, and the test enable of each is
``scan_en``.

The SRAMs are not scanned. The address registers that drive them and the
read-data registers that capture from them are on the core chains.

Shift runs at 20 MHz on all three clocks (50 ns), and ``scan_en`` changes only
while the three shift clocks are low. In shift mode the constraints time
``scan_en`` as an input against each shift clock with a 20 ns budget from the
mean clock arrival, so that the enable tree of about 10,900 loads settles
within the shift period. The shift clocks run in phase, so setup is timed
across clocks too, and hold only against each register's own clock. On run ``base_eco4`` of commit 6496f76 the enables meet setup by 21.4 ns
and hold by 0.24 ns at the fast corner (``runs/fifth_pass.rst``). The chains
are stripes from west to east, so the outer chains start or end up to 2,235 um
from their pins, and the ECO puts a buffer halfway along a long scan port net.
The floorplan and scan check reports each chain's port nets.

Floorplan
---------

The die is a rectangle 1.6 times as wide, west to east, as it is tall. Its size
follows from a starting utilization of 46%, counted as OpenROAD's
``initialize_floorplan -utilization`` counts it: the synthesized standard-cell
area plus the area of the eight macros, over the core area.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - one macro
     - 479.78 x 397.5 um, 190,713 um2
     - the macro's LEF
   * - eight macros
     - 1.526 mm2
     - 8 x 190,713 um2
   * - standard cells
     - about 0.48 mm2
     - the hand-off estimate of about 38,000 cells. The planned size is
       76,000 logic cells at six lanes (section Throughput), and the outline
       below is fixed from its measured area
   * - core area
     - 4.36 mm2
     - (1.526 + 0.48) / 0.46
   * - core height
     - 1,651 um
     - square root of 4.36 mm2 / 1.6
   * - core width
     - 2,641 um
     - 1.6 x 1,651 um

The core is taken as 2,640 x 1,650 um. The west and east margins between core
and die are 1.6 times the north and south margins, so the die keeps the
core's ratio. With a north margin ``m`` the die is ``(2,640 + 3.2 m)`` by
``(1,650 + 2 m)``, which is 1.6:1 for any ``m``. These figures are an
estimate. The outline is fixed at RTL freeze from the measured cell area by
the same arithmetic, and then joins the sign-off limits as a goal on die area.

The outline at RTL freeze comes from the flat synthesis of the frozen RTL
(run ``flat`` in ``runs/``, commit 3952fd2, RTL of commit ad93de6): 79,622
cells and 603,782 um2 of standard cells, before scan replacement and repair.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - standard cells
     - 0.6038 mm2
     - synthesis report, less eight macros
   * - core area
     - 4.629 mm2
     - (0.6038 + 1.5257) / 0.46
   * - core
     - 2,721.6 x 1,701.0 um
     - 1.6 x 1,701.0 um by the square root of 4.629 mm2 / 1.6
   * - die
     - 2,753.6 x 1,721.0 um (1.600:1)
     - 10 um north and south margins, 16 um west and east
   * - die area
     - 4.739 mm2
     - 2,753.56 x 1,720.975 um as the flow placed it

``initialize_floorplan`` gave the same die, 2,753.560 x 1,720.975 um, with
the core snapped to 2,721.36 x 1,700.00 um on the site and row grid, an
effective utilization of 0.460. The spine grows with the core: the floorplan
script derives every figure from the synthesized area, so they follow the RTL
until the freeze and are fixed from then on.

The flow configuration fixes that outline as numbers (``DIE_AREA`` and
``CORE_AREA``), so later synthesis settings no longer move it. Synthesis
without state-machine recoding (run ``flat9``) gave 79,399 cells, and while the
outline still followed the utilization it gave a die of 2,752.35 x 1,720.22 um,
1.21 um narrower and 0.755 um lower than the freeze's. Runs ``flat9`` to
``flat9g`` have that die. On the fixed outline the same netlist starts at 46.0%.

Macros
~~~~~~

The macros stand in two rows of four along the north and south core edges.

.. list-table::
   :header-rows: 1

   * - row
     - west to east, with orientation
   * - north
     - ``T0`` MY, ``T1`` R0, central gap, ``I0`` MY, ``I1`` R0
   * - south
     - ``E0`` R180, ``E1`` MX, central gap, ``O0`` R180, ``O1`` MX

The pins of port 0 lie on the macro's bottom edge and on the lower part of its
left edge. R0 in the north row and MX in the south row turn the bottom edge
toward the spine between the rows. The west macro of each pair is also
mirrored west to east (MY in the north row, R180 in the south row), so that
the side pins of both macros of a pair face the channel between them.

A 40 um strip separates each row from its core edge and the outer macros from
the west and east core edges, because the tied-off pins of port 1 sit on the
outer edges and are routed in the strip. The two macros of a pair are 60 um
apart. The spine and the central gap follow from the core size:

.. list-table::
   :header-rows: 1

   * - space
     - size
     - arithmetic
   * - spine height
     - 775 um
     - 1,650 - 2 x (40 + 397.5)
   * - central gap width
     - about 520 um
     - 2,640 - 2 x 40 - 4 x 479.78 - 2 x 60

Soft placement blockages fill the pair channels, so that cells do not crowd
the side pins there.

Units and pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - place
     - contents
   * - middle of the spine, west to east
     - the lane array in one row, with the operand crossbar on both sides of it
   * - centre of the spine
     - ``mfu_operand_fetch`` and ``mfu_lane_arbiter``
   * - spine, toward the north row
     - ``mfu_inertia_accumulator`` and ``mfu_column_builder``
   * - spine, toward the south row
     - ``mfu_sparse_factorizer``, ``mfu_pivot_reciprocal`` and ``mfu_solver``,
       with the result port at the east end
   * - north central gap
     - ``mfu_model_loader``, beside the model-in pins
   * - south central gap
     - ``mfu_apb_registers``, ``mfu_core_registers``, the reset synchronizers
       and the test ports
   * - south edge of the spine
     - the telemetry corridor, first stage at its west end and second stage at
       its east end
   * - beside each macro's spine edge
     - that macro's read-data register

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - model-in, over the central gap
   * - east
     - result-out, and telemetry out at the height of the corridor
   * - west
     - telemetry in, at the height of the corridor
   * - south
     - APB, clocks, resets and test, under the central gap

Signals route on met1 to met4 only. The telemetry corridor runs west to east on
met3 and crosses the north-south bank buses, which use met2 and met4.

The table above is where the units belong. The flow places the cells by timing
(timing-driven global placement, ``flow/pre_global_place.tcl``) and does not
hold any unit to its place by a region. Placed by wirelength alone (run
``flat6``), each lane's registers spread over most of the spine's width, and a
lane's queue head reached the fetch's far write-data registers through 2.2 mm
of wire. A trial with one placement region for each lane stopped in the placer
(GPL-0301: region utilization over 100%), so regions are not in the flow.

The SRAM's LEF leaves a ring 0.62 um wide inside its outline open on met1 and
met2, where the macro's layout has metal. The flow blocks each macro's whole
outline on met1 and met2 before global routing (``flow/pre_global_route.tcl``);
the macro's pins lie on met3 and met4.

Antenna diodes go in after global routing, against 70% of each ratio limit, and
the design is then repaired again for slew, capacitance and setup with the
diodes' load in (``flow/post_global_route.tcl``). On run ``flat8`` the diodes
came after the last repair, and sign-off found 745 pins over the slew limit on
the nets that they load. The detailed router adds up to four rounds of its own
repair.

Closure runs in two scripted stages on copies of the routed database
(``make closure``). The reroute stage (``flow/reroute.tcl``) takes the nets
that the detailed router's last report or the last antenna check names, removes
their wires (and an antenna net's diodes), routes them again, globally and in
detail, with every other wire kept, and gives them one round of antenna repair.
Four ECO rounds follow (``flow/eco.tcl``), each on the sign-off's own
parasitics of the layout before it. A round puts a buffer beside any macro input
that still breaks an antenna rule and resizes to ``buf_16`` any buffer whose
input does, puts a buffer halfway along any output port's net whose driver lies
over 1,000 um from the port, and gives an SRAM clock pin its own ``clkbuf_16``
where it shares a leaf net with registers whose clock slew exceeds 0.225 ns at
the slow corner. It then repairs slew, capacitance, setup (to a 0.15 ns margin)
and hold, takes the driver of any pin still over its slew limit one size up,
legalizes only the new and resized cells, and routes again the nets that
changed. Where the router stops on a pin without an access point (DRT-1231),
that pin's net loses its wires and the route runs again. The sign-off judges the
last round's result (runs ``base_reroute`` to ``base_eco4`` in ``runs/``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - grid
   * - met1
     - rails along every standard-cell row
   * - met4
     - vertical straps over the cell areas, and the macros' own supply pins
       (``vccd1``, ``vssd1``)
   * - met5
     - horizontal straps across the whole block, over the macros too

The met5 straps are joined to the met4 straps in the cell areas and to the
macros' supply pins on met4. They are the block's supply pins. The chip
connects each strap at its west and east ends, so the static IR analysis feeds
every strap at both ends. Signals stay on met1 to met4, and the rest of met5
belongs to the chip.

The static drop is at most 3% of the supply on each rail. The logic's power
comes from the activity of the testbench's workload run, and each SRAM counts
4 mW, because the macro has no characterized power. The chip's drop up to the
strap ends adds to the block's, so the 3% is shared between the levels: the
block's part is 1% (18 mV) on each rail and the chip's grid takes the other 2%
up to the strap ends. Sign-off holds the block to the whole 3%; the block
measures 0.36% (integration notes, power).

Clock tree
----------

Each clock has its own tree from its south pin: ``core_clk``, ``apb_pclk`` and
``tlm_clk``. The clock gates sit inside the trees that they serve. The clock
pin of every SRAM is balanced with the flops that launch its address. The
macro latches its inputs at the edge at which those flops launch the next
address, so any skew between them is lost from setup or from hold. The ``tlm_clk`` tree reaches both ends of the corridor, and its two
stage groups are balanced against each other.

The flow builds the ``core_clk`` tree with the SRAMs' clock pins taken off,
and then puts each on the register tree's leaf net nearest to it
(``flow/pre_cts.tcl``, ``flow/macro_clocks.tcl``). Where that leaf's registers
read over 0.225 ns of clock slew at the slow corner, the ECO gives the SRAM pin
a ``clkbuf_16`` of its own beside the leaf buffer. A register clock pin that
the tree builder left on a branch net and that reads over the same limit gets
a ``clkbuf_4`` beside its register, and a gated tree whose registers are
clocked more than 1.25 ns ahead of the clock's mean arrival at the slow corner
gets a clock buffer at its root (``flow/eco.tcl``), since in ``shift`` mode
every scan register is a port register and must lie within 1.5 ns of that
mean. On release 1.2 the ECO buffered two register clock pins and delayed
bank 1's read-data tree. The read-data registers
that sample each SRAM sit behind a clock gate and its own short tree, and on
run ``base_eco4`` of release 1.2 the SRAMs were clocked 0.17 to 0.50 ns after
them at the slow corner, bank 1's 1.33 ns after (``scripts/report_clocks.tcl``).
A branch of its own for each SRAM was tried and not adopted
(``runs/fifth_pass.rst``).

Each clock pin drives one ``clkbuf_16`` placed a few um inside the core at
the pin, and that buffer drives the tree's root wire (``flow/clock_roots.tcl``,
after the tree is built). The tree builder puts a root buffer at the middle of
its sinks, so on run ``base_eco4`` of commit 6496f76 the ``core_clk`` pin
drove 760 um of wire and two buffers, 0.174 pF at ss, and the ``buf_4`` that
the constraints put on every input gave an edge of 0.749 ns at the pin. With
the driver beside the pin each clock pin loads 0.009 to 0.010 pF, and the edge at the
pin is 0.066 to 0.070 ns at ss (release 1.1, run ``base_eco4``).

The chip must match the block's clock insertion, the mean arrival at the
registers from the clock pin: ``core_clk`` 4.33 ns at ss, 2.42 ns at
tt and 1.60 ns at ff on run ``base_eco4`` of release 1.2 (4.44, 2.48 and
1.64 ns on release 1.1). A change to the trees must not make it larger. Left on, they share one
tree with the clock gates, which the tree builder balances against the
registers coarsely: on run ``flat4`` the SRAMs were clocked 2 ns before the
registers (``runs/first_pass.rst``).

After the tree is built, a register more than 120 um from its leaf buffer
moves to the nearest leaf buffer of the same tree (``flow/clock_sinks.tcl``):
on run ``flat6`` the tree builder left 77 such sinks, one 858 um away, and 37
clock pins over the 150 ps slew limit. A register that the tree builder left on
a trunk net of its tree moves to the nearest leaf buffer of that tree too, so
that it is clocked with the leaves: on run ``flat8`` one such clock pin read
405 ps of slew at the typical corner. Clock gates on trunk nets stay.

The flow adds no useful skew. Run ``flat7`` fed the fetch's SRAM-side
registers through a delay cell of about 0.9 ns, since on run ``flat6``'s
wirelength-driven placement they ended the worst setup paths; that clocked the
address flops 0.9 ns after their SRAM, against the balance that this section
asks for, and the timing-driven placement left those paths with slack, so the
step was taken out.

The constraints are read again after the trees are built, so that the port
budgets count from the real mean clock arrival at the port registers rather
than from an ideal clock.

Verification
------------

The testbench, ``tb/mfu_tb.sv``, is written from this specification and the
interface document and not from the RTL. It drives the block only at its ports
and registers and compares every result beat, with its last flag, against the
vectors that the reference model writes into ``tests/cases``. Every run ends
with ``BENCH PASS`` or reports ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks
   * - ``test=workload``
     - twelve 12-joint chains back to back, ``result_ready`` high, and a
       debug read of every macro
     - every result beat, ``FIGURE lanes``, ``FIGURE fetch_cycles`` (at most
       4) and ``FIGURE model_cycles`` (within the throughput limit)
   * - ``test=random``
     - random chains and branched trees of 1 to 16 joints, 15 and 16 included,
       with random gaps on both links
     - every result beat
   * - ``test=pivots``
     - pivots across the reciprocal's range, and one pivot that is not
       positive
     - every result beat and the PIVOT bit
   * - ``test=saturation``
     - a model that saturates, followed by a clean one
     - each frame's status word, STATUS and STICKY
   * - ``test=backpressure``
     - ``result_ready`` held low across frames of different topologies
     - ``model_ready`` falls, no beat is lost or repeated, every result beat
   * - ``test=malformed``
     - joint counts 0, 17 and 31, a bad parent, ``model_last`` early and late,
       each between good frames
     - status-only frames, result order
   * - ``test=debug``
     - a debug read of every macro, and ``core_rst_n`` asserted with a debug
       read pending and in each cycle of the handshake
     - DEBUG_DATA against the memory maps, FETCH_CYCLES, ``apb_pslverr``, no
       hung access, the first access after the reset
   * - ``test=resets``
     - each reset alone in mid-traffic, every reset at its minimum length
       alone and together from a random state, and in each cycle of a
       transfer between clocks
     - the ports while in reset, an access in the first cycle after each
       reset ends, the frames that follow
   * - ``test=config``
     - CONTROL.ACCEPT cleared, then ``core_rst_n`` alone or ``apb_presetn``
       alone
     - STATUS bit 5 and the configuration in force until the resend
   * - ``test=registers``
     - every register at its reset value, unaligned and unmapped addresses,
       core-bound accesses during a core reset
     - read values, no wait state on APB-local registers, ``apb_pslverr``,
       STICKY write-one-to-clear, an access in the first cycle after
       ``apb_presetn`` ends
   * - ``test=telemetry``
     - random beats, and beats at the first three edges after ``tlm_rst_n``
       rises
     - the two-cycle latency, the first two beats dropped and the third
       passed

The reference model, ``model/mfu_model.py``, computes every lane operation of
this specification on integers, bit for bit, and turns a model-in stream into
its result frames. ``model/make_vectors.py`` writes the test vectors from it.
``model/check_model.py`` regenerates them and compares them with
``tests/cases``, checks the column-buffer map at 16 joints and checks a few
hand-computed terms of the product and the write-back. A double-precision
reference with the full 6x6 spatial algebra gives the accuracy of the
fixed-point accelerations on the benchmark robots, recorded in
``runs/accuracy.rst``. The cycle model's figures are in
``runs/cycle_model.rst``.

The project's own scripts add a scan shift simulation through every chain of
the final netlist, which shifts a random pattern through all ten chains,
measures each chain's length at its output and reads every flop after each of
the last 16 shifts; a four-state simulation in which no control output is
unknown after reset; and a check of the placed or final design against the
floorplan and scan rules of this document, which also traces each telemetry
bit through exactly two flops. Sign-off is ``signoff run signoff/mfu.toml``.

Synthesis keeps every state machine in the RTL's own encoding (Yosys ``synth
-nofsm``), so that the sign-off's comparison of the final netlist with the RTL
can pair the state registers one for one; with recoding, 2,416 registers'
next states differed from the RTL on run ``flat8``'s netlist. Flat synthesis
still merges registers of the same next state and removes registers of a
constant value: 55 registers of the RTL, listed under ``[[retimed]]`` in
``signoff/mfu.toml``, have no partner in the netlist, and what they feed is
compared by the sign-off's random runs (run ``rtltest`` in ``runs/``).

On run ``base_eco4`` of commit 6496f76 (release 1.0's layout) the sign-off's
comparison of the final netlist with the RTL (item ``rtl``) proves 32,266 of
its 33,946 compare points. The other 1,680
rest on its 64 random runs of 20,000 cycles: 823 points that read the
``[[retimed]]`` registers (811 registers and bits 23, 29 and 31 of ``din0`` on
the macros of banks 0 to 3) and 857 registers whose proof does not finish.
611 of them never changed in those runs. The comparison of the final netlist
with the synthesized one (item ``equiv``) proves every point. The gate-level
bench, run again on both netlists with a count of changes on those points,
moves 770 of the 1,680 repeatedly, all of them unmatched points and among
them the twelve macro inputs (``test=random`` and ``test=resets`` each move
all 770). 910 registers are neither proved nor moved by any bench run: the
857 undecided ones, among them the stage B operand files of lanes 0 to 3,
which are not used at six lanes, and 53 unmatched ones. These registers are not shown to match the RTL.
The counts, and the way they were measured, are in ``runs/equivalence.rst``.
On release 1.2's layout the item leaves 1,679 of 33,952 points to the random
runs (release 1.1: 1,679 of 33,952); the bench counts were not taken again on
that netlist.
