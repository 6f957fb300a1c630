set block [ord::get_db_block]
set core_chains 8

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# clock port behind a net, through buffers and clock gates
proc scan_clock_root { net } {
  set path {}
  while { [llength [$net getBTerms]] == 0 } {
    if { [info exists ::scan_root([$net getName])] } {
      set root $::scan_root([$net getName])
      break
    }
    lappend path $net
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      utl::error FLW 811 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {__(s?dlclkp|clkbuf|buf|dlygate|clkdlybuf)} $master] } {
      set input [expr { [$inst findITerm CLK] != "NULL" ? "CLK" : "A" }]
    } else {
      utl::error FLW 812 "clock net [$net getName] is driven by $master, which scan stitching does not trace"
    }
    set net [[$inst findITerm $input] getNet]
  }
  if { ![info exists root] } {
    set root [[lindex [$net getBTerms] 0] getName]
  }
  foreach traced $path {
    set ::scan_root([$traced getName]) $root
  }
  return $root
}

# whether a clock net lies behind a clock gate, through buffers
proc scan_clock_gated { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      utl::error FLW 819 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if { [regexp {__s?dlclkp} [[$inst getMaster] getName]] } {
      return 1
    }
    set input [expr { [$inst findITerm CLK] != "NULL" ? "CLK" : "A" }]
    set net [[$inst findITerm $input] getNet]
  }
  return 0
}

# the net a port reaches once past its port buffer

proc scan_port_net { port_name } {
  set port [[ord::get_db_block] findBTerm $port_name]
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $port_name]
    $port connect $net
  }
  set sinks [scan_sinks $net]
  if { [llength $sinks] == 1 } {
    set inst [[lindex $sinks 0] getInst]
    if { [regexp {__buf_} [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# order of a group: columns west to east, up and down in turn
proc scan_serpentine { flops } {
  set x_min 1e18
  set x_max -1e18
  set y_min 1e18
  set y_max -1e18
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set x_min [expr { min($x_min, $x) }]
    set x_max [expr { max($x_max, $x) }]
    set y_min [expr { min($y_min, $y) }]
    set y_max [expr { max($y_max, $y) }]
  }

  # a column width near sqrt(3 area / flops) keeps the mean hop shortest
  set area [expr { max(1.0, double($x_max - $x_min)) * max(1.0, double($y_max - $y_min)) }]
  set width [expr { sqrt(3.0 * $area / [llength $flops]) }]
  set columns [expr { max(2, 2 * int(ceil(($x_max - $x_min) / $width / 2.0))) }]
  set width [expr { max(1.0, double($x_max - $x_min + 1) / $columns) }]

  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr { int(($x - $x_min) / $width) }]
    set height [expr { $column % 2 == 0 ? $y : -$y }]
    lappend keyed [list $column $height [$flop getName] $flop]
  }
  set ordered [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 3]
  }
  return $result
}

# a flop whose output only feeds one flop input, such as a synchronizer's first stage
proc scan_bad_end { flop } {
  set net [[$flop findITerm Q] getNet]
  if { $net == "NULL" } {
    return 0
  }
  if { [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set sinks [scan_sinks $net]
  if { [llength $sinks] != 1 } {
    return 0
  }
  set sink [lindex $sinks 0]
  return [expr { [[$sink getInst] findITerm SCD] != "NULL" && [[$sink getMTerm] getName] == "D" }]
}

# flops by clock domain
set plain {}
foreach clock {core_clk apb_pclk tlm_clk} {
  set domain($clock) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__e?df} $master] } {
    lappend plain [$inst getName]
    continue
  }
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  if { [$inst findITerm CLK_N] != "NULL" } {
    utl::error FLW 813 "[$inst getName]: falling-edge flops are not stitched"
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if { ![info exists domain($root)] } {
    utl::error FLW 814 "[$inst getName] is clocked from port $root"
  }
  lappend domain($root) $inst
}

# only the reset synchronizers stay off the chains
if { [llength $plain] != 6 } {
  utl::error FLW 815 "expected six flops without scan, found [llength $plain]: $plain"
}
if { [llength $domain(tlm_clk)] != 258 } {
  utl::error FLW 816 "expected 258 telemetry flops, found [llength $domain(tlm_clk)]"
}

# The first and last flop of each core chain sit on the scan ports' paths, whose
# registers must lie within 0.5 ns of the clock's mean arrival. On run flat8 six chain
# ends were lane registers behind the lanes' clock gates, up to 1.53 ns after the mean
# at the slow corner. Each core chain therefore begins and ends on a flop without a
# clock gate, the nearest such flop to the chain's own first and last position.
set keyed {}
set ungated {}
foreach flop $domain(core_clk) {
  if { ![scan_clock_gated [[$flop findITerm CLK] getNet]] && ![scan_bad_end $flop] } {
    lappend ungated $flop
  }
  lappend keyed [list [lindex [$flop getLocation] 0] [$flop getName] $flop]
}
if { [llength $ungated] < 2 * $core_chains } {
  utl::error FLW 822 "only [llength $ungated] core flops without a clock gate, too few to end $core_chains chains"
}

