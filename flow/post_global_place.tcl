set stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $stitch]} {
  source $stitch
}

# port buffers and scan cells added in this step join the supply nets
global_connect
