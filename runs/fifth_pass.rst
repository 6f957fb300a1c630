Fifth pass: the clean rebuild of commit 6496f76
===============================================

This record covers one ``make signoff NUM_CORES=6`` from a fresh clone of
commit 6496f76, with ``build/`` linked to an empty folder, its sign-off, a
second sign-off of the same layout with the shift-mode constraints on
``scan_en`` (commit d7cffea), and two flow changes judged on copies of run
``base``'s stage databases and not adopted. The RTL is the frozen one. signoff
1.6d.

The run
-------

Every stage ran once, in one start, and the target exited 0. The flow's
stages gave the same figures as the earlier rebuild of run ``base`` (1,156
buffers in placement, 1,010 hold buffers after the tree, +0.30 ns setup and
+0.15 ns hold after global route, 193 overflowing gcell edges), as expected
of a fixed thread count and the same inputs.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
     - result
   * - synthesis, floorplan
     - 10:38
     - 2 min
     - 76,153 logic cells
   * - global placement
     - 11:18
     - 40 min
     - timing-driven, 1,156 buffers
   * - resizing, detailed placement
     - 11:19
     - 1.5 min
     -
   * - clock tree and repair
     - 11:22
     - 2 min
     - 1,010 hold buffers
   * - global route and repair
     - 11:38
     - 16 min
     - setup +0.067 ns, 193 edges over
   * - detailed route
     - 12:43
     - 65 min
     - 0 violations
   * - reroute (``base_reroute``)
     - 12:47
     - 4 min
     - no net named; routes kept
   * - ECO round 1 (``base_eco1``)
     - 13:14
     - 27 min
     - 4 halfway port buffers, 3 SRAM clock pins buffered, 10 resizes,
       61 hold buffers, 162 nets rerouted, 0 markers
   * - ECO round 2 (``base_eco2``)
     - 13:30
     - 15 min
     - 2 halfway port buffers, 12 hold buffers, 28 nets rerouted, 0 markers
   * - ECO rounds 3 and 4
     - 13:58
     - 28 min
     - nothing to repair
   * - sign-off and own scripts
     - 14:28
     - 30 min
     - SIGNOFF PASS, all scripts pass

Total: 3 h 52 min of wall time at six threads (peak resident memory 11.9 GB, in
detailed routing). The first ECO round met the router's DRT-1231 on a reset
net again and routed it once more, as the rule of the fourth pass provides.

