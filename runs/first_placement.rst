First placements
================

The runs ``base`` (8 lanes) and ``ci`` (6 lanes) took the full-size RTL
through synthesis, floorplan, scan replacement, power grid and global
placement at the 12.5 ns clock. The picture ``runs/layout.png`` is run
``ci`` after global placement, drawn by ``scripts/layout_picture.py``: the
eight macros in two rows with their pair channels (soft blockages in
orange), the logic in the spine, and the pins in red.

The floorplan came out as planned. ``initialize_floorplan`` reported::

   [INFO IFP-0107] Defining die area using utilization: 46.00% and aspect ratio: 0.625.
   [INFO IFP-0104] Effective utilization:                0.461

and scan replacement kept exactly the six reset-synchronizer flops::

   [INFO FLW-0805] scan replace: 10646 flops swapped, kept u_apb_reset/first_stage$_DFF_PN0_, ...

Global placement finished at 48% utilization with an overflow of 0.099.
The eight core chains came out at 1,288 or 1,289 flops, the APB chain at 83
and the telemetry chain at 258.

Timing at global placement is not yet meaningful. The worst paths of run
``ci`` are unbuffered high-fanout nets, which repair_design only treats in
the next step:

.. code-block:: text

   10907   58.07  855.90  609.03  615.31 ^ input340/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
                                          net339 (net)          (scan_en)
    3507   17.98  252.40  173.19  292.32 ^ u_core_reset/_7_/Y (sky130_fd_sc_hd__nand2_1)
                                          core_reset_n (net)

The same report times ``test_mode`` and ``scan_en`` as data inputs of
``tlm_clk`` and ``apb_pclk`` in functional mode. Both are static in that mode
and the constraints must say so by case analysis in the sign-off modes, while
the flow leaves ``scan_en`` free so that shift paths get hold repair.

Not run yet: repair after placement, the clock tree, routing. The
requirement of placed setup within 5% of the period (WNS no worse than
-0.625 ns) is therefore not yet judged, and is open.