# core chains balanced, in stripes west to east
set core {}
foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {
  lappend core [lindex $entry 2]
}
set total [llength $core]
set start 0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set length [expr { $total / $core_chains + ($chain < $total % $core_chains ? 1 : 0) }]
  set members($chain) [scan_serpentine [lrange $core $start [expr { $start + $length - 1 }]]]
  incr start $length
}

# the nearest flop without a clock gate that no chain end holds yet
proc scan_nearest_free { target candidates } {
  lassign [$target getLocation] tx ty
  set best ""
  set best_d 1e18
  foreach flop $candidates {
    if { [info exists ::scan_end_taken([$flop getName])] } {
      continue
    }
    lassign [$flop getLocation] x y
    set d [expr { abs($x - $tx) + abs($y - $ty) }]
    if { $d < $best_d || ($d == $best_d && [$flop getName] < [$best getName]) } {
      set best $flop
      set best_d $d
    }
  }
  return $best
}

# Each chain's end flops move, by exchange with another chain where needed, so that
# the lengths stay balanced: a flop taken from chain B for chain A's end is replaced in
# B by the gated flop it displaced.
array unset ::scan_end_taken
set gated_ends 0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  foreach end {first last} {
    set flops $members($chain)
    set index [expr { $end eq "first" ? 0 : [llength $flops] - 1 }]
    set current [lindex $flops $index]
    if { [lsearch -exact $ungated $current] >= 0 && ![info exists ::scan_end_taken([$current getName])] } {
      set ::scan_end_taken([$current getName]) 1
      continue
    }
    set pick [scan_nearest_free $current $ungated]
    set ::scan_end_taken([$pick getName]) 1
    incr gated_ends
    # the chain that holds the picked flop takes the displaced one in its place
    for { set other 0 } { $other < $core_chains } { incr other } {
      set at [lsearch -exact $members($other) $pick]
      if { $at >= 0 } {
        break
      }
    }
    if { $other == $chain } {
      set flops [lreplace $flops $at $at]
      if { $end eq "first" } {
        set flops [linsert $flops 0 $pick]
      } else {
        lappend flops $pick
      }
      set members($chain) $flops
    } else {
      set members($other) [lreplace $members($other) $at $at $current]
      set flops [lreplace $flops $index $index $pick]
      set members($chain) $flops
    }
  }
}
utl::info FLW 823 "scan stitching: $gated_ends core chain ends moved to flops without a clock gate"
set members(8) [scan_serpentine $domain(apb_pclk)]
set members(9) [scan_serpentine $domain(tlm_clk)]

set chains_file $::env(RESULTS_DIR)/scan_chains.txt
set listing [open $chains_file w]
puts $listing "# written by flow/scan_stitch.tcl: chain position instance"
for { set chain 0 } { $chain <= 9 } { incr chain } {
  set flops $members($chain)

  # a synchronizer's first stage must not end a chain, so the last other flop moves to the end
  set last [expr { [llength $flops] - 1 }]
  while { $last >= 0 && [scan_bad_end [lindex $flops $last]] } {
    incr last -1
  }
  if { $last < 0 } {
    utl::error FLW 817 "chain $chain has no flop to end on"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set previous [scan_port_net "scan_in\[$chain\]"]
  set wire 0
  set position 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    if { $position > 0 } {
      lassign [$flop getLocation] x y
      set wire [expr { $wire + abs($x - $x_last) + abs($y - $y_last) }]
    }
    lassign [$flop getLocation] x_last y_last
    puts $listing "$chain $position [regsub -all {\\(.)} [$flop getName] {\1}]"
    incr position
  }

  # the rtl ties scan_out low; the tie gives way to a buffer beside the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [scan_driver $port_net]
  set ties {}
  if { $driver == "NULL" || ![regexp {__buf_} [[[$driver getInst] getMaster] getName]] } {
    if { $driver != "NULL" } {
      lappend ties [$driver getInst]
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    set driver [$buffer findITerm X]
  }
  set input [[$driver getInst] findITerm A]
  set tied [$input getNet]
  if { $tied != "NULL" } {
    $input disconnect
    set tie_driver [scan_driver $tied]
    if { $tie_driver != "NULL" } {
      lappend ties [$tie_driver getInst]
    }
    if { [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0 } {
      odb::dbNet_destroy $tied
    }
  }
  $input connect $previous
  foreach tie $ties {
    set loaded 0
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set loaded 1
      }
    }
    if { !$loaded && [regexp {__conb_} [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
  }

  set microns [expr { $wire / double([$block getDbUnitsPerMicron]) }]
  utl::info FLW 818 [format "scan chain %d: %d flops, about %.0f um between them" $chain [llength $flops] $microns]
}
close $listing
