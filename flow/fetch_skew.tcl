# Useful skew for the fetch's SRAM-side registers.
#
# On run flat6 (sign-off, slow corner) 130 of the 496 failing setup endpoints were
# u_fetch.macro_data, the worst at -0.888 ns, and the next groups were macro_write,
# macro_address and macro_select (-0.43 to -0.35 ns); the paths start at the lanes'
# queue heads. The paths that these registers launch, into the SRAMs and the scan
# chain, had 8.5 ns or more of setup slack on the same run. Their clock pins are
# therefore fed through one delay cell (MFU_FETCH_SKEW_CELL, about 0.9 ns at the slow
# corner) from their leaf net, in groups of at most MFU_FETCH_SKEW_GROUP pins, before
# timing repair; hold repair then pads the short paths into them.
set block [ord::get_db_block]
set patterns {u_fetch.macro_data* u_fetch.macro_address* u_fetch.macro_write* u_fetch.macro_select*}
set group_size $::env(MFU_FETCH_SKEW_GROUP)

array unset skew_pins
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set hit 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} { set hit 1 }
  }
  if {!$hit} continue
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
    error "fetch_skew: $name has no connected CLK pin"
  }
  lappend skew_pins([[$clk getNet] getName]) $clk
  incr count
}
if {$count < 300} {
  error "fetch_skew: expected over 300 fetch registers, found $count"
}

set index 0
foreach net_name [lsort [array names skew_pins]] {
  set iterms $skew_pins($net_name)
  for {set first 0} {$first < [llength $iterms]} {incr first $group_size} {
    set group [lrange $iterms $first [expr {$first + $group_size - 1}]]
    set pins {}
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/CLK"]
    }
    set n [llength $group]
    set location [list [expr {$sx / $n / 1000.0}] [expr {$sy / $n / 1000.0}]]
    insert_buffer -buffer_cell $::env(MFU_FETCH_SKEW_CELL) -load_pins $pins \
      -location $location -buffer_name fetch_skew_$index -net_name fetch_skew_net_$index
    incr index
  }
}
# the new nets are clock nets: routed on the clock layers, left alone by repair
foreach net [$block getNets] {
  if {[string match fetch_skew_net_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "fetch_skew: $count registers behind $index [string map {sky130_fd_sc_hd__ ""} $::env(MFU_FETCH_SKEW_CELL)] cells"
