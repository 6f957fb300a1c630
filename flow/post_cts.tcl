# the SRAMs' clock pins join the register tree (pre_cts.tcl)
source [file join [file dirname [info script]] macro_clocks.tcl]
# far sinks to their nearest leaf buffer
source [file join [file dirname [info script]] clock_sinks.tcl]
# scan_in ports that scan stitching added after port buffering get their buffer here
source [file join [file dirname [info script]] port_buffers.tcl]
# a clock buffer beside each clock pin drives the root wire
source [file join [file dirname [info script]] clock_roots.tcl]

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(MFU_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# clock buffers join the supply nets
global_connect
