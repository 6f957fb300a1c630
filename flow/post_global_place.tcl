# the nets that pre_global_place.tcl held out of the placer's repair are released
if {[info exists ::mfu_placer_held_nets]} {
  foreach name $::mfu_placer_held_nets {
    [[ord::get_db_block] findNet $name] setDoNotTouch 0
  }
}

set stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $stitch]} {
  source $stitch
}

# buffer trees for the nets with thousands of loads, by location, before repair_design
source [file join [file dirname [info script]] fanout_tree.tcl]

# port buffers, scan cells and fanout buffers added in this step join the supply nets
global_connect
