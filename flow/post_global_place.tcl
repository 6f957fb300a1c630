set stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $stitch]} {
  source $stitch
}

# buffer trees for the nets with thousands of loads, by location, before repair_design
source [file join [file dirname [info script]] fanout_tree.tcl]

# port buffers, scan cells and fanout buffers added in this step join the supply nets
global_connect
