Sixth pass: release 1.1
=======================

This record covers the changes of release 1.1 and the run that built it: one
``make signoff NUM_CORES=6`` from a fresh clone of commit 43ab1e0, whose flow
inputs are those of commit c9298fb, with ``build/`` linked to an empty
folder, then a second sign-off of the same layout with the new record, and
``make views`` and ``make views-read`` on it. The RTL is the frozen one.
signoff 1.6d.

The run
-------

The SDC changed since release 1.0, so the flow ran from synthesis. Synthesis
and placement gave release 1.0's results (the same wirelength after detailed
placement, 3,889,707 um); the layout differs from the clock tree on.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
     - result
   * - synthesis, floorplan
     - 01:18
     - 2 min
     - 76,153 logic cells
   * - global placement, resizing, detailed placement
     - 01:56
     - 38 min
     - as release 1.0
   * - clock tree and repair
     - 01:58
     - 2 min
     - 3 root drivers, 938 hold buffers (1,010 on release 1.0)
   * - global route and repair
     - 02:12
     - 14 min
     - 195 gcell edges over (193)
   * - detailed route, fill, GDS
     - 03:16
     - 64 min
     - 0 violations
   * - reroute (``base_reroute``)
     - 03:21
     - 5 min
     - routes kept
   * - ECO round 1 (``base_eco1``)
     - 03:45
     - 24 min
     - 4 halfway port buffers, 3 SRAM clock pins buffered, 62 hold buffers,
       148 nets rerouted; DRT-1231 on two reset nets, whose wires were
       destroyed and routed again; 94 markers left (shorts and spacing on
       met1 to met3)
   * - ECO round 2 (``base_eco2``)
     - 04:04
     - 19 min
     - 2 halfway port buffers, 8 hold buffers, 20 nets rerouted, 0 markers
   * - ECO rounds 3 and 4
     - 04:37
     - 33 min
     - nothing to repair, 0 markers
   * - sign-off and own scripts
     - 05:17
     - 40 min
     - see below

Total: 4 h 1 min of wall time at six threads.

Sign-off of that run (``build/flow/signoff``)::

   SIGNOFF FAIL mfu (not signed off): 28 passed; failed: routing, record; not applicable: frozen, rebuilt, levels, faults

Two items failed. ``record``: the crossing limits' new form moves the
excepted endpoints from 39,026 to 39,028, against the recorded figure of
release 1.0. ``routing``: one of its OpenROAD processes was killed by the
kernel for want of memory (``openroad exited with -9``), while a second
sign-off with ``--record`` of the same layout ran beside it, and a closure run
of release 1.0's layout beside both. That second sign-off passed
``routing`` (6 of 6 items) and wrote ``runs/signoff.csv`` (commit 05e14d3).
The floorplan check (0 failures), the scan shift simulation (10,592 flops in
10 chains) and the four-state check passed on the layout.

The sign-off run again alone on the same layout at commit 05e14d3 (36 min)::

   SIGNOFF PASS mfu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.196 ns at ss (+0.162 on release 1.0), hold +0.150 ns at ff
(+0.151) and +0.504 ns at ss (+0.484), clock slew 121.3 ps (135.1), IR drop
0.357% at 131.95 mW (0.356% at 131.86), 109,884 placed cells (109,530), cell
area 0.847 mm2 (0.846).

A ``make signoff`` from a fresh clone of commit 05e14d3, which holds the
record, was not run in this pass; its flow inputs equal those of 43ab1e0.

Clock pins
----------

On run ``base_eco4`` of commit 6496f76 (release 1.0) the SDC's ``buf_4`` gave
an edge of 0.749 ns rising at the ``core_clk`` pin at ss, 0.957 ns at
``tlm_clk`` and 0.185 ns at ``apb_pclk``. The cause was the block's own root
wire. The tree builder puts each tree's root buffer at the middle of its
sinks, so the ``core_clk`` pin on the south edge drove 760 um of wire to
``clkbuf_0_core_clk`` and a delay buffer 173 um away, 0.174 pF in all, and the
``tlm_clk`` pin 1,100 um to its root buffer on the east side, 0.222 pF.

Each clock pin now drives one ``clkbuf_16`` placed a few um inside the core at
the pin's position, and that buffer drives the root wire
(``flow/clock_roots.tcl``, run after the tree in ``flow/post_cts.tcl``).

.. list-table::
   :header-rows: 1

   * - clock
     - pin load at ss, 1.0 / 1.1 (pF)
     - edge at the pin at ss, 1.0 / 1.1 (ns)
     - insertion at ss, 1.0 / 1.1 (ns)
   * - ``core_clk``
     - 0.174 / 0.0094
     - 0.749 / 0.067
     - 4.714 / 4.438
   * - ``apb_pclk``
     - 0.039 / 0.0090
     - 0.185 / 0.066
     - 0.885 / 1.011
   * - ``tlm_clk``
     - 0.222 / 0.0101
     - 0.957 / 0.070
     - 2.565 / 2.193

Pin loads and edges are those of the views (release 1.0: run ``base_eco4`` of
commit 6496f76; release 1.1: run ``base_eco4`` of this pass), insertion is
sign-off's mean register arrival. At ff the edges are 0.028 to 0.029 ns. The
``apb_pclk`` tree, whose pin had loaded little, is 0.126 ns later by the
buffer's own delay. The tree builder balanced the trees behind the new
drivers with 938 hold buffers after the tree, 72 fewer than on release 1.0.

Constraints
-----------

