# usage: MFU_MODE=func|shift ODB=... OUT=prefix [PARASITICS=placement|global_routing GUIDES=...|spef SPEF_SLOW=... SPEF_FAST=...]
#        [CLOCKS=ideal] openroad -exit scripts/report_timing.tcl
define_corners slow fast
read_liberty -corner slow build/kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty -corner fast build/kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(ODB)

# clocks are propagated once the tree is built
set ideal [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"}]
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc flow/mfu.sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# parasitics
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
  }
  spef {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
  }
  default {
    error "report_timing: unknown parasitics $parasitics"
  }
}

# summary
puts "setup"
report_wns -max
report_tns -max
puts "hold"
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# details
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $::env(OUT).setup
report_checks -path_delay min -fields {fanout cap slew} -digits 3 > $::env(OUT).hold
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end > $::env(OUT).ends
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT).electrical
if {!$ideal} {
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
}
