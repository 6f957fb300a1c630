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

Other records: ``runs/cycle_model.rst`` (schedule and port occupancy),
``runs/lane_count.rst`` (cell counts and the choice of six lanes),
``runs/accuracy.rst`` (fixed-point accuracy against double precision).
