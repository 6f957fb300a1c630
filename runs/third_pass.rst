Third pass: synthesis without recoding, closure stages
======================================================

This record covers run ``rtltest`` (the sign-off's comparison with the RTL on a
synthesized netlist), run ``flat9`` (a full run from a clean build folder with
the fixes that run ``flat8``'s sign-off asked for), and the closure stages on
its routed database: ``flat9r`` (reroute) and ``flat9e``, ``flat9f`` and ``flat9g`` (three ECO rounds). The RTL is the
frozen one (commit ad93de6). Runs ``flat9`` to ``flat9g`` ran at 14 threads
(placement to routing) and 4 to 6 threads (closure stages) on commits 455b6d4
and b6e6fc6 and the working tree that became the commit of this record.

Run rtltest: the comparison with the RTL
----------------------------------------

Run ``flat8``'s sign-off found 2,416 registers whose next states differed from
the RTL, after flat synthesis had recoded the state machines. Synthesis now runs
``synth -nofsm``. The sign-off's rtl check, run alone on run ``flat9``'s
synthesized database (``signoff run --only rtl`` with ``1_synth.odb`` as the
final netlist), then named 55 registers of the RTL without a partner and said::

   note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

They are copies of sign bits in the fetch's write data and pipeline and in the
solver's commands, bits of the lanes' partial-product rows and one bit of the
reciprocal's seed. Listed under ``[[retimed]]``, the check passed (7 of 8 items;
the eighth was the pending row, then removed), and it passed on run ``flat9``'s
routed netlist in the whole sign-off.

Run flat9
---------

Changes against run ``flat8``, each from one of its sign-off misses:

* Scan chain ends: each core chain begins and ends on a flop without a clock
  gate (``flow/scan_stitch.tcl``; 13 ends moved). Run ``flat8`` had six chain
  ends behind the lanes' clock gates, up to 1.53 ns after the mean arrival.
* Clock sinks on trunk nets move to the nearest leaf buffer of their tree
  (``flow/clock_sinks.tcl``; one moved on this run, 33 far sinks moved between
  leaves).
* After the antenna diodes of the global-route stage, ``repair_design`` and
  ``repair_timing`` run again (``flow/post_global_route.tcl``). The first two
  attempts stopped with EST-0104 (inconsistent parasitics state): the estimator
  records every net that the diodes change, and only an estimate from placement
  clears that record, so each repair now follows an estimate from placement and
  then one from the global routes.
* Setup margin 0.30 ns (was 0.20), four rounds of antenna repair in detailed
  routing (was two).

