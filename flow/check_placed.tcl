set failures {}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(MFU_PLACED)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# constraints in the flow's own mode; sign-off's early run judges func and shift
set ::env(MFU_MODE) flow

# a name that matches nothing
sta::redirect_string_begin
set status [catch {read_sdc $::env(MFU_SDC)} message]
set output [sta::redirect_string_end]
puts $output
if {$status} {
  lappend failures "the constraints stop: $message"
}
foreach line [split $output "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    lappend failures $line
  }
}

# unconstrained endpoints, unclocked registers, loops
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set output [sta::redirect_string_end]
puts $output

# Port 1 of every SRAM is tied off with clk1 low, so that clock pin is unclocked by design.
# scan_en is a false path in this mode, so the scan enables may be unconstrained.
set warning ""
foreach line [split $output "\n"] {
  if {[regexp {^(Warning|Error): (.*)} $line -> kind warning]} {
    if {![regexp {unclocked register|unconstrained endpoint} $warning]} {
      lappend failures $warning
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {[regexp {unclocked register} $warning] && ![regexp {[./]u_macro/clk1$} $pin]} {
      lappend failures "unclocked $pin"
    }
    if {[regexp {unconstrained endpoint} $warning] && ![regexp {/SCE$} $pin]} {
      lappend failures "unconstrained $pin"
    }
  }
}

# macros: fixed, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    lassign $other_box x_min y_min x_max y_max
    if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
  lappend failures "no macro found"
}

# supplies
# Cells are not legal yet after global placement, so the grid check leaves them to the netlist check.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower $type] net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: constraints, macros and supplies clean"
