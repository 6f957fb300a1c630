# Hand-off timing view of the routed block for one corner, and its abstract LEF.
# usage: CORNER=slow|fast ODB=... SPEF=... SDC=... LIB=... [LEF=...] [NETLIST=...] openroad -exit scripts/write_views.tcl
#
# One corner is loaded per session: with both loaded, write_timing_model gives the fast
# view the slow corner's clock-to-output delays. SDC is the func-mode constraint file
# without its set_driving_cell line, since write_timing_model would count the input
# driver into every arc of the view (the Makefile's views target writes that copy).
foreach name {CORNER ODB SPEF SDC LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_views: $name is not set"
  }
}
switch $::env(CORNER) {
  slow { set cells build/kit/sky130_fd_sc_hd__ss_100C_1v60.lib }
  fast { set cells build/kit/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  default { error "write_views: unknown corner $::env(CORNER)" }
}
foreach file [list $cells $::env(ODB) $::env(SPEF) $::env(SDC)] {
  if {![file exists $file]} {
    error "write_views: $file is missing"
  }
}
define_corners $::env(CORNER)
read_liberty -corner $::env(CORNER) $cells
read_liberty -corner $::env(CORNER) build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(ODB)

# the tree is built: the SDC's port budgets follow the real arrivals
set ::clock_tree_built 1
set ::env(MFU_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $::env(CORNER) $::env(SPEF)

# the view includes the source latency, which belongs to the chip level
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -scene $::env(CORNER) $::env(LIB)
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# The netlist keeps the antenna diodes, which the SPEF names, and leaves out fill, decap
# and tap cells. The flow's own 6_final.v drops the diodes, so 1,209 nets of each SPEF
# read as partly annotated against it (run base_eco4).
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(fill|decap|tap|lpflow_decapkapwr)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
}
