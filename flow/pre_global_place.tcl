# Timing-driven global placement runs repair_design and the timer inside the placer.
# The nets with thousands of loads (the core's reset, scan_en, the clocks before their
# trees) are held out of both: repair_design leaves a don't-touch net alone, and the
# false paths through them, set in this session only, keep their unbuffered delay out
# of the placer's net weights. post_global_place.tcl releases them and builds their
# buffer trees by location (fanout_tree.tcl).
set ::mfu_placer_held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] > 400} {
    lappend ::mfu_placer_held_nets [$net getName]
    $net setDoNotTouch 1
  }
}
puts "pre_global_place: [llength $::mfu_placer_held_nets] nets held: $::mfu_placer_held_nets"
foreach name $::mfu_placer_held_nets {
  set_false_path -through [get_nets $name]
}
