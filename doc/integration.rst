Moreton-MFU integration notes
=============================

``mfu`` is hardened flat in sky130hd and placed on the chip as one hard block
with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. Its outline is
a rectangle of 2,753.56 x 1,720.975 um (1.600:1, west to east), fixed at RTL
freeze from the synthesized area at 46% starting utilization (specification,
section Floorplan). Signals use met1 to met4. The block's supply pins are its
met5 straps, and the rest of met5 belongs to the chip.

Every figure below names the run that gave it. The views in use are those of
run ``base_eco4`` of commit 6496f76, the signed-off layout, as made by
``make views`` at the current HEAD. ``make views-read`` reads the views
back and prints every figure of this document that comes from them or from
sign-off's output (`Regenerating the figures`_), so the tables can be
refreshed for a later run in a few minutes.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
     - written by
   * - GDS
     - ``mfu.gds``
     - the flow's final stream-out, SRAM layout merged in
   * - LEF
     - ``mfu.lef``
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers`` on the final
       database, with its met5 obstruction removed
   * - Liberty
     - ``mfu_ss_100C_1v60.lib``, ``mfu_ff_n40C_1v95.lib``
     - OpenROAD ``write_timing_model``, one session for each corner
   * - netlist
     - ``mfu.v``
     - OpenROAD ``write_verilog`` on the final database, scan chains and
       antenna diodes included, without fill, decap and tap cells
   * - SPEF
     - ``ss_100C_1v60.spef``, ``ff_n40C_1v95.spef``
     - sign-off's extraction of the final layout
   * - SDC
     - ``mfu.sdc``
     - a copy of ``flow/mfu.sdc``, modes ``func`` and ``shift``
   * - kit set-up script
     - ``scripts/kit_setup.py`` (in the repository)
     - builds the SRAM views that the block was built and timed with

``make views`` runs after ``make signoff`` and writes the views of the closed
variant (``scripts/write_views.tcl``). ``VIEWS_VARIANT`` and
``VIEWS_PARASITICS`` name another variant and its sign-off's parasitics. Each
corner's Liberty view is written in an OpenROAD session of its own, with only
that corner loaded, because with both corners loaded the fast view takes the
slow corner's clock-to-output delays. The views are timed in ``func`` mode on
sign-off's own parasitics of each corner, with the SDC's 5% derates and
without its ``set_driving_cell`` line, since ``write_timing_model`` would
otherwise count the input driver into every arc. The clocks' source latency is
set to zero, so the chip adds its own.

``scripts/kit_setup.py`` writes ``build/kit``: the 256x32 macro's LEF with an
antenna gate area of 0.06 um2 on each of its 57 inputs, its typical Liberty
with the library's default slew limit of 0.5 ns in place of the 0.04 ns limit
on the address and mask buses, which no cell meets at the slow corner, and
the slow and fast cell Liberty. It writes no view of the withdrawn
``sky130_sram_2kbyte_1rw1r_32x512_8`` and stops if one appears.
``make withdrawn-macro`` synthesizes ``tests/cases/withdrawn_macro.v``, a bank
on the withdrawn macro, and passes only when synthesis stops on the unknown
module, and CI runs it on every landing. The chip level should build its SRAM
views with the same script, so that both levels see the same antenna areas and
pin limits and an instance of the 512x32 macro fails there too.

The SRAM has only a typical timing view. The block's Liberty at the slow and
fast corners times the macro's arcs from that view with a 10% derate, so every
figure of a path through a macro is an estimate. Port paths do not pass
through a macro, since every port is registered.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - pins
     - span (um)
   * - model-in
     - north
     - met2
     - 67
     - x 1,244.39 to 1,508.71
   * - result-out
     - east
     - met3
     - 35
     - y 752.27 to 821.93
   * - telemetry out
     - east
     - met3
     - 129
     - y 469.39 to 730.81
   * - telemetry in
     - west
     - met3
     - 129
     - y 469.39 to 730.81
   * - APB
     - south
     - met2
     - 81
     - x 1,380.55 to 1,700.53
   * - clocks and resets
     - south
     - met2
     - 6
     - x 1,356.63 to 1,376.69
   * - test
     - south
     - met2
     - 22
     - x 1,268.31 to 1,352.77

