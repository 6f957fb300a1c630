Fourth pass: fixed outline and the rebuild from a clean checkout
================================================================

This record covers the closure sequence run on run ``flat9`` with every ECO
rule (``flat9_reroute`` to ``flat9_eco3``), the outline fixed as numbers, and
``make signoff`` from a fresh clone with an empty build folder (variant
``base`` and its closure stages ``base_reroute`` to ``base_eco4``). The RTL is
the frozen one (commit ad93de6). signoff 1.6d.

Closure on run flat9 with every rule
------------------------------------

``make closure CLOSURE_ONLY=1 FLOW_VARIANT=flat9 NUM_CORES=6`` ran the
reroute and three ECO rounds on run ``flat9``'s routed database, each round on
sign-off's parasitics of the layout before it, with the output-port and
buffer-resize rules from the first round (runs ``flat9e`` to ``flat9g`` had
gained them one round at a time). It took 80 minutes.

.. list-table::
   :header-rows: 1

   * - round
     - sign-off's parasitics before repair
     - repair
     - detailed routing
   * - ``flat9_reroute``
     - (the router's reports)
     - 2 nets rerouted, one antenna net left
     - 0 markers
   * - ``flat9_eco1``
     - setup -0.06 ns, hold +0.11 ns
     - 2 slew misses, 10 resizes, 40 hold buffers
     - 0 markers, 0 antenna nets
   * - ``flat9_eco2``
     - setup +0.07 ns, hold +0.15 ns
     - 3 hold buffers, halfway buffers
     - 0 markers
   * - ``flat9_eco3``
     - setup +0.14 ns, hold +0.15 ns
     - nothing at hold; setup under the 0.15 ns margin left
     - 0 markers

``signoff run signoff/mfu.toml -j 6 -D variant=flat9_eco3`` ended in
``SIGNOFF PASS mfu: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, with setup +0.128 ns, hold +0.118 ns, port skew 0.47 ns and clock-pin
slew 145.7 ps.

Outline fixed as numbers
------------------------

``flow/config.mk`` now gives ``DIE_AREA = 0 0 2753.56 1720.975`` and
``CORE_AREA = 16 10 2737.56 1710.975`` in place of the utilization, aspect
ratio and margins. ``initialize_floorplan`` snaps the core to 16.1, 10.88,
2,737.46, 1,710.88 um (625 rows), the freeze's core of 2,721.36 x 1,700.00 um.
``scripts/check_floorplan.py`` holds the settings and the die to the frozen
outline and the starting utilization to 46% within 0.5 points. Seen failing:
on run ``flat9``'s placed database it reported ``FAIL die [0.0, 0.0, 2752.35,
1720.22] um, not the frozen outline``, and ``make check-floorplan-fails`` feeds
it ``tests/cases/floorplan_wrong_outline.mk`` (a 2,880 x 1,800 um die). On the
rebuild it read 45.99% and 0 failures. ``make power-sources`` wrote the feed
points again from the new floorplan (126 on VSS and 124 on VDD).

The rebuild: make signoff from a clean checkout
-----------------------------------------------

A fresh clone, with ``build/`` linked to an empty folder, ran ``make signoff
NUM_CORES=8``. It was started three times, each time after a fix to a closure
stage. The flow stages ran once (commit d7ae23d); the later starts found them
up to date by their inputs' hashes and went on from the reroute.

#. The reroute stage stopped with ``invoked "return" outside of a proc``: the
   routed design had no router marker and no antenna fault, and the branch for
   that case had never run. It now writes the database unchanged, with its
   antenna report (commit 2ace227).
#. The first ECO round stopped in detailed routing::

      [ERROR DRT-1231] Pin u_core_registers.model_interval\[10\]$_DFFE_PN0P_/RESET_B does not have access point

   on a reset net that the repair had not touched. The ECO now reads the router's
   log, takes the wires off the nets of the pins it names and routes again, at
   most three times (commit 9b146cc). On the third start the retry routed that
   net, ``fanout_core_reset_n_0_136``, and the round ended at 0 markers.
#. The third start ran through the three ECO rounds and the whole sign-off.

