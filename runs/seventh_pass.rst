Seventh pass: release 1.2
=========================

Release 1.2 mends two RTL faults and the mode that the delivered SDC takes
without ``MFU_MODE``, and lays the block out again from synthesis. The run is
one ``make signoff NUM_CORES=10`` on a fresh clone of commit 01710b2 with
``build/`` linked to an empty folder. The flow's stages ran once. The closure
stopped four times, three times on the tool and once on a fault of a new
closure script. After each stop a commit changed only the closure scripts
(6fa7a43, b9fcc02, b928285, 91766fc), and the stopped stage ran again in the
same clone on the same database. Rounds 2 to 4 and the sign-off ran as ``make
signoff`` runs them, from a script in the clone's work folder. A sign-off of
round 1's layout found the clock faults that round 4 repairs (commit 84bb388,
pulled into the clone before round 4 began). signoff 1.6d.

Faults
------

An APB reset during a core-bound access could change the core's
configuration. While the APB domain is in reset, ``launch_configuration`` in
``mfu_apb_registers`` was high at every ``apb_pclk`` edge (the request, the
synchronized acknowledge and the synchronized core reset are all 0, and
``configuration_pending`` is 1), so ``request_write``, ``request_address`` and
``request_data``, which have no reset, took the CONTROL default. A reset that
fell after the core's first request synchronizer flop had taken the request
still let the core start the access a cycle later, on those values. With
ACCEPT at 0 and a frame offered, ``model_ready`` rose while ``apb_presetn``
was low. The held registers now load only while ``reset_n`` of their own
domain is high. ``response_data`` on the core side loads only at
``access_start``, which is low in core reset, so it had no such fault.

STATUS bit 4 cleared when stage B released the bad frame's column buffer,
since ``mfu.sv`` qualified each buffer's error mark with ``column_full``. The
saturation and pivot levels had no such term. The level is now the OR of the
marks, which stand until stage A takes the buffer again.

``flow/mfu.sdc`` took the flow's own mode when ``MFU_MODE`` was unset, as a
chip reads the delivered copy. That mode starts the crossing limits from
``all_registers -clock``, which on a one-view top match the view's instance,
and false-paths ``scan_en``. The file now takes ``func`` when ``MFU_MODE`` is
unset, ``flow/config.mk`` sets ``flow`` for the flow's stages, and the
read-back's abstract session reads the SDC with ``MFU_MODE`` unset.

.. list-table::
   :header-rows: 1

   * - check
     - RTL or SDC of commit 51a9389
     - release 1.2
   * - ``test=config``, ``apb_presetn`` in 2 ns steps across a read of
       MODEL_INTERVAL and writes of DEBUG_ADDRESS and CONTROL
     - 26 steps fail (8 of 102, 9 of 140, 9 of 102)
     - pass
   * - ``test=malformed``, STATUS at idle after a good and a one-beat n = 0
       frame
     - 0x00
     - 0x10, then 0x10 after one more good frame and 0x00 after two
   * - read-back of the delivered SDC with ``MFU_MODE`` unset
     - ``liberty/exceptions/abstract`` fails: 80 of 864 pin slacks of the
       view move, ``scan_out[8]`` by 11.708 ns
     - passes: all 864 pin slacks equal (``make views-read``)

The mutant check on the mended RTL (same draw) left one more survivor in
control logic, 91, which the held CONTROL default used to expose.
``test=config`` now also offers a frame between a core reset's release and the
resent CONTROL, and catches it (``runs/mutants.rst``).

The run
-------

