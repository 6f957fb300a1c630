# ECO on the routed database (make eco FLOW_VARIANT=NEW ECO_FROM=OLD).
# The new variant's results hold a copy of the old one's 5_route.odb and .sdc;
# this script repairs on parasitics extracted from the routed wires, reroutes
# only the nets that the repair changed, and writes 5_route.odb again, from which
# the stock finishing steps make the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] tie_padding.tcl]

set ::clock_tree_built 1
source $::env(MFU_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "eco: 5_route.odb carries no global routes to start from"
}

# Each net's pins and their cells' places, to find what the repair changes.
proc net_signatures {block} {
  set sig [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    dict set sig [$net getName] [lsort $pins]
  }
  return $sig
}

proc report_state {label} {
  puts "eco $label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout
}

# extraction feeds the timer only through a SPEF
proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_spef $::env(OBJECTS_DIR)/$name.spef
}

remove_fillers
# Sign-off's own parasitics (its parasitics/CORNER.spef), where given, put the repair within
# a few tens of ps of sign-off's slack; the flow's extraction read run flat9 0.26 ns better
# than sign-off's slow corner (+0.20 against -0.064 ns).
if {[env_var_exists_and_non_empty MFU_ECO_SPEF_SLOW]} {
  read_spef -corner slow $::env(MFU_ECO_SPEF_SLOW)
  read_spef -corner fast $::env(MFU_ECO_SPEF_FAST)
} else {
  extract_and_read 7_eco_before
}
report_state "before repair, extracted parasitics"

set before [net_signatures $block]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# A net that still breaks an antenna rule at a macro's input gets a buffer beside that
# pin, so that the long wire drives the buffer's larger gate and keeps its diodes. On run
# flat9 one net into an SRAM's address pin kept a met3 side-area ratio of 12,968 against
# 10,277; the detailed router's repair adds no diode to a net that has some, and 11 more
# diodes (run flat9r) did not clear it.
set antenna_pins {}
if {[env_var_exists_and_non_empty MFU_ECO_ANTENNA_REPORT]} {
  set stream [open $::env(MFU_ECO_ANTENNA_REPORT)]
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: } $line]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match "*VIOLATED*" $line] && $pin ne "" && $pin ni $antenna_pins} {
      lappend antenna_pins $pin
    }
  }
  close $stream
}
set buffered 0
foreach pin $antenna_pins {
  set slash [string last "/" $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: antenna pin $pin: no such instance"
  }
  if {![[$inst getMaster] isBlock]} {
    # a buffer's input: the largest buffer has the largest gate, which lowers the ratio
    # (run flat9f: a repeater that this script had put on a port net, 10% over on met3)
    if {[regexp {^sky130_fd_sc_hd__buf_[0-9]+$} [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
      puts "eco: $pin: [$inst getName] resized to sky130_fd_sc_hd__buf_16"
    }
    continue
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] ok x y
  set box [$inst getBBox]
  # 4 um outside the macro edge nearest to the pin
  set gap 4000
  set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] d bx by
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1} {
    error "eco: antenna pin $pin matches [llength $sta_pin] pins"
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $sta_pin \
    -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
    -buffer_name mfu_antenna_buffer_$buffered -net_name mfu_antenna_net_$buffered
  puts "eco: buffer mfu_antenna_buffer_$buffered beside $pin"
  incr buffered
}
puts "eco: $buffered macro pins buffered for antenna ratios"

# An output port more than MFU_ECO_PORT_REACH um from its driver gets a buffer halfway.
# On run flat9e, scan_out[7] was driven by the chain-end buffer beside its last flop,
# 1,819 um from the port, and read 1.581 ns of slew at the slow corner against 1.5;
# the repair had left it.
set reach [expr {[env_var_exists_and_non_empty MFU_ECO_PORT_REACH] ? $::env(MFU_ECO_PORT_REACH) : 1000}]
set dbu [$block getDbUnitsPerMicron]
set repeated 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] ok px py
  if {!$ok} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok dx dy
    set d [expr {double(abs($dx - $px) + abs($dy - $py)) / $dbu}]
    if {$d <= $reach} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      error "eco: net [$net getName] of port [$bterm getName] matches [llength $sta_net] nets"
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $sta_net \
      -location [list [expr {($dx + $px) / 2.0 / $dbu}] [expr {($dy + $py) / 2.0 / $dbu}]] \
      -buffer_name mfu_port_buffer_$repeated -net_name mfu_port_net_$repeated
    puts [format "eco: buffer mfu_port_buffer_%d halfway along %s (%.0f um)" $repeated [$bterm getName] $d]
    incr repeated
  }
}
puts "eco: $repeated output ports given a buffer halfway"

