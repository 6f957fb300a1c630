Moreton-MFU interface
=====================

The block ``mfu`` has one model-in link from the kinematics block, one
result-out link to the MPC solver, an APB3 slave for control and debug, the
telemetry pass-through, and the test ports. Every link is registered at the
port: ``model_valid``, ``model_last`` and ``model_data`` go straight into
flops, and ``model_ready``, ``result_valid``, ``result_last``,
``result_data``, ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come
straight from flops. ``result_ready`` steers the next state of the two-entry
result buffer directly, so that a beat is neither lost nor repeated when
``result_ready`` falls.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - south
     - core clock, 80 MHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - south
     - core reset, active low
   * - ``model_valid``
     - 1
     - in
     - core_clk
     - north
     - model beat valid
   * - ``model_ready``
     - 1
     - out
     - core_clk
     - north
     - the loader accepts a beat
   * - ``model_last``
     - 1
     - in
     - core_clk
     - north
     - last beat of a model frame
   * - ``model_data``
     - 64
     - in
     - core_clk
     - north
     - model beat
   * - ``result_valid``
     - 1
     - out
     - core_clk
     - east
     - result beat valid
   * - ``result_ready``
     - 1
     - in
     - core_clk
     - east
     - the solver accepts a beat
   * - ``result_last``
     - 1
     - out
     - core_clk
     - east
     - last beat of a result frame
   * - ``result_data``
     - 32
     - out
     - core_clk
     - east
     - result beat
   * - ``apb_pclk``
     - 1
     - in
     -
     - south
     - APB clock, 40 MHz
   * - ``apb_presetn``
     - 1
     - in
     - async
     - south
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - apb_pclk
     - south
     - APB3 control
   * - ``apb_paddr``
     - 12
     - in
     - apb_pclk
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - 32
     - in
     - apb_pclk
     - south
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - apb_pclk
     - south
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out
     - apb_pclk
     - south
     - APB3 response
   * - ``tlm_clk``
     - 1
     - in
     -
     - south
     - telemetry clock, 62.5 MHz
   * - ``tlm_rst_n``
     - 1
     - in
     - async
     - south
     - telemetry reset, active low
   * - ``tlm_in_valid``, ``tlm_in_data``
     - 1, 128
     - in
     - tlm_clk
     - west
     - telemetry from the sensor block
   * - ``tlm_out_valid``, ``tlm_out_data``
     - 1, 128
     - out
     - tlm_clk
     - east
     - telemetry, two cycles later
   * - ``scan_en``
     - 1
     - in
     -
     - south
     - shift enable, opens every clock gate
   * - ``test_mode``
     - 1
     - in
     -
     - south
     - hands the resets to their pins
   * - ``scan_in``, ``scan_out``
     - 10 each
     - in, out
     - per chain
     - south
     - scan chains 0 to 9

Model frame
-----------

A model frame is ``1 + 12 n`` beats of 64 bits. A beat carries two words:
bits 31:0 and bits 63:32. A value is the low 24 bits of its word and the
upper 8 bits are ignored. The formats are those of the specification.

.. list-table::
   :header-rows: 1

   * - beat
     - bits 31:0
     - bits 63:32
   * - 0
     - joint count ``n`` in bits 4:0, tag in bits 31:16, bits 15:5 ignored
     - ignored
   * - ``1 + 12 (i - 1)``
     - parent ``p(i)`` in bits 4:0, bits 31:5 ignored
     - ``tau``
   * - ``+1``
     - ``E[0][0]``
     - ``E[0][1]``
   * - ``+2``
     - ``E[0][2]``
     - ``E[1][0]``
   * - ``+3``
     - ``E[1][1]``
     - ``E[1][2]``
   * - ``+4``
     - ``E[2][0]``
     - ``E[2][1]``
   * - ``+5``
     - ``E[2][2]``
     - ``r[0]``
   * - ``+6``
     - ``r[1]``
     - ``r[2]``
   * - ``+7``
     - ``m``
     - ``h[0]``
   * - ``+8``
     - ``h[1]``
     - ``h[2]``
   * - ``+9``
     - ``J`` xx
     - ``J`` yy
   * - ``+10``
     - ``J`` zz
     - ``J`` xy
   * - ``+11``
     - ``J`` xz
     - ``J`` yz