The crossing limits between ``core_clk`` and ``apb_pclk`` were written from
``all_registers -clock``, which on a chip top that holds the block as one
timing view matches the view itself and takes over its output setup checks.
They now start from the 38 ``core_clk`` and 19 ``apb_pclk`` registers that
launch the crossings, found by RTL name, and the reset bounds stand only where
the design holds the kit's registers. Both are left out on the one-view top.
The flow's own mode keeps ``all_registers -clock``: the first fresh run of
commit 072ee9b, which took the registers by name in every mode, stopped at the
floorplan, because scan replacement swaps every register instance and the
stage SDC that the flow writes held an empty ``-from``.

``make exception-endpoints`` on run ``base_eco4`` of commit 6496f76 gives the
same count for every exception with the new constraints as with those of
release 1.0 (190 excepted endpoints in ``func`` and 38,836 in ``shift``).

Timing views
------------

Three faults made release 1.0's views optimistic, and one made its read-back
wrong.

- ``write_timing_model`` sets the SDC's derates aside, so the views held no
  OCV. The views are now written from run-time copies of the kit's libraries
  scaled by the derates, an early and a late view per corner.
- The views were written with an ideal edge at every input. They are now
  written at the edge that the SDC's ``buf_4`` gives at each pin, measured in
  a session of its own, and the clock pins carry it as ``max_transition``.
- The view session timed the block before ``write_timing_model``. Delays found
  with the SDC's output loads stayed cached after the tool set the loads
  aside, and every output arc held about 0.1 ns too much.
- The read-back compared output budgets against the reference register's
  early arrival in setup and its late arrival in hold. The block counts an
  output budget from the late arrival in setup and the early one in hold.

The read-back now also times recovery and removal in its block session, and
times every pin of the view with and without the SDC's exceptions.

The table gives each interface's worst slack from the views less the block's,
in ns, positive where the views are optimistic. Release 1.0 is its views of
run ``base_eco4`` of commit 6496f76 with its SDC, each corner's one view read
as both minimum and maximum by the present read-back. Release 1.1 is the views of run ``base_eco4`` of this pass, read by the same
read-back. Both read-backs ran in this pass: release 1.0's on its layout
rebuilt by ``make closure NUM_CORES=6`` from a fresh clone of commit 858dc1c
(1,010 hold buffers and 193 overflowing edges, as in release 1.0), its
``make views`` at that commit, and ``scripts/read_views.py`` of this release
with the one view of each corner read as both early and late.

.. list-table::
   :header-rows: 1

   * - interface
     - check
     - ss, release 1.0
     - ss, release 1.1
     - ff, release 1.0
     - ff, release 1.1
   * - model-in, in
     - setup
     - +0.084
     - -0.003
     - +0.078
     - +0.001
   * - model-in, in
     - hold
     - +0.550
     - -0.003
     - +0.148
     - +0.001
   * - model-in, out
     - setup
     - +1.431
     - -0.001
     - +0.709
     - +0.002
   * - model-in, out
     - hold
     - +0.127
     - -0.000
     - +0.106
     - +0.003
   * - result-out, in
     - setup
     - +0.148
     - -0.003
     - +0.092
     - +0.005
   * - result-out, in
     - hold
     - +0.532
     - -0.003
     - +0.142
     - +0.002
   * - result-out, out
     - setup
     - +1.460
     - -0.003
     - +0.714
     - +0.002
   * - result-out, out
     - hold
     - +0.112
     - -0.002
     - +0.094
     - +0.002
   * - APB, in
     - setup
     - +0.184
     - -0.008
     - +0.067
     - -0.001
   * - APB, in
     - hold
     - +0.133
     - -0.000
     - +0.041
     - +0.000
   * - APB, out
     - setup
     - -11.517
     - +0.000
     - -11.683
     - +0.000
   * - APB, out
     - hold
     - +0.119
     - +0.000
     - +0.061
     - +0.000
   * - telemetry in
     - setup
     - +0.008
     - +0.009
     - +0.057
     - +0.012
   * - telemetry in
     - hold
     - +0.475
     - +0.005
     - +0.099
     - +0.006
   * - telemetry out
     - setup
     - +0.478
     - +0.004
     - +0.084
     - +0.008
   * - telemetry out
     - hold
     - -0.150
     - +0.001
     - +0.011
     - +0.002

Release 1.0's views read 29 of the 32 checks over 50 ps, up to 1.46 ns
optimistic on output setup at ss, where the crossing limits replaced the
output checks on the abstract, and 11.7 ns pessimistic on APB output setup.
Its liberty part failed 42 of 81 items, among them the clock pins'
``max_transition``, which release 1.0 did not write, and the exceptions item
(80 of 867 pin slacks moved; the reset bounds timed three more). Release 1.1's
views lie within 12 ps everywhere, and ``make views-read`` passes all 107
items. ``make views-read-fails`` exits 0: 4 of 18 items FAIL on the altered
LEF, and the exceptions item fails on release 1.0's crossing limits, with 80
of 864 pin slacks moved, the APB outputs by 11.7 ns.

Layout
------

The only change to the layout's inputs is ``flow/clock_roots.tcl``: three
``clkbuf_16``, one beside each clock pin. Placement is unchanged. From the
tree on the run differs: 938 hold buffers after the tree against 1,010, 195
overflowing gcell edges against 193, 62 and 8 hold buffers in the first two
ECO rounds against 61 and 12, and 4,916,713 um of wire against 4,925,150.
``runs/layout.png`` is this run's layout.

Not checked
-----------

- A ``make signoff`` from a fresh clone of commit 05e14d3 was not run.
- The views derate cell delays only, not net delays; the read-back measures
  what that leaves (12 ps at most).
- A clock edge faster than the views' ``max_transition`` was not timed.
- The shift-mode ``scan_en`` figures of the integration notes are those of
  release 1.0's layout and were not read again.
