# Clock sinks far from their leaf buffer move to the nearest leaf buffer of the same tree.
#
# On run flat6 the tree builder left 77 sinks over 150 um from the buffer of their
# leaf net (one lane register 858 um away), since each lane's registers spread over
# most of the spine's width; 37 of their clock pins broke the 150 ps slew limit at the
# typical corner. A sink moves only to a leaf buffer of its own tree (the same root net
# in the buffer's name), so that no register changes its clock gate.
# MFU_CLOCK_SINK_REACH is the distance in um beyond which a sink moves.
set block [ord::get_db_block]
set reach [expr {int($::env(MFU_CLOCK_SINK_REACH) * 1000)}]

# leaf buffers by root net
array unset ::mfu_leaf_buffers
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
    lappend ::mfu_leaf_buffers($root) $inst
  }
}

set moved 0
foreach root [array names ::mfu_leaf_buffers] {
  foreach buffer $::mfu_leaf_buffers($root) {
    set net [[$buffer findITerm X] getNet]
    lassign [[$buffer findITerm X] getAvgXY] ok bx by
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(clk|delaybuf|ANTENNA)} [$inst getName]]} continue
      lassign [$iterm getAvgXY] ok x y
      set d [expr {abs($x - $bx) + abs($y - $by)}]
      if {$d <= $reach} continue
      set best $buffer
      set best_d $d
      foreach other $::mfu_leaf_buffers($root) {
        lassign [[$other findITerm X] getAvgXY] ok ox oy
        set od [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$od < $best_d} {
          set best $other
          set best_d $od
        }
      }
      if {$best eq $buffer} continue
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      incr moved
      puts [format "clock_sinks: %s from %s (%.0f um) to %s (%.0f um)" [$inst getName] \
        [$buffer getName] [expr {$d / 1000.0}] [$best getName] [expr {$best_d / 1000.0}]]
    }
  }
}

# Flops that the tree builder left on a trunk net of a tree (clkbuf_<level>_..._<root>)
# move to the nearest leaf buffer of the same tree: on run flat8 such a clock pin,
# u_core_registers.result_stalled, read 405 ps of slew at the typical corner against
# the limit of 150 ps, and a trunk sink is clocked earlier than the leaves. Clock gates
# on trunk nets stay, since a leaf would delay their whole branch.
set trunk_moved 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-9]+(_[0-9]+)?(__f)?_(.+)$} [$inst getName] -> level_index f root]} continue
  if {[string match "leaf_*" [string range [$inst getName] 7 end]]} continue
  if {![info exists ::mfu_leaf_buffers($root)]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {![regexp {__s?e?df} [[$sink getMaster] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_d 1e18
    foreach other $::mfu_leaf_buffers($root) {
      lassign [[$other findITerm X] getAvgXY] ok ox oy
      set od [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$od < $best_d} {
        set best $other
        set best_d $od
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    incr trunk_moved
    puts [format "clock_sinks: %s from trunk %s to %s (%.0f um)" [$sink getName] \
      [$inst getName] [$best getName] [expr {$best_d / 1000.0}]]
  }
}
puts "clock_sinks: $moved sinks moved between leaves, $trunk_moved from trunk nets"
# the connections changed under the estimator: estimate again before the next edit
estimate_parasitics -placement
