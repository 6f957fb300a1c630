Second pass: routing fixes, timing-driven placement
====================================================

This record covers the runs after the first whole sign-off (``runs/signoff_flat6.rst``):
``flat7`` (run ``flat6``'s placement with the fixes that sign-off asked for, to a
GDS and a whole sign-off run), ``tdp`` (a timing-driven placement), ``lanes`` (a
placement with one region per lane, which stopped) and ``flat8`` (the timing-driven
placement, routed). The RTL is the frozen one throughout (commit ad93de6).

What run flat6 showed
---------------------

The causes below were read off run ``flat6``'s routed database and its sign-off
reports (slow corner, sign-off parasitics) with OpenSTA and odb scripts.

* Setup: 421 of the 496 failing endpoints start at one register,
  ``g_lane[4].u_lane.head[0]``, and 65 more at ``head[1]``. The worst path
  (-0.888 ns to ``u_fetch.macro_data[126]``) goes from the head register at
  x = 310 um east to an inverter at x = 1,747 um and back west to a NAND gate at
  x = 371 um, then to the write-data register at x = 2,485 um: about 2.7 ns of
  its 11.9 ns are wire buffers. The placement was by wirelength alone, and the
  tree builder's log shows why: lane 4's registers span a sink region 2,326 um
  wide (171 units of 13.6 um), most of the spine's width.
* Clock slew: the tree builder left 77 registers over 150 um from the buffer of
  their leaf net (one 858 um away); those are the 37 clock pins over 150 ps.
* Routing, LVS, DRC: the SRAM's LEF covers met1 and met2 from 0.62 um inside
  its outline, and its layout has metal in that ring; the router used it.
* Slew: the 489 pins over the limit are mostly the 48 loads of one 550 um net
  (``net2925``) that the flow's estimate had inside the limit.
* Antennas: the detailed-route step's repair went 1,011, 172, 63 nets, and adds
  no second diode to a net that has one (GRT-0243).

Run flat7
---------

Commit df9e71c's configuration from the tree on, on run ``flat6``'s placement:
far clock sinks moved to the nearest leaf buffer of their tree (103 moved), a
0.9 ns delay cell ahead of the fetch's 312 SRAM-side registers as useful skew
(57 cells), a buffer at each of 9 scan_in ports, setup margin 0.20 ns, met1 and
met2 obstructions over each SRAM outline, antenna repair with a 30% margin after
global routing, and repair_design at global route with 30% slew and 20%
capacitance margins.