The figures are read from the LEF of run ``base_eco4`` of commit 6496f76.
Pins on met2 are 0.28 x 2 um and pins on met3 are 2 x 0.3 um, each touching
its edge. The
telemetry pins face each other across the die at the height of the telemetry
corridor. The south clock and reset pins are, west to east, ``tlm_rst_n``,
``apb_presetn``, ``core_rst_n``, ``tlm_clk``, ``apb_pclk`` and ``core_clk``.

The LEF obstructs the whole outline on met1 to met4, and the chip routes no
wire over the block below met5. Between the supply straps met5 is the chip's.
``write_abstract_lef -bloat_occupied_layers`` obstructs the whole outline on
met5 as well, and ``make views`` removes that rectangle, so on met5 the LEF
holds only the supply straps (read-back item ``lef/met5``, PASS on run
``base_eco4`` of commit 6496f76).

.. list-table::
   :header-rows: 1

   * - supply pin
     - straps on met5
     - heights of the strap centres (um)
     - width
   * - ``VDD``
     - 62
     - 38.08 to 1,697.28, pitch 27.2
     - 1.6 um
   * - ``VSS``
     - 63
     - 24.48 to 1,710.88, pitch 27.2
     - 1.6 um

Every strap runs the full width of the block. The LEF gives each strap a
1.6 um square pin shape at its west and east ends as well, and the GDS has the
same 375 shapes on the met5 pin layer. The chip joins every strap at both
ends.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - setup uncertainty
     - insertion delay, ss / tt / ff (ns)
     - skew at the port registers, ss / tt / ff (ns)
     - pin capacitance, ss / ff (pF)
   * - ``core_clk``
     - 80 MHz
     - 375 ps
     - 4.714 / 2.597 / 1.700
     - 0.251 / 0.157 / 0.113
     - 0.174 / 0.146
   * - ``apb_pclk``
     - 40 MHz
     - 750 ps
     - 0.885 / 0.502 / 0.340
     - 0.009 / 0.006 / 0.005
     - 0.039 / 0.035
   * - ``tlm_clk``
     - 62.5 MHz
     - 480 ps
     - 2.565 / 1.416 / 0.911
     - 0.254 / 0.142 / 0.083
     - 0.222 / 0.199

The insertion delay is sign-off's mean clock arrival at the block's registers
in ``func`` mode, counted from an ideal edge at the source with a
``sky130_fd_sc_hd__buf_4`` driving the pin (run ``base_eco4`` of commit
6496f76, ``report.json`` figures ``clock_arrival_*``). The skew is the largest
distance of a port register from that mean (sign-off's ``clocks`` check, same
run). The hold uncertainty is 50 ps on every clock. The pin capacitances are
those of the Liberty views of that run. With an ideal edge at the pin, the
views give the block's clock tree as 3.106 to 4.557 ns at ss and 1.147 to
1.676 ns at ff for ``core_clk``, 0.657 to 0.674 and 0.259 to 0.268 ns for
``apb_pclk``, and 1.420 to 1.822 and 0.537 to 0.670 ns for ``tlm_clk``
(``min_clock_tree_path`` and ``max_clock_tree_path``).