``model_last`` marks the last beat of a frame.

Result frame
------------

A result frame starts with a status word, followed for a good frame by
``x[1]`` to ``x[n]``, each with 15 fraction bits and sign-extended to 32
bits. ``result_last`` marks the last beat.

.. list-table::
   :header-rows: 1

   * - status bits
     - field
   * - 4:0
     - joint count as received
   * - 8
     - COUNT: the joint count is outside 1 to 16
   * - 9
     - PARENT: some joint's parent is not below its own number, among the
       parent beats that arrived within the first ``12 n`` beats
   * - 10
     - LENGTH: ``model_last`` did not come exactly on beat ``12 n``
   * - 11
     - PIVOT: some pivot was not positive
   * - 12
     - SATURATION: some write-back saturated
   * - 31:16
     - tag as received

A frame with COUNT, PARENT or LENGTH set is dropped and answered by its status
word alone, with ``result_last``. With COUNT set the loader checks nothing
else and discards beats up to ``model_last``. A frame whose ``model_last``
comes early ends there. PARENT and LENGTH are both reported when both
apply. One that reaches beat ``12 n`` without
``model_last`` has its remaining beats discarded up to ``model_last``. PIVOT
and SATURATION do not drop the frame: its accelerations are sent as computed.

Every model frame is answered by exactly one result frame, and result frames
leave in the order that the model frames arrived. A core reset loses every
frame of which a beat had moved before ``core_rst_n`` fell, answered or not.
A result frame cut by the reset ends without ``result_last``, and the next
result beat is the status word of the first frame offered after the release.
The loader finds frame boundaries only by ``model_last``, so beats of a frame
that the sender continues after the release are parsed as new frames. Both
neighbours must therefore restart at a frame boundary with ``core_rst_n``: the
kinematics block starts a new frame, and the solver's receiver drops a partial
frame. Frames offered after the reset's release are answered in full. The
loader keeps the low 24 bits of each value.

Timing of the links
-------------------

A beat moves on a ``core_clk`` edge at which valid and ready are both high.
Valid, once high, stays high with its data until the beat moves. The block
keeps ``model_ready`` and ``result_valid`` low while ``core_rst_n`` is low and
until its synchronized release. A model beat or a telemetry beat may come in
the first cycle after the release of its domain's reset. The APB side sees the
core leave reset at the second or third ``apb_pclk`` edge after the core does,
and a core-bound access in that window still ends with ``apb_pslverr``. STATUS
bit 0 shows when core-bound accesses are taken again.

Registers
---------

The registers are 32 bits wide, at word addresses. Unused bits read as 0, and
the counters wrap at 2\ :sup:`32`. An APB-local register answers in the access
phase with no wait, as does an unmapped address, which ends with
``apb_pslverr``. A write to a read-only register is ignored and ends with no
wait and no error, also while the core is in reset. The core-bound accesses
are the writes of CONTROL and DEBUG_ADDRESS and the reads of MODEL_COUNT to
FETCH_CYCLES other than DEBUG_ADDRESS (column side). A core-bound access
crosses to the core by the handshake and waits for its acknowledge. A
core-bound write that ends with ``apb_pslverr`` leaves CONTROL and
DEBUG_ADDRESS as they were.

After ``apb_presetn`` the APB side answers from the third ``apb_pclk`` edge
after ``apb_presetn`` rises, counted from the first edge that samples it high.
A transfer whose setup phase ends at the second edge takes one wait state, and
one presented earlier waits until the third edge.

The APB side sees ``core_rst_n`` through a synchronizer (STATUS bit 0), at the
second or third ``apb_pclk`` edge after it falls. From then until it sees the
release, a core-bound access ends at once with ``apb_pslverr``. An access that is
pending when ``core_rst_n`` falls ends with ``apb_pslverr`` by the fourth
``apb_pclk`` edge counted from the first edge that samples ``core_rst_n`` low,
or earlier without error if its acknowledge had been seen. A read that ends
without error returns the data from before the reset.

