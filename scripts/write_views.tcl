# Hand-off timing view of the routed block for one corner, and its abstract LEF.
# usage: SESSION=slews|late|early CORNER=slow|fast ODB=... SPEF=... SDC=... OUT=... [LEF=...] [NETLIST=...]
#        [DERATED=folder of the derated kit copies] openroad -exit scripts/write_views.tcl
#
# One corner is loaded per session: with both loaded, write_timing_model gives the fast
# view the slow corner's clock-to-output delays. The slews session reads the block SDC
# as it is and writes the edge that each input's driver gives at its pin. The view
# sessions read the SDC without its set_driving_cell line, since write_timing_model would
# count the driver into every arc, and hold each input to that edge instead.
#
# write_timing_model sets the SDC's derates aside, so the view sessions carry the 5% OCV
# in their libraries: the late session reads the kit's delays scaled by 0.95 as its min
# and by 1.05 as its max library (0.90 and 1.10 for the SRAM, as in the SDC), the early
# session the 0.95 copies as both. Net delays are not derated in the views.
foreach name {SESSION CORNER ODB SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_views: $name is not set"
  }
}
switch $::env(CORNER) {
  slow { set corner_name ss_100C_1v60 }
  fast { set corner_name ff_n40C_1v95 }
  default { error "write_views: unknown corner $::env(CORNER)" }
}
set sram sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
switch $::env(SESSION) {
  slews {
    set libraries [list {} build/kit/sky130_fd_sc_hd__$corner_name.lib build/kit/$sram.lib]
  }
  late - early {
    set derated $::env(DERATED)
    set libraries [list -min $derated/sky130_fd_sc_hd__${corner_name}_early.lib $derated/${sram}_early.lib]
    if {$::env(SESSION) eq "late"} {
      lappend libraries -max $derated/sky130_fd_sc_hd__${corner_name}_late.lib $derated/${sram}_late.lib
    } else {
      lappend libraries -max $derated/sky130_fd_sc_hd__${corner_name}_early.lib $derated/${sram}_early.lib
    }
  }
  default { error "write_views: unknown session $::env(SESSION)" }
}
foreach file [concat [lsearch -all -inline -not -regexp $libraries {^-|^$}] [list $::env(ODB) $::env(SPEF) $::env(SDC)]] {
  if {![file exists $file]} {
    error "write_views: $file is missing"
  }
}

define_corners $::env(CORNER)
foreach {side cells macro} $libraries {
  read_liberty -corner $::env(CORNER) {*}$side $cells
  read_liberty -corner $::env(CORNER) {*}$side $macro
}
read_db $::env(ODB)

# the tree is built: the SDC's port budgets follow the real arrivals
set ::clock_tree_built 1
set ::env(MFU_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $::env(CORNER) $::env(SPEF)

if {$::env(SESSION) eq "slews"} {
  set file [open $::env(OUT) w]
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  foreach object [all_inputs] {
    set port [get_full_name $object]
    set tag [expr {$port in $clocks ? " ;# clock" : ""}]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slew [get_property $object slew_${side}_$edge]
        puts $file [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]%s" $edge $side $slew $port $tag]
      }
    }
  }
  close $file
  foreach clock $clocks {
    puts [format "write_views: %s edge %.4f ns rising, %.4f ns falling" $clock \
      [get_property [get_ports $clock] slew_max_rise] [get_property [get_ports $clock] slew_max_fall]]
  }
  exit
}

# the session's libraries carry the OCV, and the view includes no source latency, which belongs to the chip level
source $::env(SLEWS)
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

# Nothing is timed before the view is written: delays found with the SDC's output loads
# stay cached after write_timing_model sets the loads aside, and on run base_eco4 they put
# 0.1 ns more into every output arc.
write_timing_model -scene $::env(CORNER) -library_name mfu_${corner_name}_$::env(SESSION) $::env(OUT)
report_worst_slack -max
report_worst_slack -min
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