The SRAM clock pins hang on the ``core_clk`` register tree. On the same run
(``make clock-report``, sign-off's parasitics) they are clocked 0.271 ns
before to 0.549 ns after their read-data registers at ss (clk0 at 4.995 to
5.559 ns), and 0.051 ns before to 0.204 ns after at ff (clk0 at 1.648 to
1.838 ns). These figures bear on paths through the
SRAMs, whose timing rests on the macro's typical-only view, and are
estimates.

The port budgets count from the mean arrival at the block's registers, not
from the pin. The chip's clock must therefore reach each block clock pin
earlier than the chip's own registers on that interface by the block's
insertion delay: 4.714 ns for ``core_clk`` at ss, less at the faster corners
as the table shows. The chip balances the registers that drive and capture
the block's ports against the mean arrival inside the block, with the block's
tree counted as part of its own. A chip that leaves the block's clock pins
balanced with its own registers instead loses the insertion delay from every
input's hold and every output's setup, and gains it on input setup and output
hold.

The three clocks are asynchronous to each other, and every crossing inside
the block is synchronized, so the chip may derive them from one source or from
several. A chip that divides ``apb_pclk`` from ``core_clk`` still delivers
``apb_pclk`` itself, not ``core_clk`` with an enable. In shift mode every
clock runs at 20 MHz.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - at the ports while low and until its synchronized release
   * - ``core_rst_n``
     - 100 ns
     - the core domain and its side of every handshake, and the core's
       configuration back to its default
     - ``model_ready`` and ``result_valid`` are low. Every frame of which a
       beat had moved is lost. Core-bound APB accesses, and one that is
       pending, end with ``apb_pslverr``.
   * - ``apb_presetn``
     - 100 ns
     - the APB domain and its side of every handshake
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low. The core
       keeps running with the configuration it last received.
   * - ``tlm_rst_n``
     - 50 ns
     - the two valid flops of the telemetry pass-through
     - ``tlm_out_valid`` is low. ``tlm_out_data`` is not reset.

The minimum low times are the specification's (section Clocks and resets).
The figure for ``core_rst_n`` covers four ``apb_pclk`` edges for the APB side
to drop a pending request and two ``core_clk`` cycles before the core samples
it. Every reset is active low, asserted asynchronously and released through a
two-flop synchronizer on its own clock, so the chip may release a reset at any
time and may reset any domain alone. A reset of one domain leaves the other
domains running.

After the release, a model beat or a telemetry beat may come in the first
cycle after the synchronized release of its domain's reset. The APB side sees
the core leave reset two to three ``apb_pclk`` cycles after the core does,
and a core-bound access in that window still ends with ``apb_pslverr``
(STATUS bit 0 shows when such accesses are taken again). After ``apb_presetn``
the APB side sends its default configuration to the core before any
core-bound access, and after ``core_rst_n`` it sends the value it holds.
Telemetry beats at the first two ``tlm_clk`` edges after ``tlm_rst_n`` rises
are dropped. The interface document gives the rest.

With ``test_mode`` high the synchronizers are bypassed and each reset acts
directly from its pin. In ``func`` mode the reset pins have a 12.5 ns bound
and no hold check, since each is synchronized inside the block.

Port budgets
------------

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives
10 fF. An input budget is the latest arrival at the pin and an output budget
is the time that the chip needs after the pin, both counted from the mean
arrival of the interface's clock at the block's registers. The earliest
arrival at an input, and the chip's shortest path after an output, is 0 ns.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget in and out (``func``)
     - derivation
     - worst slack in / out at ss (ns)
     - worst slack in / out at ff (ns)
   * - model-in
     - ``core_clk``
     - 5.6 ns
     - 45% of 12.5 ns, adjacent kinematics block
     - setup 2.721 / 4.466, hold 1.125 / 1.804
     - setup 5.362 / 5.834, hold 0.280 / 0.568
   * - result-out
     - ``core_clk``
     - 6.25 ns
     - 50% of 12.5 ns, MPC solver across the die
     - setup 1.066 / 3.256, hold 0.773 / 1.624
     - setup 4.367 / 4.957, hold 0.169 / 0.502
   * - APB
     - ``apb_pclk``
     - 10 ns
     - 40% of 25 ns
     - setup 9.025 / 12.790, hold 0.664 / 0.994
     - setup 12.607 / 13.759, hold 0.154 / 0.298
   * - telemetry in
     - ``tlm_clk``
     - 8 ns
     - 50% of 16 ns
     - setup 2.320, hold 1.190
     - setup 5.917, hold 0.369
   * - telemetry out
     - ``tlm_clk``
     - 8 ns
     - 50% of 16 ns
     - setup 3.865, hold 0.924
     - setup 6.343, hold 0.261
   * - test
     - the chain's clock
     - 6.25 ns
     - half the core period
     - not read back
     - not read back

The budgets are the requirements' and stand in ``signoff/mfu.limits.toml``.
The slacks are those of the block on sign-off's parasitics with the budgets,
drivers and loads above, read by ``scripts/read_views.py`` in a session that
agrees with sign-off's own timing facts for every interface (run
``base_eco4`` of commit 6496f76). The session reproduces sign-off's worst
setup at both corners and its worst hold at ff. At ss sign-off's worst hold,
+0.484 ns, is a removal check, from ``u_tlm_reset.second_stage`` to the reset
pin of ``u_telemetry.out_valid``. The session leaves recovery and removal
checks out, so it reads +0.514 ns there, and the read-back reports the
mismatch as a FAIL (``liberty/block_session/ss/hold``). A
positive slack is margin that the chip may spend beyond the budget on that
interface. In shift mode every port has a budget of 20 ns in and out. The
model-in and result-out links are registered at the pins on both sides of the
handshake.