Flow figures (slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement (timing-driven, 25 minutes at 14 threads)
     - WNS -0.47 ns, TNS -25.0 ns (ideal clocks, placement parasitics)
   * - clock tree and repair
     - setup +0.178 ns, hold +0.150 ns; 799 hold buffers
   * - global route
     - 206 gcell edges over after five extra iterations (run ``flat8``: 181)
   * - repair on global-route parasitics
     - setup +0.308 ns; then 19,679 diodes in five rounds, 5 nets left
   * - repair after the diodes
     - 284 slew and 20 capacitance misses (at the 30% and 20% margins)
       repaired with 92 buffers and 220 resizes; 23 setup endpoints repaired;
       setup +0.24 ns, hold +0.15 ns, no slew or capacitance miss
   * - detailed routing (17 minutes, 30 iterations)
     - 13 markers, all on ``net14385``, which the global router had sent
       across ``g_bank[6]`` on met2 through the obstruction over the macro;
       after four rounds of antenna repair 26 markers on the same net and one
       antenna net

Its sign-off (``signoff run signoff/mfu.toml -D variant=flat9 --record -j
12``, 27 minutes)::

   SIGNOFF FAIL mfu (not signed off): 24 passed; failed: ir, clocks; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

* clocks passed: the fail is only "nothing fails under the pending row
  mfu:clocks: remove the row". Port skew 0.41 ns, clock-pin slew 145.7 ps at the
  typical corner, latency 4.52 ns.
* ir stopped on the committed feed points, which came from run ``flat``'s
  floorplan: the die is now 2,752.35 x 1,720.22 um (``-nofsm`` changed the
  synthesized area a little, and the floorplan follows it at 46%).
  ``make power-sources`` wrote them again from this run's floorplan, and ir
  then passed alone: 0.35% (6.36 mV).
* electrical: 3 slew pins (worst ``scan_out[7]`` 1.581 ns) and 1 capacitance
  pin (``_074249_/Y`` 45.71 fF for 43.04), from 745 and 25 on run ``flat8``.
* slack: -0.0636 ns on 9 of 26,110 endpoints, from the lanes' queue heads to
  ``u_fetch.macro_data`` (about 11 ns of logic after the clock).
* antenna: ``net16112`` on met3 into ``g_bank[2].u_bank.u_macro/addr0[3]``,
  side-area ratio 12,968 against 10,277.
* routing, LVS, DRC (the kit's deck) and rtl passed. The router's 26 markers on
  ``net14385`` are against the project's own met2 obstruction over the macro and
  the macro's LEF shapes, which the layout's DRC and LVS did not find.

The project's own scripts on the final layout: floorplan check, scan shift
simulation, four-state check and the feed-point script all exited 0.

Run flat9r: reroute
-------------------

``make reroute FLOW_VARIANT=flat9r ECO_FROM=flat9`` (``flow/reroute.tcl``):
the two nets of the router's and the antenna reports lost their wires (the
antenna net its diodes too), were routed again globally and in detail with every
other wire kept, and had one round of the router's antenna repair. Detailed
routing ended at 0 markers. The antenna repair put 11 diodes on ``net16112``,
which still broke its rule (8,538 against 5,582 at sign-off). A first attempt
with two rounds of repair crashed in the second (signal 11 in
``RepairAntennas::setDiodeLoc``); the stage now runs one. Its sign-off matched
run ``flat9`` on slack and electrical.

Run flat9e: ECO
---------------

``make eco FLOW_VARIANT=flat9e ECO_FROM=flat9r`` with sign-off's parasitics of
run ``flat9`` (``MFU_ECO_SPEF_SLOW`` and ``_FAST``) and a setup margin of
0.15 ns. The ECO read setup -0.06 ns and TNS -0.26 ns before repair, as sign-off
had; the flow's own extraction had read +0.20 ns on the same layout (a trial
with ``MFU_ECO_REPAIR_ONLY``). It put a buffer beside the SRAM pin of the
antenna net, repaired 2 slew misses, 10 resizes for setup (+0.017 ns by its
count) and 40 hold buffers, and rerouted 113 nets. Detailed routing began at
396 markers and ended at 0, with no antenna violation; the flow's extraction
read setup +0.34 ns and hold +0.12 ns afterwards. Run ``flat8e``'s ECO had also
destroyed the wires of every net with a corner into an extended end point (907),
and began detailed routing at 805,966 violations; this one no longer does. The
ECO on run ``flat6``, before that step existed, stopped with DRT-1010; its cause
was not found, and the error did not occur here.