# An SRAM clock pin on a register leaf net puts the long wire to the macro on that leaf, and
# slows the edge at its registers. Where a register's clock pin reads over
# MFU_ECO_CLOCK_SLEW ns at the slow corner, the macro's pin gets a clkbuf_16 beside the
# leaf buffer. On the clean rebuild's base_eco3, leaf nets with one or two SRAM pins 400
# to 800 um away gave 15 registers 151.6 ps at the typical corner against 150 (0.244 ns at
# the slow corner); their ratio of slow to typical slew is about 1.6.
set clock_slew_limit [expr {[env_var_exists_and_non_empty MFU_ECO_CLOCK_SLEW] ? $::env(MFU_ECO_CLOCK_SLEW) : 0.225}]
set isolated 0
set clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match clk* [[$iterm getMTerm] getName]] && $net ne "NULL" && $net ni $clock_nets} {
      lappend clock_nets $net
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach net $clock_nets {
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    error "eco: clock net [$net getName] matches [llength $sta_net] nets"
  }
  set driver ""
  set macro_pins {}
  set worst 0.0
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] eq "output"} {
      set driver [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
      lappend macro_pins $pin
    } else {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  if {$driver eq "" || $driver eq "NULL" || $worst <= $clock_slew_limit} continue
  lassign [$driver getLocation] dx dy
  foreach macro_pin $macro_pins {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $macro_pin \
      -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
      -buffer_name mfu_macro_clock_buffer_$isolated -net_name mfu_macro_clock_net_$isolated
    puts [format "eco: buffer mfu_macro_clock_buffer_%d for %s on %s (register clock slew %.3f ns)" \
      $isolated [get_full_name $macro_pin] [$net getName] $worst]
    incr isolated
  }
}
puts "eco: $isolated macro clock pins buffered"

# A register clock pin that a branch net of the tree reaches directly reads the branch's
# long wire. On release 1.2's first round g_lane[2].u_lane.b0[13] read 396 ps at the
# typical corner against 150, on a level-3 net of its lane's tree. Such a pin gets a
# clkbuf_4 beside its register.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_clock_pins $pin
  }
}
set pin_buffers 0
foreach pin $register_clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name mfu_clock_pin_buffer_$pin_buffers -net_name mfu_clock_pin_net_$pin_buffers
  puts [format "eco: buffer mfu_clock_pin_buffer_%d for %s (clock slew %.3f ns)" $pin_buffers [get_full_name $pin] $slew]
  incr pin_buffers
}
puts "eco: $pin_buffers register clock pins buffered"

