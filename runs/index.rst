Runs
====

Each row is one flow run of the full-size ``mfu``. Slack figures are the
flow's own report at the stage reached (slow corner for setup, fast for hold,
ideal clocks before the tree), not sign-off figures.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - ``base``
     - 8 lanes, commit 94cf24b
     - global placement
     - -923.6
     - -1.23e7
     - not reported
     - not run
     - not run
     - 0.63 (synthesis)
     - ``runs/first_placement.rst``
   * - ``ci``
     - 6 lanes, commit 48e240b
     - global placement
     - -807.5
     - -9.48e6
     - not reported
     - not run
     - not run
     - 0.82 (placed, scan flops included)
     - ``runs/first_placement.rst``

   * - ``base``
     - 6 lanes, commit b75ff42
     - global routing (failed, 81 overflows)
     - -0.70 (after the tree, flow's own mode)
     - -363 (flow's own mode)
     - met with 0.15 ns margin (flow)
     - 81
     - not run
     - 0.68 (synthesis)
     - ``runs/first_pass.rst``
   * - ``fix``
     - 6 lanes, commit ad93de6
     - clock tree
     - -0.17
     - -5.0
     - +0.14
     - not run here
     - not run
     - 0.68 (synthesis)
     - ``runs/first_pass.rst``
   * - ``flat``
     - 6 lanes, commit 3952fd2
     - global routing (stopped in antenna repair)
     - -0.42 (after the tree)
     - -3.2
     - +0.14
     - 79
     - not run
     - 0.60 (synthesis)
     - ``runs/first_pass.rst``
   * - ``flat2``
     - 6 lanes, commit f437d07 (from run ``flat``'s tree)
     - detailed routing (stopped in the third iteration)
     - 0.00 (global routing)
     - 0.00
     - -0.29 (slow corner)
     - 79
     - 41,672 after the second iteration
     - 0.60 (synthesis)
     - ``runs/first_pass.rst``
   * - ``flat3``
     - 6 lanes, commit 7817346 (from run ``flat``'s tree)
     - detailed routing (stopped in iteration 0)
     - -0.42 (after the tree)
     - -3.2
     - +0.14
     - 656 (five extra iterations)
     - open
     - 0.60 (synthesis)
     - ``runs/first_pass.rst``
   * - ``flat4``
     - 6 lanes, commit 7817346 (from run ``flat``'s tree)
     - detailed routing (733 after iteration 8; a rerun was stopped in iteration 2 to free its cores)
     - -0.42 (after the tree)
     - -3.2
     - +0.14
     - 5,113 (five extra iterations)
     - 733 after iteration 8
     - 0.60 (synthesis)
     - ``runs/first_pass.rst``
   * - ``flat5``
     - 6 lanes, commit 7f3b8f2 with density 0.40 and padding 1
     - clock tree
     - -0.86
     - -64
     - +0.14
     - not run
     - not run
     - 0.60 (synthesis)
     - ``runs/first_pass.rst``
   * - ``flat6``
     - 6 lanes, commit d7dde8b (from run ``flat5``'s placement)
     - GDS and a whole sign-off run
     - -0.888 (sign-off, routed)
     - -90.4 (sign-off)
     - +0.111 (sign-off, fast corner)
     - 1,568 (five extra iterations)
     - 461 after iteration 30 (router); 168 router markers and 405 DRC markers at sign-off
     - 0.833 (placed, sign-off)
     - ``runs/first_pass.rst``, ``runs/signoff_flat6.rst``
   * - ``flat6e``
     - ECO on run ``flat6`` (``make eco``)
     - stopped in detailed routing (DRT-1010)
     - -0.22 (flow's extraction, after repair)
     - -2.6
     - +0.15 (after repair)
     - not run
     - not run
     - not measured
     - ``runs/signoff_flat6.rst``
   * - ``flat7``
     - 6 lanes, commit df9e71c (from run ``flat6``'s placement)
     - GDS and a whole sign-off run
     - -0.430 (sign-off, routed)
     - -54.6 (sign-off)
     - +0.063 (sign-off)
     - 1,425 (five extra iterations)
     - 642 after the antenna reroutes (router); 250 router markers and 260 DRC
       markers at sign-off
     - 0.859 (sign-off)
     - ``runs/second_pass.rst``
   * - ``tdp``
     - 6 lanes, commit df9e71c's timing-driven placement (from run ``flat6``'s floorplan)
     - placement
     - -0.59 (ideal clocks, before timing repair)
     - -1.05
     - not run
     - not run
     - not run
     - not measured
     - ``runs/second_pass.rst``
   * - ``lanes``
     - 6 lanes, one placement region per lane (from run ``flat6``'s floorplan)
     - stopped in global placement (GPL-0301)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - ``runs/second_pass.rst``
   * - ``flat8``
     - 6 lanes, commit a583f6d (from run ``tdp``'s placement)
     - GDS and a whole sign-off run
     - -0.064 (sign-off, routed)
     - -0.235 (sign-off)
     - +0.075 (sign-off)
     - 181 (five extra iterations)
     - 0 after the antenna reroutes (router); sign-off's routing, LVS and DRC pass
     - 0.845 (sign-off)
     - ``runs/second_pass.rst``
   * - ``flat8e``
     - ECO on run ``flat8`` (``make eco``)
     - stopped by hand in detailed routing (805,966 violations)
     - +0.09 (flow's extraction, before repair)
     - 0.0
     - +0.05
     - not run
     - not run
     - not measured
     - ``runs/second_pass.rst``
   * - ``flat8d``
     - run ``flat8``'s routed database, unchanged
     - one detailed-routing iteration (diagnosis)
     - not run
     - not run
     - not run
     - not run
     - 0
     - not measured
     - ``runs/second_pass.rst``
   * - ``rtltest``
     - 6 lanes, commit 455b6d4 (``synth -nofsm``)
     - synthesis; sign-off's rtl check alone on ``1_synth.odb``
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2.13 (synthesis, macros in)
     - ``runs/third_pass.rst``
   * - ``flat9``
     - 6 lanes, commit b6e6fc6, from a clean build folder
     - GDS and a whole sign-off run
     - -0.064 (sign-off, routed)
     - -0.265 (sign-off)
     - +0.114 (sign-off)
     - 206 (five extra iterations)
     - 26 router markers on one net; sign-off's routing, LVS and DRC pass
     - 0.841 (sign-off)
     - ``runs/third_pass.rst``
   * - ``flat9r``
     - reroute on run ``flat9`` (``make reroute``)
     - GDS and a sign-off run
     - -0.064 (sign-off)
     - -0.264 (sign-off)
     - not read
     - not run
     - 0 (router)
     - not read
     - ``runs/third_pass.rst``
   * - ``flat9e``
     - ECO on run ``flat9r``, sign-off's parasitics (``make eco``)
     - GDS and a whole sign-off run
     - +0.038 (sign-off)
     - 0 (sign-off)
     - +0.118 (sign-off)
     - not run
     - 0 (router); sign-off's routing, LVS and DRC pass
     - 0.841 (sign-off)
     - ``runs/third_pass.rst``
   * - ``flat9f``
     - second ECO round, on run ``flat9e``
     - GDS and a sign-off run, stopped after the timing groups
     - met (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - not run
     - 0 (router)
     - not read
     - ``runs/third_pass.rst``
   * - ``flat9g``
     - third ECO round, on run ``flat9f``
     - GDS and a whole sign-off run
     - +0.163 (sign-off)
     - 0 (sign-off)
     - +0.118 (sign-off)
     - not run
     - 0 (router); sign-off's routing, antenna, LVS and DRC pass; SIGNOFF PASS
     - 0.842 (sign-off)
     - ``runs/third_pass.rst``
   * - ``flat9_eco3``
     - ``make closure`` on run ``flat9``, every ECO rule from round one
     - GDS and a whole sign-off run
     - +0.128 (sign-off)
     - 0 (sign-off)
     - +0.118 (sign-off)
     - not run
     - 0 (router); SIGNOFF PASS
     - 0.842 (sign-off)
     - ``runs/fourth_pass.rst``
   * - ``base``
     - clean checkout, ``make signoff NUM_CORES=8``, fixed outline
     - detailed routing
     - -0.70 placed; +0.229 after the tree; +0.30 at global route
     - -1.37 placed
     - +0.158 after the tree
     - 193 gcell edges (detailed routing clean)
     - 0 (router), 0 antenna nets
     - 0.846 (sign-off of ``base_eco3``)
     - ``runs/fourth_pass.rst``
   * - ``base_eco3``
     - reroute and three ECO rounds on run ``base``
     - GDS and a whole sign-off run
     - +0.164 (sign-off)
     - 0 (sign-off)
     - +0.151 (sign-off)
     - not run
     - 0 (router); SIGNOFF FAIL on clock-pin slew, one net's slew and the record
     - 0.846 (sign-off)
     - ``runs/fourth_pass.rst``
   * - ``base_eco4``
     - fourth ECO round on ``base_eco3`` (SRAM clock pins, slew drivers)
     - GDS and a whole sign-off run
     - +0.164 (sign-off)
     - 0 (sign-off)
     - +0.141 (sign-off)
     - not run
     - 0 (router); SIGNOFF PASS
     - 0.846 (sign-off)
     - ``runs/fourth_pass.rst``
   * - ``base``, commit 6496f76
     - clean checkout, ``make signoff NUM_CORES=6``
     - detailed routing
     - -0.70 placed; +0.229 after the tree; +0.067 at global route
     - -1.37 placed
     - +0.158 after the tree
     - 193 gcell edges (detailed routing clean)
     - 0 (router)
     - 0.846 (sign-off of ``base_eco4``)
     - ``runs/fifth_pass.rst``
   * - ``base_eco4``, commit 6496f76
     - reroute and four ECO rounds of the same ``make signoff``
     - GDS and a whole sign-off run
     - +0.162 (sign-off)
     - 0 (sign-off)
     - +0.151 (sign-off)
     - not run
     - 0 (router); SIGNOFF PASS, the signed-off layout
     - 0.846 (sign-off)
     - ``runs/fifth_pass.rst``
   * - ``f123``
     - run ``base``'s placement stitched again (chains out and back from
       their pins), each SRAM clock on its own buffer
     - global route, stopped in repair
     - +0.301 after the tree; -1.10 at global route before repair, -0.037
       when stopped
     - not recorded
     - +0.069 after the tree (under the 0.15 margin)
     - 232 gcell edges
     - not run
     - not measured
     - ``runs/fifth_pass.rst``
   * - ``base``, commit 43ab1e0
     - fresh clone, ``make signoff NUM_CORES=6``; a ``clkbuf_16`` beside
       each clock pin
     - detailed routing
     - as release 1.0 until the tree (same placement); +0.30 at global route
       (flow's margin met)
     - as release 1.0 placed
     - +0.15 at global route (flow's margin met)
     - 195 gcell edges (detailed routing clean)
     - 0 (router)
     - 0.847 (sign-off of ``base_eco4``)
     - ``runs/sixth_pass.rst``
   * - ``base_eco4``, commit 43ab1e0
     - reroute and four ECO rounds of the same ``make signoff``
     - GDS and a whole sign-off run
     - +0.196 (sign-off)
     - 0 (sign-off)
     - +0.150 (sign-off)
     - not run
     - 0 (router); SIGNOFF FAIL on ``routing`` (process killed for memory)
       and ``record``; SIGNOFF PASS alone at commit 05e14d3 with the new
       record, release 1.1
     - 0.847 (sign-off)
     - ``runs/sixth_pass.rst``
   * - ``base``, commit 01710b2 (release 1.2 RTL)
     - 6 lanes, release 1.2
     - GDS
     - -0.315 placed (ideal clocks); +0.30 after global route
     - -0.315 placed
     - +0.15
     - 280
     - 0 (router)
     - not reported
     - ``runs/seventh_pass.rst``
   * - ``base_eco4``, commits 6fa7a43 to 91766fc
     - reroute and four ECO rounds of the same ``make signoff``, resumed
     - GDS and a whole sign-off run
     - +0.191 (sign-off)
     - 0 (sign-off)
     - +0.143 (sign-off)
     - not run
     - 0 (router); SIGNOFF PASS, release 1.2
     - 0.839 (sign-off)
     - ``runs/seventh_pass.rst``

From run ``fix`` on, slack figures are func mode at the slow corner from
OpenSTA on the run's database (parasitics from placement, propagated clocks
after the tree), and hold is the fast corner's.

Other records: ``runs/cycle_model.rst`` (schedule and port occupancy),
``runs/lane_count.rst`` (cell counts and the choice of six lanes),
``runs/accuracy.rst`` (fixed-point accuracy against double precision),
``runs/first_pass.rst`` (repair, the command path, constraints, global routing,
the clock tree), ``runs/signoff_flat6.rst`` (the first whole sign-off run),
``runs/second_pass.rst`` (routing fixes, timing-driven placement, the second
whole sign-off run), ``runs/third_pass.rst`` (synthesis without recoding, the
closure stages), ``runs/fourth_pass.rst`` (fixed outline, the rebuild from a
clean checkout), ``runs/fifth_pass.rst`` (the signed-off rebuild of commit
6496f76, scan_en timing, the macro clock branch and the scan order),
``runs/sixth_pass.rst`` (release 1.1: clock root drivers, views with the
block's OCV and clock edges, the SDC's exceptions on the abstract),
``runs/seventh_pass.rst`` (release 1.2: two RTL faults, the delivered SDC's
default mode, closure scripts after tool stops, clock repair in the ECO),
``runs/equivalence.rst`` and ``runs/mutants.rst``.
