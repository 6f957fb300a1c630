# Reroute on the routed database (make reroute FLOW_VARIANT=NEW ECO_FROM=OLD).
#
# The nets that the detailed router's final report of OLD names (5_route_drc.rpt, supply
# nets aside) lose their wires and are routed again: first by an incremental global route,
# which finds a new path for each with the current congestion, then by the detailed
# router, which keeps every other wire. On run flat9 the 13 markers left after 30
# iterations were all one net (net14385) that the global router had sent across the
# south-east SRAM, g_bank[6], on met2, through the obstruction over the macro.
#
# The nets that the flow's last antenna check names (drt_antennas.log) are routed again
# too, after their diodes are taken off, and the detailed router's repair then treats
# them afresh, since it adds no diode to a net that has one. On run
# flat9 one net into an SRAM's address pin kept a met3 side-area ratio of 12,968 against
# 10,277 after four rounds of the detailed router's repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
if {![grt::have_routes]} {
  error "reroute: 5_2_route.odb carries no global routes to start from"
}
set block [ord::get_db_block]

set report $::env(MFU_REROUTE_REPORT)
set names {}
set stream [open $report]
while {[gets $stream line] >= 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set name [string map {\\ {}} $name]
    if {$name in {VDD VSS} || $name in $names} continue
    lappend names $name
  }
}
close $stream
set antenna_names {}
if {[env_var_exists_and_non_empty MFU_REROUTE_ANTENNA_REPORT]} {
  set stream [open $::env(MFU_REROUTE_ANTENNA_REPORT)]
  set current ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set current [string map {\\ {}} $name]
    } elseif {[string match "*VIOLATED*" $line] && $current ne "" && $current ni $antenna_names} {
      lappend antenna_names $current
    }
  }
  close $stream
}
# a clean route is written unchanged, with its antenna report for the ECO rounds
if {[llength $names] + [llength $antenna_names] == 0} {
  puts "reroute: the reports name no signal net; the routes stay as they are"
} else {
  global_route -start_incremental
  # diodes come off the antenna nets, so that the repair below treats them afresh
  foreach name $antenna_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: antenna net $name is not in the database"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        $iterm disconnect
        odb::dbInst_destroy $inst
      }
    }
    if {$name ni $names} {
      lappend names $name
    }
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reroute: net $name of $report is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # a connection change marks the net for the incremental global route
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    puts "reroute: $name"
  }
  global_route -end_incremental -allow_congestion
  puts "reroute: [llength $names] nets routed again, [llength $antenna_names] of them for antenna ratios"

  set_propagated_clock [all_clocks]
  set args [list -output_drc $::env(REPORTS_DIR)/5_2_reroute_drc.rpt -verbose 1]
  append_env_var args OR_SEED -or_seed 1
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  route_with_retry 5_2_reroute_route {*}$args
  # One round of repair: on run flat9r a second round crashed in the diode placement
  # (signal 11 in RepairAntennas::setDiodeLoc) on a net that 11 new diodes had not cured.
  if {[repair_antennas]} {
    route_with_retry 5_2_reroute_route {*}$args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_reroute_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