Flow figures of the rebuild (slow corner for setup, fast for hold, ``make
timing``):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 79,399 cells, as run ``flat9``
   * - placement (timing-driven, 31 minutes at 8 threads)
     - WNS -0.70 ns, TNS -1.37 ns on two endpoints
       (``u_accumulator.column_saturation[1]`` and ``[0]``, ideal clocks);
       an ``a21oi_1`` drove 43 fF with 1.2 ns of delay, which timing repair
       after the tree resizes
   * - clock tree and repair
     - setup +0.229 ns, hold +0.158 ns; 1,010 hold buffers
   * - global route (10 minutes)
     - 193 gcell edges over after five extra iterations (run ``flat9``: 206);
       setup +0.30 ns, hold +0.15 ns (flow's report)
   * - detailed routing (46 minutes)
     - 0 markers, 0 antenna nets, 4.92 m of wire, 714,026 vias
   * - reroute
     - nothing to reroute
   * - ECO round 1
     - before: setup -0.21 ns on sign-off's parasitics; 4 halfway buffers on
       ``scan_out[5]``, ``[6]``, ``[7]`` and ``[9]``, 10 resizes, 52 hold
       buffers, 137 nets rerouted; 0 markers after the DRT-1231 retry
   * - ECO round 2
     - before: setup +0.16 ns, hold +0.15 ns; 2 halfway buffers, 4 nets
       rerouted, 0 markers
   * - ECO round 3
     - before: setup +0.16 ns, hold +0.15 ns; nothing changed

The placed figure misses the placed-timing target of -0.625 ns (5% of the period) by
0.075 ns on two endpoints, where run ``flat9`` read -0.47 ns; the flow repairs
timing only after the tree, and met setup there.

Its sign-off (``signoff run signoff/mfu.toml -D variant=base_eco3``, inside
``make signoff``, 32 minutes)::

   FAIL  electrical   17 of 19 items passed, 335 s
           fail slew/func/ss_100C_1v60: 42 pins over; worst ANTENNA_1508/DIODE 1.522 ns (at most 1.5), ANTENNA_11071/DIODE 1.522 ns (at most 1.5)
   FAIL  clocks       20 of 22 items passed, 513 s
           fail slew/func/tt_025C_1v80: 151.61 ps (at most 150), u_fetch.macro_data[190]$_DFFE_PN0P_/CLK; 15 of 10598 pins over
   FAIL  record       22 of 23 items passed, 0 s
           fail excepted_endpoints: 7454, recorded as 7458 (within 0.02)
   SIGNOFF FAIL mfu (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.164 ns, hold +0.151 ns, port skew 0.33 ns, IR drop 0.356% (6.41 mV)
at 131.8 mW, DRC, LVS, routing and antenna passed. The project's own scripts
passed on the same layout: floorplan check 0 failures, scan shift 10,592 flops
in 10 chains, four-state check.

* electrical: one net, ``net16615``, a ``buf_4`` placement repeater driving
  723 um of wire, another ``buf_4`` and 41 antenna diodes. Every ECO round's
  ``repair_design`` had counted it (``RSZ-0034 Found 1 slew violations``) and
  changed nothing: with sign-off's SPEF loaded it reads the nets it works on by
  wire load (EST-0027).
* clocks: two register leaf nets of ``core_clk`` also carry SRAM clock pins
  (``g_bank[5]`` on one, ``g_bank[6]`` and ``g_bank[7]`` on the other), 400 to
  800 um from the leaf buffer, so that the leaf's ``clkbuf_16`` drives the long
  wires to the macros and the edge at the fetch's ``macro_data`` registers
  slows to 0.244 ns at the slow corner. Run ``flat9g`` had 145.7 ps.
* record: the count of excepted endpoints differs from the committed record of
  run ``flat9g``; it follows the layout, and the signed-off run is recorded
  with ``--record``.

ECO round 4: two rules from those misses
----------------------------------------

``flow/eco.tcl`` gained two rules:

* Clock pins: on each net that carries an SRAM clock pin, where a register's
  clock pin reads over 0.225 ns of slew at the slow corner (about 140 ps at the
  typical one, from the ratio of 1.6 read on this layout), each SRAM clock pin
  gets a ``clkbuf_16`` beside the leaf buffer, which then drives only that
  buffer's input and its registers.
* Slew: after ``repair_design``, the driver of each pin still over its limit is
  taken one drive strength up.

``make eco FLOW_VARIANT=base_eco4 ECO_FROM=base_eco3 NUM_CORES=8`` on
sign-off's parasitics of ``base_eco3`` buffered the three SRAM clock pins
(register clock slew 0.244 and 0.241 ns), resized ``place16616`` from
``buf_4`` to ``buf_6``, inserted 9 hold buffers and rerouted 25 nets.
``make closure`` now runs four rounds, and ``signoff/mfu.toml`` judges
``base_eco4`` by default. The rebuild's rounds 1 to 3 ran before these rules
existed; a rebuild from now on applies them from round 1. That sequence was
not run here.

Its sign-off (``signoff run signoff/mfu.toml -j 14 -D variant=base_eco4
--record``, 38 minutes)::

   PASS  antenna      1 of 1 items passed, 152 s
   PASS  electrical   19 of 19 items passed, 314 s
   PASS  slack        45 of 45 items passed, 318 s
   PASS  clocks       22 of 22 items passed, 571 s
   PASS  rtl          7 of 7 items passed, 918 s
   PASS  lvs          10 of 10 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1689 s
   SIGNOFF PASS mfu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``base_eco3``
     - ``base_eco4``
   * - setup, func, ss
     - +0.164 ns
     - +0.164 ns
   * - hold, func, ff
     - +0.151 ns
     - +0.141 ns
   * - clock-pin slew, tt (at most 150 ps)
     - 151.6 ps, 15 pins over
     - 135.0 ps
   * - worst signal slew, ss (at most 1.5 ns)
     - 1.522 ns, one net
     - under the limit
   * - port skew, ``core_clk``, ss (at most 0.5 ns)
     - 0.33 ns
     - 0.25 ns
   * - mean arrival at the ``core_clk`` port registers, ss
     - not read
     - 4.72 ns
   * - power, IR drop
     - 131.8 mW, 0.356%
     - 131.9 mW, 0.356%
   * - placed cells, standard-cell area
     - 109,505, 0.846 mm2
     - 109,517, 0.846 mm2

Setup at the typical and fast corners is +3.29 and +4.14 ns, shift mode +6.07
ns at the slow corner. The project's own scripts on ``base_eco4``: floorplan
check 0 failures (starting utilization 45.99%, die 2,753.6 x 1,721.0 um), scan
shift PASS with 10,592 flops in 10 chains (1,282, 1,282, 1,282, 1,281 x 5, 83
and 258), four-state check PASS. ``make views VIEWS_VARIANT=base_eco4`` wrote
the hand-off views (``doc/integration.rst``).

Not run: ``make signoff`` from a clean checkout with the four-round closure and
the two new rules, so the sequence that ``make closure`` now holds is known
only from its parts (rounds 1 to 3 of the rebuild with the earlier rules, round
4 with the new ones).
