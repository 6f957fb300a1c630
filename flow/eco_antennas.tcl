# Antenna repair on the ECO's routed database (make eco, after flow/eco.tcl).
# It runs in an OpenROAD process of its own. In the process that had repaired,
# placed and routed the ECO, repair_antennas crashed in release 1.2's first round
# (signal 11 in RepairAntennas::setDiodeLoc, on 10 violations), as a second repair
# round in the reroute stage had on run flat9r, while a fresh process that loads a
# routed database repairs it, as the flow's and the reroute stage's first rounds do.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
if {![grt::have_routes]} {
  error "eco_antennas: 5_route.odb carries no global routes to start from"
}

set args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[repair_antennas]} {
  route_with_retry 7_eco_antenna_route {*}$args
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
