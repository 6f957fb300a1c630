Moreton-MFU design review
=========================

Findings R1 to R9 are the review findings that came with the architecture
plan, each with the failing case that shows it. Cases C1 to C5 were raised
against the specification once it was written. Findings L1 to L8 were raised
against the routed layout of the rebuild from a clean checkout. Every fix below is part of the
specification or the interface document, and each row names the testbench run
or the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one read-data register per macro pair, stage A's three pairs give
       three words a cycle, while eight lanes whose two operands both change
       need six. Stage A's multiply-accumulates then take at least 1,535
       cycles against the 1,400 budget.
     - serious
     - One read-data register per macro, so the crossbar sees eight words a
       cycle, and an operand file in every lane, so that a transform or force
       vector is read once per joint and reused while the other operand is
       broadcast.
     - ``runs/cycle_model.rst`` (port accesses and cycles per model at 6 to
       10 lanes), ``test=workload`` (``FIGURE model_cycles``). The budget is
       met at 6 lanes (1,772 of 1,800 cycles) and missed at 8 (1,481 of
       1,400), where the single port of the macro that holds the mass
       matrix and stage A's command issue bind, as the cycle model shows
   * - R2
     - Composites stored as 21 entries of a 6x6 make a 16-joint model need 520
       words of a 512-word column buffer (516 at 15 joints). The 12-joint
       benchmark fits and would not show it.
     - serious
     - Inertias and composites in the ten-parameter form, transformed from the
       rotation and translation directly. The column buffer's map holds a
       16-joint model and both stages' scratch areas in 512 words.
     - ``test=random`` (15 and 16 joints, chains and branched trees), the
       model's memory-map check
   * - R3
     - The reciprocal's shift was never applied, because write-back rounded
       at one fixed place. A light distal link with a pivot near 2^-8 of full
       scale gave factor entries 2^8 too small, or saturated without a flag.
     - serious
     - A result shift in every lane operation, a variable 24-bit window at
       write-back with saturation and a flag, and the mantissa and shift
       stored together in one word.
     - ``test=pivots`` (bit-exact against the model), ``runs/accuracy.rst``
   * - R4
     - With ``result_ready`` held low, four knot points become live, but the
       plan kept three parent tables, so the walker of an older knot point
       read a newer model's parents.
     - serious
     - One parent table per buffer, four in all, with stage A copying the
       table and ``tau`` into its column buffer.
     - ``test=backpressure``
   * - R5
     - Stage B took a lane by priority in the middle of stage A's
       accumulation, cleared the partial sum, and stage A's remaining terms
       were added to stage B's product, with no flag.
     - serious
     - A lane is granted to one stage from the first term of an accumulation
       to its write-back. Stage B's priority applies only between
       accumulations.
     - ``test=workload``, ``test=random``, the assertion in
       ``mfu_lane_arbiter``, ``runs/cycle_model.rst`` (the waits)
   * - R6
     - Fetch latency counted on ``apb_pclk`` could neither show 4 nor reveal a
       fetch of 5 or 6. A core reset with a debug read pending hung APB3 until
       ``apb_presetn``, or returned stale data.
     - serious
     - The latency is counted on ``core_clk`` in ``mfu_operand_fetch`` and
       read as FETCH_CYCLES. The APB side sees a synchronized core reset and
       answers core-bound accesses, a pending one included, with
       ``apb_pslverr``. The minimum ``core_rst_n`` length covers the APB
       synchronizer.
     - ``test=debug`` (``FIGURE fetch_cycles``, core reset with a read
       pending and in each cycle of the handshake)
   * - R7
     - One sticky saturation flag served two knot points in flight, so a
       saturation in one marked the other's status word.
     - minor
     - Saturation and pivot flags per column buffer, set by the destination of
       each operation and cleared when the buffer returns to stage A. The APB
       bits are their OR.
     - ``test=saturation``
   * - R8
     - The telemetry reset synchronizer fitted on no scan chain, and a beat in
       the first cycles after ``tlm_rst_n`` rose passed or was dropped
       depending on phase.
     - minor
     - The flops of all three reset synchronizers stay off the chains, since
       ``test_mode`` bypasses them. Beats at the first two ``tlm_clk`` edges
       after the release are dropped, and from the third on every beat
       passes.
     - the scan check, ``test=telemetry``
   * - R9
     - The plan applied the 1.6:1 ratio to the core, and equal 10 um margins
       then made the die 1.593:1.
     - minor
     - The west and east margins are 1.6 times the north and south margins,
       and the die is the outline that the goals judge.
     - the die aspect goal of the sign-off limits, the floorplan check
   * - C1
     - Stage B could overwrite lane operand-file words that stage A still
       relied on between its accumulations.
     - serious
     - Every lane has eight operand-file words for each stage, written only by
       that stage.
     - ``test=workload``, ``test=random`` (stages overlapped, bit-exact)
   * - C2
     - With ``result_ready`` registered before use, a beat offered in the
       cycle that ``result_ready`` fell was lost or sent twice.
     - serious
     - ``result_ready`` steers a two-entry result buffer directly, while
       ``result_valid``, the result data and ``model_ready`` stay registered.
     - ``test=backpressure``, ``test=random`` (gaps in ``result_ready``)
   * - C3
     - The status-only frame of a bad model had no storage and no place in
       the result order.
     - serious
     - A bad frame takes an input buffer marked with its error and passes
       through stage A and stage B in turn, so results leave in model order
       and bad frames apply back-pressure.
     - ``test=malformed``
   * - C4
     - A reset of one domain could change handshake data while the other
       domain sampled it.
     - serious
     - Data that crosses is held in registers without reset, loaded only
       while that handshake is idle and their own domain is out of reset.
       Only the request and acknowledge state is reset.
     - ``test=resets`` (resets in each cycle of a transfer), ``test=debug``,
       ``test=config`` (``apb_presetn`` in 2 ns steps across three
       core-bound accesses with ACCEPT low and a frame offered)
   * - C5
     - After a reset of one domain alone, CONTROL on the APB side and the
       configuration in the core disagreed.
     - minor
     - The APB side resends CONTROL after either reset ends. Until then the
       core keeps its last configuration after an APB reset and runs on the
       default after a core reset, and STATUS bit 5 is high.
     - ``test=config``
   * - L1
     - The tree builder hung the SRAMs' ``clk0`` pins on register leaf nets
       400 to 800 um away; on the rebuild's ``base_eco3`` 15 register clock
       pins on those nets read 151.6 ps against the 150 ps limit, and the
       macros were clocked -0.27 to +0.55 ns from their read-data registers
       at ss (``base_eco4``).
     - medium
     - Each macro's clock pin on a ``clkbuf_16`` of its own beside the pin,
       driven from the input of its read-data clock gate. Judged at the clock
       tree on a copy of run ``base``: every macro 0.66 to 0.85 ns ahead of
       its read-data registers at ss, 0.22 to 0.29 ns at ff, so the spread
       shrank but the offset was not balanced out. Not yet in a clean run, so
       the signed-off layout keeps the leaf rule and the ECO's buffer for
       pins on slow leaves.
     - ``runs/fifth_pass.rst`` (per-macro arrivals, ``scripts/report_clocks.tcl``),
       branch ``scan-order-macro-clocks``
   * - L2
     - Each scan chain, a stripe from west to east, ended near its own last
       flop, 250 to 2,235 um from its port, and every rebuild needed halfway
       buffers on four to six port nets.
     - minor
     - Chains in wedges around their pins, out and back, ending on the
       ungated flops nearest to the pins. Re-stitched on run ``base``'s
       placement, no port net is over 491 um. Not yet in a clean run; the
       floorplan and scan check reports every chain's port nets.
     - ``make check-floorplan`` (port-net lines), ``runs/fifth_pass.rst``
   * - L3
     - ``scan_en`` was a constant in both sign-off modes, so its tree of
       about 10,900 enables was timed in no mode.
     - medium
     - Shift mode times ``scan_en`` against each shift clock with its 20 ns
       budget and no case analysis. Its hold across clocks is false, and the
       core and APB crossing limits start from registers, so that they do
       not cut its budget.
     - sign-off, shift mode (``runs/fifth_pass.rst``: setup +21.4 ns, hold
       +0.24 ns at ff on ``base_eco4``)
   * - L4
     - The README's setup and hold figures did not say that paths through the
       SRAMs rest on the macro's typical-only view with a 10% derate.
     - minor
     - Marked as estimates in the README, as in the integration notes.
     - README targets table
   * - L5
     - The integration notes gave no share of the 3% IR limit for the block.
     - minor
     - The block's share of each rail, its measured drop and the chip's
       part are stated.
     - integration notes, power
   * - L6
     - Sign-off counts 7,454 excepted endpoints under 10 exceptions, and no
       document listed them.
     - minor
     - A constraints section in the specification lists each exception, its
       reason and its endpoints by mode.
     - specification, constraints
   * - L7
     - Mutant 102 lets the column builder leave its wait for a first term
       still in its command register, before a batch and before it reports
       done. Every stream that can hold that term was worked through. Before
       done only the composite copy of joint 1 could, and it always takes the
       inertia port before the builder's first term of joint 1, so done never
       comes early. Before a batch the early exit can put the next batch on
       the one column lane instead of four, for trees with more than one joint
       on the base. That moved result frames up to 11 cycles earlier and
       changed no result or flag.
     - minor
     - None in the RTL. The specification gives no per-model latency, so no
       bench check can see the change. The wait stays because it guards stage
       A's hand-over, and the mutant stays a survivor.
     - ``runs/mutants.rst`` (survivor 102), ``test=random`` (the mutant
       passes bit-exact), ``test=workload`` (no cycle changes)
   * - L8
     - The rebuild's placement read -0.70 ns on two ``column_saturation``
       endpoints (an ``a21oi_1`` driving 43 fF), over the 5% target of
       -0.625 ns, with ideal clocks.
     - minor
     - None yet. Met after the tree (+0.229 ns) and at sign-off; listed with
       its figure.
     - ``runs/fourth_pass.rst``