Times are those of the clone's logs. The flow's stages ran once, at commit
01710b2. The closure's first attempts stopped twice on the tool, and each stop
was met by a change of the closure scripts, after which the stage ran again on
the same database.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
     - result
   * - synthesis, floorplan
     - 11:42
     - 3 min
     - 79,554 cells in the flow's report (79,546 by sign-off's count)
   * - global placement, resizing, detailed placement
     - 12:29
     - 47 min
     - 3,946,672 um after detailed placement; WNS -0.315 ns on one endpoint
       (``u_factorizer.reciprocal_pivot[9]`` to ``u_reciprocal.factor[1]``,
       func, ss, ideal clocks, ``CLOCKS=ideal make timing STAGE=3_place``)
   * - clock tree and repair
     - 12:31
     - 2 min
     - 704 hold buffers, setup +0.311 ns (flow's report)
   * - global route and repair
     - 12:46
     - 15 min
     - 280 gcell edges over (release 1.1: 195); setup +0.30 ns, hold
       +0.15 ns (flow's report)
   * - detailed route, fill, GDS
     - 13:34
     - 48 min
     - 0 violations, 5.03 m of wire
   * - reroute, first start (commit 01710b2)
     - 13:37
     - 3 min
     - stopped: DRT-1231 on the ``RESET_B`` pins of
       ``u_fetch.debug_data[30]`` and ``u_core_registers.debug_result[2]``
   * - reroute (commit 6fa7a43)
     - 14:04
     - 17 min
     - one antenna net routed again; DRT-1231 twice more, on three reset
       fanout nets, whose wires were taken off; 4 markers left
   * - ECO round 1, first start (commit 6fa7a43)
     - 14:31
     - 27 min
     - before: setup -0.23 ns on sign-off's parasitics; 4 halfway port
       buffers, 65 hold buffers, 149 nets rerouted, 0 markers; then
       ``repair_antennas`` crashed (signal 11) on 10 antenna violations
   * - ECO round 1 again (commit b9fcc02)
     - 14:44
     - 11 min
     - the same repair and routing; the antenna step, now in an OpenROAD
       process of its own, crashed the same way
   * - ECO round 1, antenna step (commit b928285)
     - 15:07
     - 11 min
     - 10 diodes, 0 antenna violations, 0 markers
   * - ECO round 2 (``base_eco2``)
     - 15:27
     - 20 min
     - before: setup +0.19 ns, hold +0.15 ns on sign-off's parasitics of
       round 1; 4 nets rerouted, 0 markers, 0 antenna violations
   * - ECO round 3 (``base_eco3``)
     - 15:48
     - 21 min
     - nothing to repair
   * - ECO round 4, first start (commit 84bb388)
     - 16:05
     - 17 min
     - the clock repair (below): two register clock pins on ``clkbuf_4``,
       bank 1's read-data tree on a ``clkdlybuf4s25_1``, 6 nets rerouted;
       the antenna step stopped on a diode name that round 1 had taken
   * - ECO round 4, antenna step (commit 91766fc)
     - 16:17
     - 12 min
     - one diode, on the ``tlm_clk`` branch net of a new clock pin buffer;
       0 markers, 0 antenna violations

Sign-off and the project's own scripts:

   SIGNOFF PASS mfu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The sign-off ran in the clone from 16:18 to 17:07 (48 min, beside other
runs), started at commit 91766fc. ``record`` needed the new netlist's 39,050
excepted endpoints (39,028 on release 1.1): ``signoff run ... --only
exceptions --record`` wrote them, committed as e10dd09, and that commit was
checked out in the clone before the whole run's record check, which then
passed 23 of 23 items. Setup +0.191 ns at ss (release 1.1: +0.196), hold
+0.143 ns at ff (+0.150) and +0.479 ns at ss (+0.504), clock-pin slew
135.5 ps (121.3), worst shift-mode port skew 1.102 ns against 1.5, IR drop
0.35% at 131.7 mW (0.357% at 131.95), 106,587 placed cells (109,884),
cell area 0.839 mm2 (0.847). ``clocks`` passes 22 of 22 items. The floorplan
check, the scan shift simulation and the four-state check pass on the
layout.

Clock repair
------------

A whole sign-off of round 1's layout (``base_eco1``, commit b928285) failed
``clocks`` and ``record`` and passed the 27 other items, DRC and LVS among
them::

   fail slew/func/tt_025C_1v80: 396.15 ps (at most 150), g_lane[2].u_lane.b0[13]$_DFF_P_/CLK; 2 of 10598 pins over
   fail port_skew/shift/ss_100C_1v60/core_clk: 1.618 ns (at most 1.5), g_bank[1].u_bank.read_data[22]$_DFF_P_/CLK at 2.713, mean 4.331; 32 of 10251 port registers over

The two slow clock pins, ``g_lane[2].u_lane.b0[13]`` and
``u_telemetry.out_data[3]``, hang on branch nets of their trees, which the
tree builder had left them on. The first sits 480 um from its branch buffer on
a net that reaches a leaf buffer 1,000 um away. In ``shift`` mode every scan
register is a port register, and the gated tree of bank 1's read-data
registers is short, so its 32 registers were clocked 1.618 ns ahead of the
mean. Rounds 2 and 3 repaired neither, since the ECO looked at clock slew only
on nets with an SRAM pin. Round 4 ran with the repair of commit 84bb388: a
``clkbuf_4`` beside each register whose clock pin reads over 0.225 ns at ss,
and a clock buffer at the root of a gated tree that lies more than 1.25 ns
ahead of the mean. On round 3's layout the repair put bank 1's tree on a
``clkdlybuf4s25_1``, which moved its registers from 2.862 to 3.371 ns against a
mean of 4.547 ns in the round's own timing, and the round's timing repair
found no setup or hold violation after it. The SRAM of bank 1 is now clocked
1.334 ns after its read-data registers at ss (``make clock-report``; the other
banks 0.174 to 0.499 ns), which sign-off's setup on those paths absorbs.

Layout
------

``runs/layout.png`` is run ``base_eco4`` of this pass, drawn by
``openroad -python -exit scripts/layout_picture.py ... cells`` with fill,
decap and tap cells left out: the eight SRAMs in two pairs at each corner
(blue), their pair channels (orange), the cells (green) and the pins (red).
The floorplan check on that layout reads 46.04% starting utilization, a die
of 2,753.6 x 1,721.0 um, 8 macros, 10 chains and 129 telemetry bits, with 0
failures, the scan shift simulation passes 10,592 flops in 10 chains, and the
four-state check passes.

Not checked
-----------

- A ``make signoff`` from a fresh clone of the release commit, which would
  apply the closure scripts of the later commits from round 1, was not run.
  This pass's layout comes from the run as resumed, stage by stage, above.
- ``make exception-endpoints`` was not run on this layout.
- The cause of the crash in ``repair_antennas`` inside OpenROAD was not
  looked for.
- The clock repair was judged by one round's own timing and by sign-off. The
  tree builder's settings that left the pins on branch nets were not
  changed.
