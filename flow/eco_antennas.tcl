# Antenna repair on the ECO's routed database (make eco, after flow/eco.tcl).
# repair_antennas crashed on release 1.2's first round (signal 11 in
# RepairAntennas::setDiodeLoc), in the ECO's own process and again in a fresh one that
# loaded the routed database, on 10 side-area violations of nets whose new hold buffers
# sit far from the port; -jumper_only left all 10. Diodes are therefore placed here: one
# sky130_fd_sc_hd__diode_2 beside each violating gate, legalized with every other cell
# locked, and the nets routed again, for at most three passes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
if {![grt::have_routes]} {
  error "eco_antennas: 5_route.odb carries no global routes to start from"
}
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

set args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# the gate pins that the report names under a violated ratio, as net and pin
proc violating_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line] && $pin ne ""} {
      set entry [list $net $pin]
      if {$entry ni $pins} {
        lappend pins $entry
      }
    } elseif {![regexp {^\s*$|Layer:|ratio:} $line]} {
      error "eco_antennas: unread line in $report: $line"
    }
  }
  close $stream
  return $pins
}

set added 0
set serial 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set report $::env(REPORTS_DIR)/7_eco_antennas_$pass.log
  check_antennas -report_file $report
  set pins [violating_pins $report]
  puts "eco_antennas: pass $pass, [llength $pins] violating gate pins"
  if {![llength $pins]} break

  global_route -start_incremental
  set diodes {}
  foreach entry $pins {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $net_name]]
    }
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "eco_antennas: $net_name or $pin_name is not in the database"
    }
    # names from earlier rounds stay taken
    while {[$block findInst "ECO_ANTENNA_$serial"] ne "NULL"} {
      incr serial
    }
    set diode [odb::dbInst_create $block $diode_master "ECO_ANTENNA_$serial"]
    incr added
    lassign [$inst getLocation] x y
    $diode setOrient [$inst getOrient]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend diodes $diode
    puts "eco_antennas: diode [$diode getName] on $net_name at $pin_name"
  }

  # only the new diodes move when legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source [file join [file dirname [info script]] tie_padding.tcl]
  global_connect
  global_route -end_incremental -allow_congestion
  route_with_retry 7_eco_antenna_route {*}$args
}
puts "eco_antennas: $added diodes placed"
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
