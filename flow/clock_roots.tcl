# A clock buffer beside each clock pin drives the tree's root wire.
#
# The tree builder puts its root buffer at the middle of the sinks, so on run base_eco4
# of commit 6496f76 the core_clk pin drove 760 um of wire to clkbuf_0_core_clk and a
# delay buffer 173 um away, 0.174 pF at ss, and the tlm_clk pin 1,100 um to the root
# buffer on the east side, 0.222 pF. Behind the buf_4 that the SDC puts on every input
# the edge at the core_clk pin was 0.75 ns at ss, and the chip could not be asked for
# a better one. Each clock pin now drives one clkbuf_16 a few um inside the core, and
# that buffer drives the root wire; detailed placement legalizes it (post_cts.tcl).
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach clock {core_clk apb_pclk tlm_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "clock_roots: no port $clock"
  }
  set net [$bterm getNet]
  set loads [llength [$net getITerms]]
  lassign [$bterm getFirstPinLocation] ok x y
  if {!$ok} {
    error "clock_roots: port $clock has no placed pin"
  }
  set x [expr {min(max($x, [$core xMin] + 3000), [$core xMax] - 3000)}]
  set y [expr {min(max($y, [$core yMin] + 3000), [$core yMax] - 3000)}]
  set inserted [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${clock}_root_driver]
  set driver [$block findInst [get_full_name $inserted]]
  if {$driver eq "NULL"} {
    error "clock_roots: no buffer was inserted on $clock"
  }
  set root [[$driver findITerm X] getNet]
  $root setSigType CLOCK
  set left [llength [[$bterm getNet] getITerms]]
  if {$left != 1} {
    error "clock_roots: the $clock pin still drives $left pins"
  }
  puts "clock_roots: $clock drives [$driver getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, which drives the $loads pins of the root net [$root getName]"
}