Timing views
------------

``scripts/read_views.py`` loads both Liberty views into OpenSTA on a top
that holds one instance of ``mfu`` (written into its work folder), with the
block SDC. The abstract has no registers, so the SDC's budgets count from the
clock at the block's pins, with the same numbers. The views already carry the
block's insertion delay and its 5% derate, so the session does not derate the
block's cell again. To compare with the block, each figure of the abstract is
moved by the arrival at the register that the block's budgets count from
(early or late, as the check uses it). The table gives what is left, the view
against the block, in ns (run ``base_eco4`` of commit 6496f76, views as
made by ``make views`` at the current HEAD). A positive figure means that the
view is optimistic.

.. list-table::
   :header-rows: 1

   * - interface
     - check
     - ss, buf_4 drivers
     - ss, no drivers
     - ff, buf_4 drivers
     - ff, no drivers
   * - model-in, in
     - setup / hold
     - +0.084 / +0.550
     - +0.329 / +0.277
     - +0.078 / +0.148
     - +0.106 / +0.113
   * - model-in, out
     - setup / hold
     - +0.960 / -0.345
     - +0.181 / +0.001
     - +0.539 / -0.064
     - +0.308 / -0.003
   * - result-out, in
     - setup / hold
     - +0.148 / +0.532
     - +0.377 / +0.264
     - +0.092 / +0.142
     - +0.117 / +0.109
   * - result-out, out
     - setup / hold
     - +0.989 / -0.359
     - +0.211 / -0.014
     - +0.544 / -0.076
     - +0.312 / -0.016
   * - APB, in
     - setup / hold
     - +0.184 / +0.133
     - +0.244 / +0.063
     - +0.067 / +0.041
     - +0.081 / +0.022
   * - APB, out
     - setup / hold
     - -11.605 / +0.030
     - -11.814 / +0.130
     - -11.716 / +0.027
     - -11.790 / +0.055
   * - telemetry in
     - setup / hold
     - +0.008 / +0.475
     - +0.275 / +0.165
     - +0.057 / +0.099
     - +0.078 / +0.071
   * - telemetry out
     - setup / hold
     - +0.231 / -0.397
     - +0.004 / +0.001
     - -0.004 / -0.078
     - -0.005 / -0.015

Three causes account for every difference over 50 ps.

- The SDC's crossing exceptions. The block SDC of the current HEAD writes the
  12.5 ns maximum delays between ``core_clk`` and ``apb_pclk`` from
  ``all_registers -clock``. In the abstract the one instance ``u_mfu`` is a
  register of every clock, so these exceptions take over the setup check of
  every ``core_clk`` and ``apb_pclk`` output (the abstract's path reports
  show ``max_delay`` 12.5 as the required time). A maximum delay carries no
  setup uncertainty, and with ``-ignore_clock_latency`` the ``buf_4`` on the
  clock pin appears not to be counted. The model-in and result-out outputs
  read 0.18 to 0.31 ns optimistic without drivers and up to 0.99 ns with
  them, and the APB outputs, against 12.5 ns in place of the 25 ns period,
  11.6 ns pessimistic. The block's own figures are not affected. A
  chip that times the abstract with the block SDC must leave these two
  exceptions out, and the output setup of these three interfaces is not
  judged by this read-back.
- The derate. A Liberty arc holds one value, so under the SDC's 5% derate the
  views cannot keep both the early and the late delay of the block's clock
  tree and data paths. Without drivers this leaves up to 0.38 ns at ss and
  0.12 ns at ff, optimistic on every input check and of either sign on the
  outputs that the first cause leaves alone. A one-off check on run
  ``base_eco4`` of the earlier rebuild wrote the slow view with the SDC's
  derates removed and timed the block the same way, both without drivers,
  and every interface then agreed within 0.011 ns. It was not repeated on
  commit 6496f76.
- The clock pin's slew. The views are written with an ideal edge at the clock
  pins, and their arcs do not depend on the clock's slew. In the block, a
  ``buf_4`` into the ``core_clk`` pin gives a slew of about 0.75 ns at ss,
  which slows the first stage of the block's tree, while in the abstract it
  adds only its own delay. The block's registers are therefore later than the
  views say, by the same amount for every port of one clock, up to 0.40 ns at
  ss and 0.06 ns at ff. The chip's own tree will drive the pins with a
  sharper edge, so the chip's figure lies between the two columns.