Sign-off on commit 6496f76 (``build/flow/signoff``)::

   SIGNOFF PASS mfu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` reads N/A in a clone outside the project's own folder, where the
locked files are not found; CI compares them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, ss
     - +0.162 ns
   * - hold, func, ff
     - +0.151 ns
   * - setup, shift, ss
     - +6.07 ns
   * - clock-pin slew (tt)
     - 135.1 ps
   * - port skew
     - 0.254 ns
   * - IR drop
     - 6.41 mV (0.356%)
   * - power
     - 131.9 mW
   * - cells placed
     - 109,530
   * - cell area
     - 0.846 mm2
   * - excepted endpoints
     - 7,454 of 59,710 under 10 exceptions

Own scripts on the same layout: ``check_floorplan: starting utilization
45.99%, ... 0 failures``; ``scan shift: PASS, 10592 flops in 10 chains``;
``xcheck: PASS``.

Worst setup path at ss (func): ``g_lane[0].u_lane.head[0]`` to
``g_lane[2].u_lane.files[1][179]/DE``, 21 cells, slack +0.162 ns::

   5.2134 ^ g_lane[0].u_lane.head[0]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_4)
   10.5201 v _068656_/Y (sky130_fd_sc_hd__nand2_4)   fanout 30
   16.1402 ^ g_lane[2].u_lane.files[1][179]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxtp_1)
   17.2452 ^ .../CLK, behind the lane's clock gate, -0.375 uncertainty, -0.568 setup
   0.1621   slack (MET)

Worst hold path at ff (func): ``g_lane[0].u_lane.last2`` to
``g_lane[0].u_lane.done3``, both on the same leaf branch of the ``core_clk``
register tree (capture clock 1.836 ns), slack +0.151 ns.

Clock insertion, the mean arrival at the registers that sign-off reports:

.. list-table::
   :header-rows: 1

   * - clock
     - ss
     - tt
     - ff
   * - ``core_clk``
     - 4.71 ns
     - 2.60 ns
     - 1.70 ns
   * - ``apb_pclk``
     - 0.88 ns
     - 0.50 ns
     - 0.34 ns
   * - ``tlm_clk``
     - 2.56 ns
     - 1.42 ns
     - 0.91 ns

Sign-off's clock skew figure is 1.45 ns at ss, between the lanes' gated
registers and the ungated ones.

SRAM clock pins against the read-data registers that sample them, from
``scripts/report_clocks.tcl`` on ``base_eco4`` with sign-off's parasitics
(read-data registers are behind their bank's clock gate):

.. list-table::
   :header-rows: 1

   * - macro
     - clk0, ss
     - registers, ss
     - skew, ss
     - clk0, ff
     - skew, ff
   * - 0
     - 5.056 ns
     - 4.497 to 4.522 ns
     - +0.549 ns
     - 1.673 ns
     - +0.204 ns
   * - 1
     - 5.061 ns
     - 4.730 to 4.744 ns
     - +0.325 ns
     - 1.675 ns
     - +0.131 ns
   * - 2
     - 4.995 ns
     - 4.686 to 4.706 ns
     - +0.300 ns
     - 1.648 ns
     - +0.120 ns
   * - 3
     - 5.088 ns
     - 4.672 to 4.687 ns
     - +0.408 ns
     - 1.681 ns
     - +0.157 ns
   * - 4
     - 5.045 ns
     - 5.295 to 5.341 ns
     - -0.271 ns
     - 1.673 ns
     - -0.051 ns
   * - 5
     - 5.549 ns
     - 5.018 to 5.105 ns
     - +0.503 ns
     - 1.838 ns
     - +0.202 ns
   * - 6
     - 5.508 ns
     - 5.219 to 5.233 ns
     - +0.282 ns
     - 1.813 ns
     - +0.117 ns
   * - 7
     - 5.559 ns
     - 5.546 to 5.592 ns
     - +0.002 ns
     - 1.833 ns
     - +0.036 ns

Macros 5, 6 and 7 carry the ECO's ``clkbuf_16`` from the first round. Every
figure through an SRAM rests on its typical-only timing view and is an
estimate.

Shift mode with scan_en timed
-----------------------------

``scan_en`` was a constant in both sign-off modes. The constraints now time
it in shift mode against each shift clock, with its 20 ns budget from the mean
arrival, since the tester changes it with all three clocks low. It went
through three versions:

#. Commit d7cffea cut the paths between clocks with false paths. Sign-off of
   the layout failed ``constrained``: ``crossings/shift: core_clk to
   apb_pclk, tlm_clk to apb_pclk: no bound on the paths to
   u_apb_registers.access_pending$_DFFE_PN0P_/SCE ... and 81 more``.
#. Commit ef9e696 held them to the 50 ns shift period with
   ``set_max_delay``. The early sign-off in CI failed ``sdc``:
   ``limits/shift: set_max_delay: 50 (at most 12.5)``, the specification's
   longest delay limit.
#. Commit ca7b5a2 times the enables' setup across the in-phase shift clocks
   like any synchronous path and makes only their hold across clocks false.
   The core and APB crossing limits start from the registers of each clock
   (``all_registers``) instead of the clock, so that they no longer take in
   the enable paths; in func mode they cover the same 86 endpoints as
   before.

The flow's own mode keeps its false path on ``scan_en``, and its crossing
limits cover the same paths, so the flow's repair sees the same constraints
as at commit 6496f76. The layout was not rebuilt at ca7b5a2: the second
sign-off below ran on the layout of commit 6496f76. OpenSTA on run
``base_eco4`` of the earlier rebuild, with sign-off's parasitics, read +21.43
ns setup (a lane's clock-gate enable) and +0.24 ns hold at ff (a crossbar
register).

``signoff run signoff/mfu.toml -D variant=base_eco4 --out
build/flow/signoff_f3 --record -j 12`` at commit ca7b5a2, on the layout of
commit 6496f76, took 32 minutes::

   SIGNOFF PASS mfu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``record`` reads N/A because the run wrote its figures to ``runs/signoff.csv``.
Every slack is as before (setup +0.162 ns, hold +0.151 ns; shift mode setup
+6.07 ns at ss, hold +0.151 ns at ff). The endpoints grow to 70,320 timed and
39,026 excepted, which the specification's constraints section lists, and the
port skew figure rises from 0.254 to 0.783 ns, since every scan enable is now
a register on a port path; the shift period's bound of 1.5 ns holds it.
OpenSTA with the same constraints and parasitics read the enables' worst
setup at +21.41 ns (APB enables, launched against ``core_clk``) and their
worst hold at +0.24 ns at ff (a crossbar register).

Macro clock branch and scan order, judged and not adopted
---------------------------------------------------------

Two flow changes went into a copy of run ``base``: the placed database was
stitched again with the new chain order, and the clock tree and global route
ran on it at four threads (variant ``f123``). Both are kept on the branch
``scan-order-macro-clocks``.

Scan order. Each core chain takes a wedge of flops around the scan pins,
leaves the pins on one half of it ring by ring and comes back on the other,
and ends on the ungated flops nearest to its own pins.

.. list-table::
   :header-rows: 1

   * - chain
     - stripes (run ``base``): first flop from scan_in, last to scan_out
     - wedges (``f123``)
   * - 0
     - 2,235 / 830 um
     - 211 / 184 um
   * - 1
     - 788 / 436 um
     - 243 / 223 um
   * - 2 to 6
     - 295 to 1,097 / 247 to 1,127 um
     - 272 to 276 / 235 to 239 um
   * - 7
     - 1,170 / 2,113 um
     - 275 / 237 um
   * - 8
     - 103 / 416 um
     - 108 / 71 um
   * - 9
     - 488 / 1,780 um
     - 491 / 456 um

The wire between flops grew by 13%, from 200,454 to 226,291 um (chain 7 from
26,547 to 37,820 um).

Macro clock branch. Each SRAM's ``clk0`` got a ``clkbuf_16`` 4 um outside the
macro, on the net at the input of its read-data clock gate.
``scripts/report_clocks.tcl`` at the clock tree, placement parasitics, ss:

.. list-table::
   :header-rows: 1

   * - macro
     - ``base``: clk0 minus read-data registers
     - ``f123``
   * - 0 to 3
     - +0.31 to +0.55 ns
     - -0.69 to -0.75 ns
   * - 4
     - -0.04 ns
     - -0.73 ns
   * - 5
     - +0.42 ns
     - -0.85 ns
   * - 6
     - +0.02 ns
     - -0.66 ns
   * - 7
     - -0.27 ns
     - -0.69 ns

The spread closed from 0.82 ns to 0.19 ns, but every macro was clocked a clock
gate and a short tree ahead of its registers (ff: -0.22 to -0.29 ns), and the
greatest ``core_clk`` arrival rose from 5.54 to 6.02 ns. The driver for bank 4
hung from a gate 1,209 um away, since bank 4's read-data registers were placed
at the end of a chain of nine repeaters.

At global route ``f123`` had 232 overflowing gcell edges against 193, 1.1%
more wire, and setup -1.10 ns before repair against -1.14 ns; its repair had
reached -0.037 ns after 428 iterations when it was stopped, where run
``base``'s ended at +0.067 ns. Hold repair after the tree stopped at +0.069 ns, under its 0.15 ns margin
(80 buffers; run ``base``: 1,010 buffers and the margin met).
Neither change was better at global route, so the signed-off layout keeps the
stripes and the leaf rule, and both findings stay open with these figures. A
better macro branch would match the gate and its tree with a delay of the same
depth.
