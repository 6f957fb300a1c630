# Input buffers for the scan_in ports whose first load is a scan cell.
#
# Scan stitching (scan_stitch.tcl) adds the scan_in ports' loads after the flow buffers
# its ports, so that on run flat6 scan_in[1], [3], [7] and [9] reached a scan flop with no
# buffer, and sign-off's electrical check asks for one at each port that switches. A
# port whose net already ends on a buffer or delay cell keeps it.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {__(buf|bufbuf|clkbuf|dlygate|dlymetal)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} continue
  lassign [$bterm getFirstPinLocation] ok x y
  set core [$block getCoreArea]
  # a few um inside the core, at the pin's position along its edge
  set x [expr {min(max($x, [$core xMin] + 5000), [$core xMax] - 5000)}]
  set y [expr {min(max($y, [$core yMin] + 5000), [$core yMax] - 5000)}]
  set name [string map {\\ "" [ _ ] ""} [$bterm getName]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${name}_port_buffer
  incr added
}
puts "port_buffers: $added scan_in ports buffered"