Its sign-off (``-D variant=flat9e --record -j 8``)::

   SIGNOFF FAIL mfu (not signed off): 26 passed; failed: antenna, slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Antenna and slack failed only on their pending rows ("nothing fails under the
pending row"): setup +0.038 ns and hold +0.118 ns. Electrical kept one pin:
``scan_out[7]``, 1.581 ns of slew against 1.5, driven by the chain-end buffer
beside chain 7's last flop, 1,819 um from the port on the south edge. Scan
stitching picks each chain's last flop near the chain's own end, not near its
port; the repair had left that net.

Run flat9f: second ECO round
----------------------------

The ECO now puts a buffer halfway along any output port's net whose driver lies
over 1,000 um from the port (``MFU_ECO_PORT_REACH``). On run ``flat9e`` (its
sign-off's parasitics, margin 0.15 ns) that took 13 nets: ``scan_out[5]``,
``[6]``, ``[7]`` and ``[9]`` and nine telemetry outputs. Detailed routing ended at
0 markers; the router's antenna repair left one net. Sign-off, stopped by hand
after the timing and antenna groups: electrical and slack passed, and the antenna
check named that net, ``mfu_port_net_818697`` on met3 into the new buffer's
input (3,449 against 3,130).

Run flat9g: third ECO round
---------------------------

The ECO now also resizes a buffer whose input breaks an antenna rule to
``buf_16``, whose larger gate lowers the ratio, and uses ``buf_8`` for the
halfway buffers. On run ``flat9f`` it resized that buffer, added two more halfway
buffers (``scan_out[7]`` and ``[9]``, whose first halfway buffers stood 1,004
and 1,050 um from their ports after legalization), found no setup miss at the 0.15 ns margin and one hold
endpoint, and rerouted 8 nets. Detailed routing and the router's antenna check
ended at 0.

Its sign-off (``signoff run signoff/mfu.toml -D variant=flat9g --record -j 14``,
signoff 1.6d, 29 minutes), with the pending rows for slack, electrical and
antenna removed beforehand::

   PASS  antenna      1 of 1 items passed, 188 s
   PASS  electrical   19 of 19 items passed, 398 s
   PASS  slack        45 of 45 items passed, 404 s
   PASS  clocks       22 of 22 items passed, 619 s
   PASS  rtl          7 of 7 items passed, 864 s
   PASS  lvs          10 of 10 items passed, 934 s
   PASS  drc          3 of 3 items passed, 1687 s
   SIGNOFF PASS mfu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rtl check noted that 1,679 of 33,952 compare points rest on 20,000 random
cycles rather than a proof, all behind the ``[[retimed]]`` registers.

Worst path of each mode, corner and kind, from the sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, ss 1.60 V 100 C
     - +0.163 ns, ``u_fetch.debug_stage[0]`` to
       ``g_lane[2].u_lane.files[1][118]``
     - +0.479 ns, ``u_apb_reset.second_stage`` to
       ``u_apb_registers.apb_pready`` (asynchronous group)
   * - func, tt 1.80 V 25 C
     - +3.309 ns, ``result_ready`` to ``u_solver.result_data[12]``
     - +0.201 ns, ``g_lane[5].u_lane.tail[1]`` to
       ``g_lane[5].u_lane.queue[0][10]``
   * - func, ff 1.95 V -40 C
     - +4.151 ns, ``g_bank[4].u_bank.u_macro`` to
       ``g_bank[4].u_bank.read_data[20]``
     - +0.118 ns, ``scan_in[2]`` to ``u_fetch.macro_data[130]``
   * - shift, ss
     - +5.524 ns, ``u_apb_registers.request_address[5]`` to
       ``u_core_registers.response_data[14]`` (maximum delay)
     - +0.487 ns, ``scan_in[2]`` to ``u_fetch.macro_data[130]``
   * - shift, tt
     - +9.040 ns, same pair, ``response_data[22]``
     - +0.201 ns, as in func
   * - shift, ff
     - +10.397 ns, same pair, ``response_data[22]``
     - +0.118 ns, ``scan_in[2]`` to ``u_fetch.macro_data[130]``

Other figures: port skew 0.44 ns (``core_clk``, slow corner, limit 0.5),
clock-pin slew 145.7 ps at the typical corner (limit 150), power 131.6 mW,
static IR drop 0.35% (6.36 mV), 107,918 placed cells, 0.842 mm2 of standard
cells, 4.97 m of wire. Mean clock arrival at the port registers: ``core_clk``
4.53, 2.50 and 1.63 ns, ``apb_pclk`` 0.86, 0.49 and 0.33 ns, ``tlm_clk`` 3.19,
1.75 and 1.12 ns (slow, typical, fast).

The project's own scripts on run ``flat9g``'s final layout and netlist (run by
their commands, since ``make`` would have placed run ``flat9`` again after the
stitching script's message ids changed): floorplan check 0 failures (starting
utilization 46.09%, die 2,752.3 x 1,720.2 um, 10 chains, 129 telemetry bits);
scan shift PASS, 10,592 flops in 10 chains of 1,282 (chains 0 to 2), 1,281
(3 to 7), 83 and 258; four-state check PASS.

``make closure`` now runs the reroute and three ECO rounds in this order, each
round with every rule; that sequence was not run from a clean build here.