Until the views carry the spread, the chip keeps the margins below on the
block's ports when it times them on the views, or times them on the netlist
and SPEF. Each is the largest optimism of the views in the table, with or
without drivers, from the derate and the clock pin's slew (run ``base_eco4``
of commit 6496f76). The output setup figures come from telemetry out alone,
since the SDC's exceptions hide the other outputs' setup on this read-back.

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - ss
     - 0.38 ns
     - 0.55 ns
     - 0.23 ns
     - 0.13 ns
   * - ff
     - 0.12 ns
     - 0.15 ns
     - none
     - 0.06 ns

The chip applies no derate of its own to the ``mfu`` cell, since the views
carry the block's 5%.

``make views`` printed a worst hold slack of +0.03 ns at the fast corner
(run ``base_eco4`` of commit 6496f76). It is a block-level figure without
input drivers, on the path from ``scan_in[0]`` to the scan data pin of
``u_reciprocal.remainder_top[8]``. That path is timed in ``func`` mode
against the 6.25 ns test budget, and the scan data pin's hold check stands
with ``scan_en`` low. The read-back
reproduces it as +0.034 ns, with the SDC read before the SPEF as
``make views`` does. With the ``buf_4`` drivers the same path reads +0.172 ns,
and sign-off's worst hold, +0.151 ns, is the internal path from
``g_lane[0].u_lane.last2`` to ``g_lane[0].u_lane.done3``, which the input
drivers do not touch. The slow corner's figure is +0.35 ns on the
same scan path. An ideal edge at ``scan_in[0]`` is the only case that reads
+0.03 ns, and any real driver gives the path more margin.

The SDC counts its budgets from ``at_mean_arrival`` in the sign-off's
``/opt/signoff/sdc.tcl``. A chip tool without that file reads the budgets as
plain numbers against each clock at the pin, which is what the read-back of
the abstract does.

Netlist and parasitics
----------------------

The gate-level testbench on the final netlist passes. Sign-off's ``gatesim``
check on run ``base_eco4`` of commit 6496f76 reads "passes from seed1,
seed2, seed3, ones" for ``final/test=workload`` and for each of the other eleven runs
(``report.json``). It was not run again for these notes.

The SPEF names the antenna diodes of the layout, so ``make views`` writes
``mfu.v`` from the final database with the diodes kept and only fill, decap
and tap cells removed. The flow's own final netlist leaves the diodes out,
and against it the reader loses their nodes (1,209 partly annotated nets at
each corner on run ``base_eco4`` of the earlier rebuild). The SPEF of run
``base_eco4`` of commit 6496f76, read against the ``mfu.v`` of the current
``make views``, leaves no loaded net without parasitics (1,506 drivers
without loads need none) and no net partly annotated at either corner, and
names no instance that the netlist lacks. The chip reads the block's SPEF
against this ``mfu.v``.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
   * - 0 to 2
     - ``core_clk``
     - 1,282 each
   * - 3 to 7
     - ``core_clk``
     - 1,281 each
   * - 8
     - ``apb_pclk``
     - 83
   * - 9
     - ``tlm_clk``
     - 258

The lengths are measured by the scan shift simulation of the final netlist of
run ``base_eco4`` of commit 6496f76 (10,592 flops in 10 chains). Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]`` and shifts on the clock of its domain. The
SRAMs are not scanned, and the six flops of the reset synchronizers are on no
chain.

To shift, the tester holds ``test_mode`` high, which hands each reset to its
pin, keeps the three resets high, and raises ``scan_en``, which opens every
clock gate. Every clock runs at 20 MHz, so a load of the longest chain takes
1,282 cycles, 64.1 us. ``scan_en`` changes between shift and capture while
the three shift clocks are low. For capture the tester takes ``scan_en`` low
and keeps ``test_mode`` high, so that the resets stay under its control. In
shift mode every scan port has a budget of 20 ns
in and out against the mean arrival of its chain's clock.

