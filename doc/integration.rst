Moreton-MFU integration notes
=============================

``mfu`` is hardened flat in sky130hd and placed on the chip as one hard block
with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. Its outline is
a rectangle of 2,753.56 x 1,720.975 um (1.600:1, west to east), fixed at RTL
freeze from the synthesized area at 46% starting utilization (specification,
section Floorplan). Signals use met1 to met4. The block's supply pins are its
met5 straps, and the rest of met5 belongs to the chip.

Every figure below names the run that gave it. The views in use are those of
release 1.2, run ``base_eco4`` (``runs/seventh_pass.rst``), made by ``make
views`` on that layout and read back by ``make views-read``. A figure from an
earlier layout names it.
``make views-read`` reads the views back and prints every figure of this
document that comes from them or from sign-off's output (`Regenerating the
figures`_), so the tables can be refreshed for a later run in a few minutes.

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
     - ``mfu_ss_100C_1v60_late.lib``, ``mfu_ss_100C_1v60_early.lib``,
       ``mfu_ff_n40C_1v95_late.lib``, ``mfu_ff_n40C_1v95_early.lib``
     - OpenROAD ``write_timing_model``, in sessions of their own for each
       corner and side
   * - netlist
     - ``mfu.v``
     - OpenROAD ``write_verilog`` on the final database, scan chains and
       antenna diodes included, without fill, decap and tap cells
   * - SPEF
     - ``ss_100C_1v60.spef``, ``ff_n40C_1v95.spef``
     - sign-off's extraction of the final layout
   * - SDC
     - ``mfu.sdc``
     - a copy of ``flow/mfu.sdc``. The environment variable ``MFU_MODE``
       selects the mode, ``func`` (also when unset) or ``shift``. The value
       ``flow`` is the flow's own and is not for the chip
   * - kit set-up script
     - ``scripts/kit_setup.py`` (in the repository)
     - builds the SRAM views that the block was built and timed with

``make views`` runs after ``make signoff`` and writes the views of the closed
variant (``scripts/write_views.tcl``). ``VIEWS_VARIANT`` and
``VIEWS_PARASITICS`` name another variant and its sign-off's parasitics. Each
corner is loaded alone, because with both corners loaded the fast view takes
the slow corner's clock-to-output delays. The views are timed in ``func`` mode
on sign-off's own parasitics of each corner, in three sessions per corner.

#. The first session reads the block SDC as delivered and writes the edge
   that the SDC's ``buf_4`` gives at every input pin, rising and falling.
#. The late session holds every input to that edge and reads the SDC without
   its ``set_driving_cell`` line, since ``write_timing_model`` would count
   the driver into every arc.
#. The early session does the same with early delays only.

``write_timing_model`` sets the SDC's derates aside, so the sessions carry the
block's OCV in their libraries instead: run-time copies of the kit's libraries
with every cell delay table scaled by the SDC's derate, 0.95 and 1.05 on the
cells and 0.90 and 1.10 on the SRAM (``scripts/view_liberty.py``, in
``build/views_work``). The late session reads the 0.95 copies as its minimum
and the 1.05 copies as its maximum library, so that its setup arcs hold the
late data path against the early clock, its hold arcs the early data path
against the late clock, and its clock-to-output arcs the late delays. The
early view takes its clock-to-output arcs from the early session and its
check and clock-tree arcs from the late one. Net delays are not derated in
the views. Every clock pin carries the edge that the views were written at
as its ``max_transition``. The clocks' source latency is set to zero, so the
chip adds its own.

.. list-table::
   :header-rows: 1

   * - the chip's analysis
     - view, for each corner
   * - maximum delays and setup checks
     - ``mfu_<corner>_late.lib``, read with ``read_liberty -max``
   * - minimum delays and hold checks
     - ``mfu_<corner>_early.lib``, read with ``read_liberty -min``

The views carry the block's 5% and 10% derates, so the chip sets the derate of
the ``mfu`` cell to 1.0 and derates only its own cells and nets. Nothing may
be timed in a view session before ``write_timing_model``: on run
``base_eco4`` of commit 6496f76, delays found beforehand with the SDC's output
loads stayed cached after the tool set those loads aside and added 0.1 ns to
every output arc.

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

The figures are read from the LEF of run ``base_eco4`` of release 1.2.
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
``base_eco4`` of release 1.2).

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
     - slowest edge at the pin, ss / ff (ns)
   * - ``core_clk``
     - 80 MHz
     - 375 ps
     - 4.333 / 2.422 / 1.598
     - 0.453 / 0.262 / 0.173
     - 0.0094 / 0.0093
     - 0.067 / 0.028
   * - ``apb_pclk``
     - 40 MHz
     - 750 ps
     - 0.933 / 0.533 / 0.364
     - 0.008 / 0.006 / 0.004
     - 0.0090 / 0.0089
     - 0.066 / 0.028
   * - ``tlm_clk``
     - 62.5 MHz
     - 480 ps
     - 2.083 / 1.181 / 0.777
     - 0.256 / 0.124 / 0.078
     - 0.0104 / 0.0101
     - 0.071 / 0.030

The insertion delay is sign-off's mean clock arrival at the block's registers
in ``func`` mode, counted from an ideal edge at the source with a
``sky130_fd_sc_hd__buf_4`` driving the pin (run ``base_eco4`` of release 1.2,
``report.json`` figures ``clock_arrival_*``). The skew is the largest
distance of a port register from that mean (sign-off's ``clocks`` check, same
run). The hold uncertainty is 50 ps on every clock. The pin capacitances are
those of the Liberty views of that run.

Each clock pin drives one ``clkbuf_16`` beside it, inside the core, and that
buffer drives the block's tree (``flow/clock_roots.tcl``). The slowest edge at
the pin is the edge that the SDC's ``buf_4`` gives there at each corner, as
measured when the views are written. The views are written at that edge and
carry it as the clock pin's ``max_transition``, so the chip delivers each
clock with an edge no slower than the table's. A faster edge is allowed; the
read-back timed the table's edge only. With
that edge at the pin, the views give the block's clock tree as 3.030 to
4.990 ns at ss and 1.101 to 1.844 ns at ff for ``core_clk``, 0.841 to 0.946
and 0.326 to 0.368 ns for ``apb_pclk``, and 1.806 to 2.411 and 0.680 to
0.875 ns for ``tlm_clk`` (``min_clock_tree_path`` and
``max_clock_tree_path`` of the late views).

On release 1.0 the pins carried the root wire of each tree: 0.174 pF on
``core_clk`` and 0.222 pF on ``tlm_clk`` at ss, and behind the ``buf_4`` an edge
of 0.749 and 0.957 ns, which moved the block's registers by up to 0.40 ns
against views written with an ideal edge. The driver beside the pin took
0.276 ns off the ``core_clk`` insertion at ss (4.714 ns on release 1.0) and
0.372 ns off ``tlm_clk`` (2.565 ns), and added 0.126 ns to ``apb_pclk``
(0.885 ns), whose pin had loaded only 0.039 pF.

The SRAM clock pins hang on the ``core_clk`` register tree. On release 1.2
(``make clock-report``, sign-off's parasitics) they are clocked 0.174 to
0.499 ns after their read-data registers at ss (clk0 at 4.721 to 5.030 ns),
and 0.070 to 0.176 ns after at ff, except bank 1's, whose read-data registers
sit on a short gated tree that the ECO delayed to meet the shift-mode skew:
its macro is clocked 1.334 ns after them at ss and 0.478 ns at ff. These
figures bear on paths through the SRAMs, whose timing rests on the macro's
typical-only view, and are estimates.

The port budgets count from the mean arrival at the block's registers, not
from the pin. The chip's clock must therefore reach each block clock pin
earlier than the chip's own registers on that interface by the block's
insertion delay: 4.333 ns for ``core_clk`` at ss, less at the faster corners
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
       beat had moved is lost, and a result frame cut by the reset ends
       without ``result_last``. Core-bound APB accesses, and one that is
       pending, end with ``apb_pslverr``. Both neighbours restart at a frame
       boundary: the kinematics block starts a new frame, and the solver's
       receiver drops a partial frame.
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
the core leave reset at the second or third ``apb_pclk`` edge after the core
does,
and a core-bound access in that window still ends with ``apb_pslverr``
(STATUS bit 0 shows when such accesses are taken again). After ``apb_presetn``
the APB side sends its default configuration to the core before any
core-bound access, and after ``core_rst_n`` it sends the value it holds.
Telemetry beats at the first two ``tlm_clk`` edges after ``tlm_rst_n`` rises
are dropped. The interface document gives the rest.

With ``test_mode`` high the synchronizers are bypassed and each reset acts
directly from its pin. In ``func`` mode the reset pins have a 12.5 ns bound
and no hold check, since each is synchronized inside the block. The block SDC
leaves the bound out on a top that holds the block as its timing view, where
the chip times its reset tree to the views' check on each reset pin.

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
     - setup 2.642 / 3.673, hold 1.080 / 2.383
     - setup 5.319 / 5.569, hold 0.252 / 0.759
   * - result-out
     - ``core_clk``
     - 6.25 ns
     - 50% of 12.5 ns, MPC solver across the die
     - setup 0.547 / 4.080, hold 1.567 / 1.181
     - setup 4.105 / 5.228, hold 0.451 / 0.389
   * - APB
     - ``apb_pclk``
     - 10 ns
     - 40% of 25 ns
     - setup 8.847 / 12.605, hold 0.669 / 0.991
     - setup 12.566 / 13.684, hold 0.167 / 0.298
   * - telemetry in
     - ``tlm_clk``
     - 8 ns
     - 50% of 16 ns
     - setup 2.340, hold 1.178
     - setup 5.910, hold 0.384
   * - telemetry out
     - ``tlm_clk``
     - 8 ns
     - 50% of 16 ns
     - setup 3.888, hold 0.814
     - setup 6.385, hold 0.244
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
``base_eco4`` of release 1.2). The session times recovery and removal too,
and reproduces sign-off's worst setup and hold at both corners. A
positive slack is margin that the chip may spend beyond the budget on that
interface. In shift mode every port has a budget of 20 ns in and out. The
model-in and result-out links are registered at the pins on both sides of the
handshake.

Timing views
------------

``scripts/read_views.py`` reads the views back in OpenSTA on a top that holds
one instance of ``mfu`` (written into its work folder), as a chip would: for
each corner in a session of its own, the late view with ``read_liberty
-max`` and the early view with ``read_liberty -min``, and the block SDC as
delivered, drivers and loads included, with ``MFU_MODE`` unset. The abstract has no registers, so the
SDC's budgets count from the clock at the block's pins, with the same
numbers, and the session does not derate the block's cell again. Each figure
of the abstract is then moved by the arrival at the register that the block's
budgets count from, the late arrival for setup and the early one for hold,
and compared with the same check in a session that times the block itself on
sign-off's parasitics, with the SDC's drivers and loads, and with recovery
and removal timed. That session agrees with sign-off's worst setup and hold
at both corners and with sign-off's timing facts for every interface.

The table gives the view against the block, in ns, for run ``base_eco4`` of
release 1.2 (views written by ``make views`` and read back by ``make
views-read`` in the clone that built it, at commit e10dd09). A positive figure means that the view is optimistic. The
read-back fails any figure over 50 ps either way.

.. list-table::
   :header-rows: 1

   * - interface
     - check
     - ss
     - ff
   * - model-in, in
     - setup
     - -0.010
     - +0.001
   * - model-in, in
     - hold
     - +0.004
     - +0.004
   * - model-in, out
     - setup
     - +0.000
     - +0.004
   * - model-in, out
     - hold
     - -0.001
     - +0.003
   * - result-out, in
     - setup
     - -0.004
     - +0.003
   * - result-out, in
     - hold
     - -0.005
     - +0.001
   * - result-out, out
     - setup
     - -0.004
     - +0.002
   * - result-out, out
     - hold
     - -0.001
     - +0.002
   * - APB, in
     - setup
     - -0.008
     - +0.000
   * - APB, in
     - hold
     - +0.000
     - +0.000
   * - APB, out
     - setup
     - +0.000
     - +0.001
   * - APB, out
     - hold
     - -0.001
     - +0.000
   * - telemetry in
     - setup
     - -0.002
     - +0.008
   * - telemetry in
     - hold
     - +0.003
     - +0.005
   * - telemetry out
     - setup
     - +0.004
     - +0.009
   * - telemetry out
     - hold
     - +0.001
     - +0.002

Every figure lies within 10 ps, on the optimistic side by at most 9 ps
(telemetry output setup at ff), and the read-back passes all 107 of its
items. The block session reads sign-off's worst setup and hold to 0.1 ps at
both corners, with recovery and removal timed.

The block SDC's exceptions name the block's own registers: the crossing
limits between ``core_clk`` and ``apb_pclk`` start from the 38 core and 19
APB registers that launch the crossings, and the reset bounds stand only
where the design holds the kit's registers. On the one-instance top they
match nothing. The read-back times every pin of the view with the SDC's
exceptions and without them (item ``liberty/exceptions/abstract``): all 864 pin slacks are equal.
``make views-read-fails`` shows the item failing on the crossing limits of
release 1.0, written from ``all_registers -clock``, which match the view's
one instance and move 80 of its 864 pin slacks, ``scan_out[8]`` by 11.708 ns,
and on an SDC that takes the flow's mode when ``MFU_MODE`` is unset, as
release 1.1's did, with the same 80 (run ``base_eco4`` of release 1.2). The
SDC of release 1.1 itself, read the same way, moves the same 80.

Release 1.0's views were optimistic by up to 0.55 ns, and its integration
notes asked the chip for margins by hand on every interface. Those margins
are withdrawn. ``runs/sixth_pass.rst`` gives the table of release 1.0 beside
that of release 1.1, and the causes.

Netlist and parasitics
----------------------

The gate-level testbench on the final netlist passes. Sign-off's ``gatesim``
check on run ``base_eco4`` of release 1.2 passes 24 of 24 items, each
bench run on the synthesized and on the final netlist from three random
starts and from all ones (``report.json``, read-back item ``gatesim``).

The SPEF names the antenna diodes of the layout, so ``make views`` writes
``mfu.v`` from the final database with the diodes kept and only fill, decap
and tap cells removed. The flow's own final netlist leaves the diodes out,
and against it the reader loses their nodes (1,209 partly annotated nets at
each corner on run ``base_eco4`` of the earlier rebuild). The SPEF of run
``base_eco4`` of release 1.2, read against the ``mfu.v`` of its
``make views``, leaves no loaded net without parasitics (1,477 drivers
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
run ``base_eco4`` of release 1.2 (10,592 flops in 10 chains). Chain ``i``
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
constraints of commit ca7b5a2 (``signoff_f3``, SIGNOFF PASS, its
shift-mode timing reports and facts). They were not read again on releases
1.1 and 1.2, whose sign-offs time ``scan_en`` the same way and pass. Each is the worst ``scan_en`` path to the registers and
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
     - 0.346%, 6.22 mV
     - 2%, 36 mV
   * - ``VSS``
     - 3%, 54 mV
     - 1%, 18 mV
     - 0.344%, 6.20 mV
     - 2%, 36 mV

The IR limit is 3% of 1.80 V on each rail. Drops add across levels, so the
3% is shared between the chip's grid and the block's. The block's sign-off
checks its own drop against the whole 3% (``signoff/mfu.limits.toml``), and
this split is the budget for integration. The block takes 1% and measures
about a third of it (run ``base_eco4`` of release 1.2, sign-off's ``ir``
check, an estimate since the SRAMs' power is a rule). The margin
covers what the block's figure leaves out: the SRAMs' power is a rule of
4 mW each and not characterized, the activity has no glitch power, and a
denser workload than the testbench's would draw more. The chip's grid
carries the whole chip's current over longer distances, so it takes the
other 2% up to the strap ends, at the worst strap.

Sign-off's power check gives 131.7 mW at tt, 1.80 V, on the testbench's
workload run (12 models back to back, 297.3 us) on run ``base_eco4`` of
release 1.2, the SRAMs at 4 mW each included (44.4 mW for the
macros in all). The clock network takes 36.2 mW and leakage
0.08 mW. These figures rest on the SRAM's typical-only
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
``base_eco4`` of release 1.2. All four gate-level workload runs (from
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
- The views derate cell delays only. Net delays inside the block carry no
  derate in the views, while the block SDC derates them by 5%; the read-back
  measures what that leaves, within 10 ps on release 1.2.
- The views were read back with the SDC's ``buf_4`` edge at the clock pins.
  A chip edge faster than the table's was not timed.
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

On run ``base_eco4`` of release 1.2 the read-back gave 107 items, all PASS.
``make views-read-fails`` exits 0 on that run: its read-back of the altered
LEF gives 18 items, 4 of them FAIL as expected (``lef/ports``,
``lef/side/result_out``, ``gds/pins`` and ``gds/labels``), and its read-back
of the views with the crossing limits of release 1.0
(``tests/cases/views_sdc_all_registers.sed``) and of the views with an SDC
that takes the flow's mode when ``MFU_MODE`` is unset
(``tests/cases/views_sdc_flow_default.sed``) each fail
``liberty/exceptions/abstract`` with 80 of 864 pin slacks moved.