# In shift mode every scan register is a port register, so each must be clocked within
# 1.5 ns of the mean arrival of its clock. On release 1.2's first round the gated tree of
# bank 1's read-data registers was 1.618 ns early at the slow corner. A gated tree whose
# registers lie more than MFU_ECO_EARLY ns (1.25) ahead of that mean gets a clock buffer
# at its root, the slowest of a short list that keeps its registers no later than the mean.
set early_limit [expr {[env_var_exists_and_non_empty MFU_ECO_EARLY] ? $::env(MFU_ECO_EARLY) : 1.25}]
foreach clock {core_clk apb_pclk tlm_clk} {
  set pins {}
  set total 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend pins [list $pin $arrival]
    set total [expr {$total + $arrival}]
  }
  if {![llength $pins]} continue
  set mean [expr {$total / [llength $pins]}]
  set roots {}
  foreach entry $pins {
    lassign $entry pin arrival
    if {$mean - $arrival <= $early_limit} continue
    # up the tree through clock buffers and inverters to the net that the gate drives
    set net [get_nets -of_objects $pin]
    while {1} {
      set driver [get_pins -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      if {![regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv)_} [get_property $cell ref_name]]} break
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    set name [get_full_name $net]
    if {![dict exists $roots $name]} {
      dict set roots $name [list $net $pin $arrival]
    }
  }
  set delayed 0
  dict for {name entry} $roots {
    lassign $entry net pin arrival
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "eco: early register [get_full_name $pin] hangs on $name, which no cell drives, left"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [$inst getLocation] x y
    set buffer_name mfu_early_tree_buffer_${clock}_$delayed
    set created [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net $net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name mfu_early_tree_net_${clock}_$delayed]
    set buffer [sta::sta_to_db_inst $created]
    set buffer_name [$buffer getName]
    set chosen sky130_fd_sc_hd__clkbuf_2
    foreach master {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1} {
      if {$mean - [get_property $pin arrival_max_rise] <= $early_limit - 0.15} break
      set previous [$buffer getMaster]
      $buffer swapMaster [[ord::get_db] findMaster $master]
      if {[get_property $pin arrival_max_rise] > $mean} {
        $buffer swapMaster $previous
        break
      }
      set chosen $master
    }
    puts [format "eco: %s %s at the root %s, %s from %.3f to %.3f ns against a mean of %.3f ns" \
      $buffer_name $chosen $name [get_full_name $pin] $arrival [get_property $pin arrival_max_rise] $mean]
    incr delayed
  }
  puts "eco: $delayed early $clock trees delayed"
}

repair_design
# repair_design reads the SPEF-less nets by wire load (EST-0027) and left a buffer_4
# driving 723 um and 41 diodes at 1.522 ns against 1.5 (clean rebuild, base_eco3). The
# driver of each pin still over its slew limit is taken one size up.
tee -quiet -file $::env(REPORTS_DIR)/7_eco_slew.rpt {report_check_types -max_slew -violators}
set stream [open $::env(REPORTS_DIR)/7_eco_slew.rpt]
set upsized {}
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst eq "NULL" || $inst in $upsized} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__(?:buf|clkbuf))_([0-9]+)$} $master -> family size]} {
    puts "eco: slew at $name: driver [$inst getName] is $master, left"
    continue
  }
  set sizes [expr {[string match *clkbuf $family] ? {1 2 4 8 16} : {1 2 4 6 8 12 16}}]
  set next [lsearch -exact $sizes $size]
  if {$next < 0 || $next == [llength $sizes] - 1} continue
  set larger ${family}_[lindex $sizes [expr {$next + 1}]]
  $inst swapMaster [[ord::get_db] findMaster $larger]
  lappend upsized $inst
  puts "eco: slew at $name: [$inst getName] resized from $master to $larger"
}
close $stream
puts "eco: [llength $upsized] drivers resized for slew"
# The extraction here read setup 0.30 ns better than sign-off's slow corner with its
# maximum RC on run flat6 (-0.59 against -0.89 ns), so setup is repaired with that margin.
repair_timing -setup -setup_margin $::env(MFU_ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells may move when legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# conb_1's padding held the placement of the new cells only; the check reads the cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Nets whose pins changed or whose cells moved lose their wires and are routed again.
set after [net_signatures $block]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets rerouted"

# An earlier version also destroyed the wires of every net whose path turns a corner
# into an extended end point (907 on run flat8), taken for the cause of run flat6's
# DRT-1010; its detailed routing then began at 805,966 violations (run flat8e), while
# detailed routing of the unchanged database was clean (run flat8d). Only the nets
# that the repair changed are rerouted now.
global_route -end_incremental -allow_congestion
global_connect
# a trial of the repair alone stops here, with nothing written
if {[env_var_exists_and_non_empty MFU_ECO_REPAIR_ONLY]} {
  exit
}

source [file join [file dirname [info script]] route_retry.tcl]

set args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
route_with_retry 7_eco_route {*}$args

# antenna repair follows in a process of its own (flow/eco_antennas.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
extract_and_read 7_eco_after
report_state "after repair and routing, extracted parasitics"