.. list-table::
   :header-rows: 1

   * - step
     - result (flow's own figures)
   * - tree and repair (7.4 min)
     - setup -0.857 ns, hold +0.150 ns (placement parasitics)
   * - global route and repair (36.5 min)
     - setup -0.184 ns, hold +0.150 ns; 1,425 edges over (met1 580, met2 256,
       met3 436, met4 153)
   * - antenna repair after global routing
     - 1,532 violations, five rounds, 10,585 diodes, 18 nets left
   * - detailed route (1 h 26 min, 14 threads)
     - 414 violations after iteration 30, all shorts of four long nets
       (``net3024``, ``net3044``, ``net3110``, ``net3128``) with macro
       ``g_bank[5]``; two antenna rounds (90 then 7 nets, 363 diodes) and their
       reroutes ended at 642

The global router sent those four nets, wire-buffer nets 1,050 um long in the
spine, south through the pair channel and across ``g_bank[5]`` on met1
(``route.guide``: met1 from x = 552 to 1,083 um at y = 228 um), with the
overflow that ``-allow_congestion`` lets it keep. The detailed router kept to the
guides and shorted with the macro. The obstructions moved the wires off the
macro's edge ring, but not out of the macro.

Whole sign-off of run flat7
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mfu.toml -D variant=flat7 --record -j 8`` (signoff 1.6d),
then ``scripts/scan_shift_sim.py`` (PASS, 10,608 flops in 10 chains),
``scripts/check_floorplan.py`` (0 failures) and ``scripts/xcheck_sim.py``
(PASS). The sign-off took about an hour; the kit's DRC deck, which ends at 3,504 s,
set its length. Its verdict line::

   SIGNOFF FAIL mfu (not signed off): 21 passed; failed: antenna; open: rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The one failure is the pending list's antenna row, with nothing left under it
("nothing fails under the pending row mfu:antenna: remove the row"); the row is
removed. The tool's figures are in ``runs/signoff.csv``. Against run ``flat6``:

.. list-table::
   :header-rows: 1

   * - check
     - run flat6
     - run flat7
   * - slack
     - func setup -0.888 ns, 496 endpoints, TNS -90.4 ns
     - func setup -0.430 ns, 473 endpoints, TNS -54.6 ns; worst
       ``g_lane[4].u_lane.head[0]`` to ``g_lane[5].u_lane.files[0][188]``
   * - electrical
     - 489 slew and 101 capacitance misses at the slow corner; 4 scan_in
       ports without a buffer
     - 127 slew misses (worst ``g_bank[4].u_bank.u_macro/din0[6]``, 2.205 ns)
       and 4 capacitance misses (port buffers ``input231``, ``input233``) at the
       slow corner; one slew and one capacitance miss at the typical corner;
       every port buffered
   * - clocks
     - 37 clock pins over 150 ps
     - 243 clock pins over 150 ps: 238 behind the fetch skew's delay cells,
       whose output slew is slow, and 5 on trunk or gate nets
   * - antenna
     - 63 nets
     - passes
   * - routing
     - 168 markers
     - 250 met1 and met2 shorts with ``g_bank[5]``
   * - lvs
     - 1,409 faults at SRAM edges
     - 1,518 faults at SRAM edges
   * - drc
     - 405 markers
     - 260 markers, m1.2 (211), m2.2 (40) and m2.7 (9), inside ``g_bank[5]``
       where the four nets cross it
   * - rtl
     - 2,401 registers without a proved partner
     - 2,370 registers' next states differ (same cause)

Every other check passed: lock, design, size, structure, bench, coverage,
equiv, crossings, grid, gatesim, macros, placement, parasitics, corners, power
(133.2 mW), exceptions, constrained, sdc, mutants, ir and goals. The worst path
now starts at the same queue head and ends at lane 5's operand file, through the
crossbar; like flat6's, it crosses most of the spine. The fetch skew was then taken out of the flow: it
clocked the address flops 0.9 ns after their SRAM, against the specification's
balance (section Clock tree), and caused the clock-slew misses.

Run tdp: timing-driven placement
--------------------------------

Run ``flat6``'s floorplan, placed with ``GPL_TIMING_DRIVEN = 1`` and the nets of
over 400 loads (``core_reset_n``, ``scan_en``, the clock nets) held out of the
placer's repair and timing (the committed ``flow/pre_global_place.tcl``).
Global placement took 68 minutes at 4 threads; the placer's own repair added
7.9% of cell area. OpenSTA on each placed database (``3_place.odb``, ideal
clocks, placement parasitics, slow corner, the committed SDC):

.. list-table::
   :header-rows: 1

   * - placement
     - worst setup (ns)
     - TNS (ns)
     - failing endpoints
   * - run ``flat6`` (by wirelength)
     - -8.73
     - -9,641
     - over 3,000
   * - run ``tdp`` (timing-driven)
     - -0.59
     - -1.05
     - 2 (``u_accumulator.column_saturation``)

Run lanes: one region per lane (stopped)
----------------------------------------

Each lane's registers, and the logic cells whose register fan-in and fan-out
belong to that lane alone (about 7,000 cells and 60,400 um2 a lane), went into a
region of six, three by two around the spine's centre, sized for a density of
0.38. The placer ignored INCLUSIVE regions, and stopped on EXCLUSIVE ones with
GPL-0301 (region utilization 138%). Regions are not in the flow.

Run flat8
---------

Run ``tdp``'s placement with commit a583f6d's configuration from the tree on:
run ``flat7``'s steps without the fetch skew, and global-route layer
adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4 in place of 0.60, 0.45,
0.20 and 0.15.

.. list-table::
   :header-rows: 1

   * - step
     - result (flow's own figures)
   * - tree and repair (3.6 min at 4 threads)
     - setup +0.191 ns, hold +0.086 ns (placement parasitics)
   * - global route and repair (28.7 min at 4 threads)
     - setup +0.150 ns, hold +0.150 ns; 181 edges over (met1 5, met2 108,
       met3 13, met4 55)
   * - antenna repair after global routing
     - 1,962 violations, five rounds, 21,174 diodes, 11 nets left
   * - detailed route (53.6 min, 14 threads)
     - 0 violations at iteration 6 (53,699 at iteration 0); two antenna
       rounds (9 nets, 368 diodes; then 43 diodes) and their reroutes ended at
       0 violations, with 1 antenna net left
   * - GDS
     - ``6_final.gds``

Whole sign-off of run flat8
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mfu.toml -D variant=flat8 --record -j 8`` (signoff
1.6d), then the project's own scripts as for run ``flat7`` (scan shift PASS,
10,608 flops in 10 chains; floorplan check 0 failures; four-state check PASS).
Its verdict line::

   SIGNOFF FAIL mfu (not signed off): 21 passed; failed: routing, antenna, drc, lvs; open: rtl, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing, DRC and LVS failed only on their pending rows, with nothing left under
them ("nothing fails under the pending row ... remove the row"); the rows are
removed. Antenna failed because its row had been removed after run ``flat7``;
it is listed again. Hold is +0.075 ns and power 131.1 mW (``runs/signoff.csv``).
The checks that moved, in the tool's words (lists shortened)::

   fail setup/func/ss_100C_1v60: -0.064405 ns (at least 0), g_lane[4].u_lane.head[1]$_DFFE_PN0P_/Q to u_fetch.macro_data[28]$_DFFE_PN0P_/D; 7 of 26142 endpoints miss, by 0.2346 ns in all
   fail nets: 1 nets break an antenna rule: net17231 on met3 at u_telemetry.west_data[41]$_DFF_P_/D (ratio 5912.75, at most 5912.36)
   fail slew/func/ss_100C_1v60: 745 pins over; worst ANTENNA_408/DIODE 1.998 ns (at most 1.5), ANTENNA_406/DIODE 1.998 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 25 pins over; worst place17172/X 260 fF (at most 198.7), place17204/X 256.7 fF (at most 198.7)
   fail port_skew/func/ss_100C_1v60/core_clk: 1.5291 ns (at most 0.5), g_lane[5].u_lane.partial1[147]$_DFF_P_/CLK at 6.277, mean 4.748; 6 of 151 port registers over
   fail slew/func/tt_025C_1v80: 405.05 ps (at most 150), u_core_registers.result_stalled$_DFF_PN0_/CLK; 6 of 10614 pins over
   fail pending/*: nothing fails under the pending row mfu:routing: remove the row
   fail pending/*: nothing fails under the pending row mfu:lvs: remove the row
   fail pending/*: nothing fails under the pending row mfu:drc: remove the row

Routing, LVS and DRC pass: with the lower layer adjustments the global router left
the SRAMs alone. Setup misses by 64 ps on 7 endpoints, all from lane 4's queue
head. The slew and capacitance misses sit on nets that the antenna repair after
global routing loaded with diodes (its 30% margin placed 21,174 of them, twice
run ``flat7``'s number), driven by buffers that the placer's own repair added
(``place*``). The port-skew misses are registers behind the lanes' clock gates that the
check counts as port registers (``g_lane[5].u_lane.partial1[147]``, 1.53 ns
after the mean arrival at the slow corner); which port path each is on was not
read; the slew misses are 6 clock pins on trunk and gate
nets, which the move of far sinks (leaf nets only) does not reach.

The ECO on run ``flat8`` (``make eco FLOW_VARIANT=flat8e ECO_FROM=flat8``)
read setup +0.09 ns and hold +0.05 ns on its own extraction before repair, rerouted 355
changed nets and the 907 nets with a corner into an extended end point, and
then began detailed routing at 805,966 violations after the first iteration
(798,528 after the second). It was stopped by hand. A diagnosis run
(``flat8d``) loaded run ``flat8``'s routed database, removed the fill cells and
ran one iteration of detailed routing with nothing else changed: 0 violations
and no DRT-1010. The ECO's failures on runs ``flat6`` and ``flat8`` therefore
come from its own edits (repair, legalization with the unchanged cells locked,
incremental global routing, the destroyed wires), not from the routed
databases; the corner-extension step rests on run ``flat6``'s error list and is
not shown to be the cure.

Pictures
--------

``runs/layout.png`` is run ``flat8`` after detailed routing, before fill;
``runs/placement_tdp.png`` is run ``tdp``'s placed database. Both are drawn by
``scripts/layout_picture.py`` (macros blue, pair channels orange, cells green,
pins red).