``apb_presetn`` clears the APB side's copy of the core reset to "running", and
the copy of a core that is in reset arrives at the fourth ``apb_pclk`` edge
after ``apb_presetn`` rises, counted from the first edge that samples it high.
A core-bound access presented before then waits. It ends with ``apb_pslverr``
by the sixth edge, or completes without error if the core leaves reset first
and the default CONTROL has been sent.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - side
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - APB
     - 0x4D46_LL01
     - ``LL`` is ``LANES``
   * - 0x004
     - CONTROL
     - RW
     - core-bound write, APB read
     - 0x0000_0001
     - bit 0 ACCEPT: the loader takes frames. With ACCEPT low,
       ``model_ready`` stays low after the frame in progress
   * - 0x008
     - STATUS
     - RO
     - APB
     -
     - bit 0 core in reset, bit 1 busy, bit 2 saturation, bit 3 pivot,
       bit 4 frame error, bit 5 configuration pending. Bit 1 is high from
       the first beat of a frame on model-in until the last beat of its
       result frame has moved. Bits 2 to 4 are the OR of the column buffers' flags.
       A buffer's flags clear when stage A takes the buffer again, so they
       stand at idle for the last two frames. Bits 0 to 4 are synchronized
       levels
   * - 0x00C
     - STICKY
     - RW1C
     - APB
     - 0
     - bit 0 saturation, bit 1 pivot, bit 2 frame error, set while the level
       in STATUS is high, so a write of one clears a bit only once its level
       has fallen
   * - 0x010
     - MODEL_COUNT
     - RO
     - core-bound read
     - 0
     - result frames completed
   * - 0x014
     - ERROR_COUNT
     - RO
     - core-bound read
     - 0
     - result frames with COUNT, PARENT or LENGTH
   * - 0x018
     - MODEL_INTERVAL
     - RO
     - core-bound read
     - 0
     - the difference of the ``core_clk`` cycle numbers of the last two
       ``result_last`` beats (1,772 on the workload), 0 until two have moved
   * - 0x01C
     - STALL_COUNT
     - RO
     - core-bound read
     - 0
     - cycles with ``result_valid`` high and ``result_ready`` low
   * - 0x020
     - DEBUG_ADDRESS
     - RW
     - core-bound write, APB read
     - 0
     - bits 7:0 word, bits 10:8 macro index. A write starts a debug read and
       completes when the word has been read
   * - 0x024
     - DEBUG_DATA
     - RO
     - core-bound read
     - 0
     - the word of the last debug read
   * - 0x028
     - FETCH_CYCLES
     - RO
     - core-bound read
     - 0
     - latency of the last debug read in ``core_clk`` cycles

The core counters and the debug results are cleared by ``core_rst_n`` alone.
CONTROL and DEBUG_ADDRESS as read are the APB copies.

Configuration after a reset
---------------------------

After ``apb_presetn`` ends, CONTROL reads its default, and the APB side sends
it to the core before it starts any core-bound access. Until the core takes
that transfer it keeps the configuration it last received, also while
``apb_presetn`` is low. After
``core_rst_n`` ends, the core runs on the default, and the APB side sends the
CONTROL value it holds as soon as it sees the core out of reset. STATUS bit 5
is set by ``apb_presetn`` and when the APB side sees ``core_rst_n``, at the
second or third ``apb_pclk`` edge after it falls. It stays high through the
reset and clears when the transfer completes.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write of CONTROL while the loader reads ACCEPT
     - the loader sees the new value from the cycle after the core side
       takes the write. A frame in progress is always finished
   * - two APB accesses
     - APB3 allows one at a time, so none meet
   * - debug read and a stage or the loader on one macro
     - the debug read takes the macro's port for one cycle and the other
       access waits a cycle. The word read is the stored value in that
       cycle, so a word that a stage is writing may read old or new. The
       order is free
   * - loader and a buffer hand-over
     - the loader writes only a buffer whose full flag is clear, and stage A
       reads only one whose flag is set. The flag is set by the loader's last
       write and cleared by stage A after its last read, so the two never
       share a buffer
   * - stage A and stage B on a lane
     - one owner per accumulation; stage B first between accumulations
   * - ``result_ready`` falls in the cycle a beat is offered
     - the beat stays on the port until it moves, and the next beat waits in
       the second entry of the result buffer