In shift mode ``scan_en`` is timed against each shift clock with a budget of
20 ns from the mean arrival, with hold checked only at the registers of the
clock that it is timed against. Sign-off of commit 6496f76 held ``scan_en``
high in shift mode, so the figures below come from a second sign-off of the
same layout, run ``base_eco4`` of commit 6496f76, with the shift-mode
constraints of the current HEAD (``signoff_f3``, SIGNOFF PASS, its
shift-mode timing reports and facts). Each is the worst ``scan_en`` path to the registers and
clock gates of that clock.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` in shift mode
     - slack at ss
     - slack at ff
   * - against ``core_clk``
     - setup +21.418 ns (enable of ``g_lane[0]``'s clock gate), hold
       +0.678 ns (``u_crossbar.g_stream[1].b_held[23]``)
     - setup +26.010 ns, hold +0.250 ns, on the same pins
   * - against ``apb_pclk``
     - setup +21.401 ns (``u_apb_registers.apb_prdata[16]``), hold
       +1.344 ns (``u_apb_registers.request_write``)
     - setup +25.994 ns, hold +0.445 ns, on the same pins
   * - against ``tlm_clk``
     - setup +21.262 ns (``u_telemetry.out_data[30]``), hold +1.682 ns
       (``u_telemetry.west_valid``)
     - setup +25.962 ns (``u_telemetry.out_data[30]``), hold +0.597 ns
       (``u_telemetry.out_valid``)

Power
-----

The block's supply pins are the met5 straps of `Outline and pins`_. Inside
the block they feed met4 straps over the cell areas, the met1 rails and the
macros' ``vccd1`` and ``vssd1`` pins. Sign-off's static IR analysis feeds
every strap at both ends, at the 124 ``VDD`` and 126 ``VSS`` points of
``signoff/mfu.power.toml`` (x = 0.8 and 2,752.76 um, at each strap's height,
written by ``scripts/power_sources.py`` from the outline).

.. list-table::
   :header-rows: 1

   * - rail
     - limit, chip total
     - block's share, strap end to cell
     - measured in the block
     - chip's share, pad to strap end
   * - ``VDD``
     - 3%, 54 mV
     - 1%, 18 mV
     - 0.356%, 6.41 mV
     - 2%, 36 mV
   * - ``VSS``
     - 3%, 54 mV
     - 1%, 18 mV
     - 0.354%, 6.37 mV
     - 2%, 36 mV

The IR limit is 3% of 1.80 V on each rail. Drops add across levels, so the
3% is shared between the chip's grid and the block's. The block's sign-off
checks its own drop against the whole 3% (``signoff/mfu.limits.toml``), and
this split is the budget for integration. The block takes 1% and measures
about a third of it (run ``base_eco4`` of commit 6496f76, sign-off's ``ir``
check, an estimate since the SRAMs' power is a rule). The margin
covers what the block's figure leaves out: the SRAMs' power is a rule of
4 mW each and not characterized, the activity has no glitch power, and a
denser workload than the testbench's would draw more. The chip's grid
carries the whole chip's current over longer distances, so it takes the
other 2% up to the strap ends, at the worst strap.

Sign-off's power check gives 131.9 mW at tt, 1.80 V, on the testbench's
workload run (12 models back to back, 297.3 us) on run ``base_eco4`` of
commit 6496f76: 99.9 mW from the cells and
the SRAMs' typical Liberty (12.4 mW of it in the eight SRAMs) and 32 mW for
the SRAMs at 4 mW each, which sign-off adds. The clock network takes
36.3 mW and leakage 0.08 mW. These figures rest on the SRAM's typical-only
view and are estimates. At 1.80 V the block draws about 73 mA, about 0.6 mA
at each strap end if the straps share it evenly (an estimate for the chip's
grid).

Telemetry pass-through
----------------------

``tlm_in_valid`` and ``tlm_in_data`` enter a register stage within 100 um of
the west pins. The second stage, within 100 um of the east pins, drives
``tlm_out_valid`` and ``tlm_out_data`` directly. A beat leaves two ``tlm_clk``
cycles after it enters, and the block's port paths fit in the 8 ns budgets on
each side. The chip sees two plain registers, with no combinational path from
the west pins to the east pins.

Only the valid flops are reset. ``tlm_out_data`` has no reset value and is
meaningful only with ``tlm_out_valid``. After ``tlm_rst_n`` rises, beats at
the first two rising edges of ``tlm_clk`` are dropped, and from the third edge
on every beat passes.

Fetch latency and throughput
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - planned on the withdrawn 512x32 shape
     - rebanked block, final RTL
     - rebanked block, final netlist
   * - fetch latency, ``core_clk`` cycles
     - 4
     - 4
     - 4
   * - cycles per 12-joint model
     - 200 + 9600 / lanes: 1,400 at 8 lanes, 1,800 at 6
     - 1,772 at 6 lanes
     - 1,772 at 6 lanes

The measured figures are the ``FIGURE fetch_cycles`` and ``FIGURE
model_cycles`` lines of the testbench's workload run, in sign-off's ``bench``
check on the RTL and in its ``gatesim`` check on the final netlist of run
``base_eco4`` of commit 6496f76. All four gate-level workload runs (from
three random initial states and from all ones) print the same figures. The synthesized netlist gives the
same. The block has 6 lanes (``runs/lane_count.rst``).

What was not checked
--------------------

- The views were not read by a chip-level place and route. The LEF was read
  as text and against the GDS, and the Liberty only in OpenSTA.
- The Liberty views exist for ss and ff only. No typical view is written, and
  the tt insertion delays above are sign-off's.
- No timing view covers ``shift`` mode, and the views were written with
  ``scan_en`` and ``test_mode`` held low. A capture cycle with ``test_mode``
  high was not simulated.
- The views' output setup of model-in, result-out and APB was not judged on
  run ``base_eco4`` of commit 6496f76, since the SDC's crossing exceptions
  take over those checks on the abstract. The views without the SDC's
  derates were checked only on the earlier rebuild.
- The SRAM has a typical timing view only, and its power is a rule of 4 mW.
  Figures that rest on either are estimates.
- The IR drop is static. No dynamic drop or electromigration was analysed.
- The GDS was compared with the LEF on its outline, pins and supply shapes
  only. The block's DRC and LVS are sign-off's.
- The GDS holds four boxes on layer 14/0 over the SRAM pair channels, written
  by the flow. Sign-off's DRC passed with them, and the chip's stream-out
  should know them.

Regenerating the figures
------------------------

After ``make signoff`` and ``make views``, one command reads the views back
and prints every figure of these notes that the views or sign-off's output
give, each item with PASS or FAIL::

    make views-read

For another variant, or a sign-off kept in another folder (here the earlier
rebuild's layout in a checkout that keeps its results)::

    make views VIEWS_VARIANT=base_eco4 VIEWS_PARASITICS=build/flow/signoff_base_eco4/parasitics
    make views-read VIEWS_VARIANT=base_eco4 VIEWS_SIGNOFF=build/flow/signoff_base_eco4

The script, ``scripts/read_views.py``, takes ``--views``, ``--results``,
``--signoff`` and ``--kit`` for other folders, and ``--only`` for a part of
the work (``lef``, ``gds``, ``liberty``, ``spef``, ``gatesim``,
``figures``). It runs in about 3 minutes at two processes and writes the
session logs and the worst path of each interface into its work folder.
``make views-read-fails`` shows the LEF check failing on a LEF with
``result_valid`` moved to the west edge and ``model_valid`` removed
(``tests/cases/views_lef_pin_moved.sed``).

The scan chain lengths come from the project's scan shift simulation
(``make scan-shift FINAL_NETLIST=...``, run by ``make signoff``). The SRAM
clock pins against their read-data registers come from ``make clock-report``.
One figure comes from a one-off check on run ``base_eco4`` of the earlier
rebuild that no script repeats: the slow view written and the block timed
without the SDC's derates.

On run ``base_eco4`` of commit 6496f76, with the views of the current
``make views``, the read-back gave 95 items, 20 of them FAIL, all described
above:

- ``liberty/block_session/ss/hold``, since sign-off's worst hold at ss is a
  removal check that the session leaves out (+0.484 ns against +0.514 ns).
- The output setup of model-in and result-out at both corners (four items,
  0.54 to 0.99 ns optimistic), from the SDC's crossing exceptions on the
  abstract.
- The 15 input and output checks where the derate or the clock pin's slew
  leaves the view optimistic by more than 50 ps.

The LEF's met5, the SPEF against ``mfu.v``, the GDS against the LEF, the
gate-level runs and the bench figures pass. ``make views-read-fails`` exits
0: its read-back of the altered LEF gives 18 items, 4 of them FAIL as
expected (``lef/ports``, ``lef/side/result_out``, ``gds/pins`` and
``gds/labels``).
