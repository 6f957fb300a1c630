Moreton-MFU integration notes
=============================

``mfu`` is hardened flat in sky130hd and placed on the chip as one hard block
with eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. Its outline is
a rectangle 1.6 times as wide, west to east, as it is tall, fixed at RTL
freeze: 2,753.56 x 1,720.975 um, from the synthesized area at 46% starting
utilization (the specification's floorplan section gives the derivation). The
LEF gives the outline and pins.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block, with the macros' layout merged in
   * - LEF
     - the abstract: outline, pins, the met5 supply straps as pins, and
       obstructions on met1 to met4
   * - Liberty
     - a timing view for each corner, ``ss_100C_1v60`` and ``ff_n40C_1v95``
   * - netlist
     - the final Verilog netlist, scan chains included
   * - SPEF
     - the parasitics extracted from the routed block
   * - SDC
     - the block's constraints for the modes ``func`` and ``shift``
   * - kit set-up script
     - builds the macro views that the block was built and timed with, and
       removes every view of the withdrawn 512x32 macro

``make views``, after ``make signoff``, writes the GDS, LEF, Liberty, netlist,
SPEF and SDC of the closed variant under ``build/views``
(``scripts/write_views.tcl``). Each corner's Liberty view is written in an
OpenROAD session of its own, with only that corner loaded, because with both
corners loaded the fast view takes the slow corner's clock-to-output delays. The
views are timed on the sign-off's own parasitics of each corner, in func mode,
from a copy of the SDC without its ``set_driving_cell`` line, since
``write_timing_model`` would otherwise count the input driver into every arc;
the clocks' source latency is set to zero, so the chip level adds its own. The
macro's run-time Liberty holds its address and mask pins to its library's
default slew limit of 0.5 ns, in place of the 0.04 ns that no cell meets.

On the signed-off layout (``base_eco4``, written with ``make views
VIEWS_VARIANT=base_eco4`` and that run's sign-off parasitics), the views give
``result_valid`` a clock-to-output delay from ``core_clk`` of 5.77 ns at
``ss_100C_1v60`` and 2.08 ns at ``ff_n40C_1v95``, at the smallest load of the
table. Without the input drivers, the sessions read a worst setup slack of
+0.21 ns at the slow corner and a worst hold slack of +0.03 ns at the fast one,
against +0.141 ns with the drivers in sign-off, so inputs driven faster than by
a ``buf_4`` leave less hold margin at the block's input registers.

The macro has only a typical timing view. The block's Liberty at the slow and
fast corners times the macro's arcs from that view with a 10% derate, so the
figures of paths through a macro are estimates. The chip level builds its
views of the macro with the same kit set-up script, so that both levels see
the same antenna areas and pin limits, and an instance of the 512x32 macro
fails synthesis there too.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - setup uncertainty
     - domain
   * - ``core_clk``
     - 80 MHz
     - 375 ps
     - computation, model-in, result-out, core registers
   * - ``apb_pclk``
     - 40 MHz
     - 750 ps
     - APB registers
   * - ``tlm_clk``
     - 62.5 MHz
     - 480 ps
     - telemetry pass-through

The hold uncertainty is 50 ps on every clock. The chip supplies the three
clocks at the south edge. They are asynchronous to each other, and every
crossing inside the block is synchronized, so the chip may derive them from
one source or from several. Each port is timed against the clock of its own
interface as that clock arrives at the block's pin. A chip that divides
``apb_pclk`` from ``core_clk`` still delivers ``apb_pclk`` itself, not
``core_clk`` with an enable. In shift mode every clock runs at 20 MHz.

The block's trees add their own latency, which the chip's clock tree must
allow for at the pins. On the signed-off layout (``base_eco4``), sign-off
measured a mean arrival at the port registers of 4.72, 2.60 and 1.70 ns for
``core_clk`` at the slow, typical and fast corners, 0.88, 0.50 and 0.34 ns for
``apb_pclk`` and 2.53, 1.40 and 0.90 ns for ``tlm_clk``
(``runs/fourth_pass.rst``).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``core_rst_n``
     - 100 ns
     - the core domain and its side of every handshake
   * - ``apb_presetn``
     - 100 ns
     - the APB domain and its side of every handshake
   * - ``tlm_rst_n``
     - 50 ns
     - the two valid flops of the telemetry pass-through

Every reset is active low, asserted asynchronously and released inside the
block through a two-flop synchronizer on its own clock. The chip may release
a reset at any time and may reset any domain alone. While ``core_rst_n`` is low
and until its synchronized release, ``model_ready`` and ``result_valid`` stay
low and core-bound APB accesses end with ``apb_pslverr``. With ``test_mode``
high the synchronizers are bypassed and each reset acts directly from its pin.

Port budgets
------------

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives
10 fF. The budget is the part of the clock period that the chip uses outside
the block. An input budget is the latest arrival at the pin and an output
budget the time that the chip needs after the pin, both counted from the mean
arrival of the clock at the block's port registers. The earliest arrival at an
input, and the chip's shortest path after an output, is 0 ns.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget in and out (``func``)
   * - model-in
     - ``model_*``
     - ``core_clk``
     - 5.6 ns
   * - result-out
     - ``result_*``
     - ``core_clk``
     - 6.25 ns
   * - APB
     - ``apb_*``
     - ``apb_pclk``
     - 10 ns
   * - telemetry
     - ``tlm_in_*``, ``tlm_out_*``
     - ``tlm_clk``
     - 8 ns
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     -
     - 6.25 ns

In shift mode every port has a budget of 20 ns in and out. The model-in and
result-out links are registered at the pins on both sides of the handshake.
In the ``func`` mode the resets need no timing relation to any clock beyond
their minimum low time, because each is synchronized inside the block.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - model-in, over the block's central gap
   * - east
     - result-out, telemetry out
   * - west
     - telemetry in
   * - south
     - APB, ``core_clk``, ``apb_pclk``, ``tlm_clk``, the three resets,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The telemetry pins on the west and east edges lie between the two macro
rows, at the height of the telemetry corridor.

Power
-----

The block's supply pins are its horizontal met5 straps, which run across the
whole block, over the macros too. The chip connects every strap at both its
west and its east end. Inside the block the straps feed met4 straps over the
cell areas, the met1 rails and the macros' ``vccd1`` and ``vssd1`` pins.

The block routes no signal on met5. The chip may route over the block on met5
between the straps, and on no lower layer.

The static drop inside the block is at most 3% of the supply on each rail,
measured with each strap fed at both ends, with every SRAM at 4 mW and the
logic at the activity of the workload run. Drops add across levels, so the
chip's grid must deliver the supply to the strap ends within the rest of the
chip's budget.

Test
----

Scan shifts with ``test_mode`` and ``scan_en`` high and every clock at 20 MHz.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` and shifts on the clock
of its domain. The SRAMs are not scanned, and the six flops of the reset
synchronizers are on no chain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
   * - 0 to 7
     - ``core_clk``
     - 1,282 (chains 0 to 2) and 1,281 (chains 3 to 7), run ``base_eco4`` (scan shift simulation)
   * - 8
     - ``apb_pclk``
     - 83, run ``base_eco4``
   * - 9
     - ``tlm_clk``
     - 258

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
