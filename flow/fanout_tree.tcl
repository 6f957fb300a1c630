# Buffer trees for the few nets with thousands of loads (scan_en behind its port buffer,
# the core's synchronized reset), built by location before repair_design. The resizer
# buffers such a net along one Steiner tree, which held the repair after global
# placement for well over an hour at this size; here the loads are split into tiles of
# at most fanout_tile_loads, each tile gets a buffer at the centre of its loads, and the
# buffers are split again until the driver sees few enough. repair_design then sizes the
# buffers and repairs what remains. Clock nets are left to the clock tree.

proc fanout_is_clock { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(CLK|GATE|clk0|clk1)$} [[$iterm getMTerm] getName]] } {
      return 1
    }
  }
  return 0
}

proc fanout_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc fanout_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# one level: loads of net into tiles, one buffer per tile driven by net
proc fanout_level { net loads master_name limit level } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 821 "fanout tree: no master $master_name"
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [fanout_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [expr { [tcl::mathfunc::max {*}$xs] + 1 }]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [expr { [tcl::mathfunc::max {*}$ys] + 1 }]
  set tiles [expr { double([llength $loads]) / $limit }]
  set aspect [expr { double($x1 - $x0) / ($y1 - $y0) }]
  set nx [expr { max(1, int(ceil(sqrt($tiles * $aspect)))) }]
  set ny [expr { max(1, int(ceil($tiles / $nx))) }]
  # a skewed spread can leave a tile over the limit: refine until none is
  while 1 {
    array unset members
    foreach iterm $loads x $xs y $ys {
      set i [expr { ($x - $x0) * $nx / ($x1 - $x0) }]
      set j [expr { ($y - $y0) * $ny / ($y1 - $y0) }]
      lappend members($i,$j) [list $iterm $x $y]
    }
    set over 0
    foreach key [array names members] {
      if { [llength $members($key)] > $limit } {
        set over 1
      }
    }
    if { !$over || $nx * $ny > [llength $loads] } {
      break
    }
    incr nx
    incr ny
  }
  set buffers {}
  set base [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  set index 0
  foreach key [lsort [array names members]] {
    set sx 0
    set sy 0
    foreach member $members($key) {
      lassign $member iterm x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set count [llength $members($key)]
    set name "fanout_${base}_${level}_${index}"
    incr index
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block $name]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    foreach member $members($key) {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $out
    }
    $inst setLocation [expr { $sx / $count - [$master getWidth] / 2 }] [expr { $sy / $count }]
    $inst setPlacementStatus PLACED
    lappend buffers [$inst findITerm A]
  }
  return $buffers
}

proc fanout_tree { net limit } {
  set loads [fanout_loads $net]
  set total [llength $loads]
  set level 0
  set master sky130_fd_sc_hd__buf_4
  while { [llength $loads] > $limit } {
    set loads [fanout_level $net $loads $master $limit $level]
    set master sky130_fd_sc_hd__buf_8
    incr level
  }
  utl::info FLW 820 "fanout tree: [$net getName], $total loads, $level levels"
}

set fanout_min_loads 1000
set fanout_tile_loads 48
set fanout_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net getITermCount] < $fanout_min_loads } {
    continue
  }
  if { [fanout_is_clock $net] } {
    continue
  }
  lappend fanout_nets $net
}
foreach net $fanout_nets {
  fanout_tree $net $fanout_tile_loads
}
