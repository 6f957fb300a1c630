# ECO on the routed database (make eco FLOW_VARIANT=NEW ECO_FROM=OLD).
# The new variant's results hold a copy of the old one's 5_route.odb and .sdc;
# this script repairs on parasitics extracted from the routed wires, reroutes
# only the nets that the repair changed, and writes 5_route.odb again, from which
# the stock finishing steps make the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] tie_padding.tcl]

set ::clock_tree_built 1
source $::env(MFU_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "eco: 5_route.odb carries no global routes to start from"
}

# Each net's pins and their cells' places, to find what the repair changes.
proc net_signatures {block} {
  set sig [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    dict set sig [$net getName] [lsort $pins]
  }
  return $sig
}

proc report_state {label} {
  puts "eco $label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout
}

# extraction feeds the timer only through a SPEF
proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_spef $::env(OBJECTS_DIR)/$name.spef
}

remove_fillers
extract_and_read 7_eco_before
report_state "before repair, extracted parasitics"

set before [net_signatures $block]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
# The extraction here read setup 0.30 ns better than sign-off's slow corner with its
# maximum RC on run flat6 (-0.59 against -0.89 ns), so setup is repaired with that margin.
repair_timing -setup -setup_margin $::env(MFU_ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells may move when legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# conb_1's padding held the placement of the new cells only; the check reads the cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Nets whose pins changed or whose cells moved lose their wires and are routed again.
set after [net_signatures $block]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets rerouted"

# An earlier version also destroyed the wires of every net whose path turns a corner
# into an extended end point (907 on run flat8), taken for the cause of run flat6's
# DRT-1010; its detailed routing then began at 805,966 violations (run flat8e), while
# detailed routing of the unchanged database was clean (run flat8d). Only the nets
# that the repair changed are rerouted now.
global_route -end_incremental -allow_congestion
global_connect
# a trial of the repair alone stops here, with nothing written
if {[env_var_exists_and_non_empty MFU_ECO_REPAIR_ONLY]} {
  exit
}

set args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$args
if {[repair_antennas]} {
  detailed_route {*}$args
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
extract_and_read 7_eco_after
report_state "after repair and routing, extracted parasitics"
