# usage: KIT=build/kit OUT=build/unit_cells yosys -c scripts/unit_cells.tcl
yosys -import

set kit $::env(KIT)
set out $::env(OUT)
file mkdir $out

# flow settings and sources
proc flow_setting {name} {
  set file [open flow/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*\\??=\\s*(\\S.*)$" $text -> value]} {
    error "unit_cells: flow/config.mk sets no $name"
  }
  return [string trim $value]
}

set synth_args [flow_setting SYNTH_ARGS]
set abc_script [expr {[flow_setting ABC_AREA] ? "abc_area.script" : "abc_speed.script"}]
set abc_period [flow_setting ABC_CLOCK_PERIOD_IN_PS]
set sources [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
set platform $::env(FLOW_HOME)/platforms/sky130hd

# kit views, as the flow reads them
set libs [list $kit/sky130_fd_sc_hd__ss_100C_1v60.lib $kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set liberty_args [concat {*}[lmap lib $libs { list -liberty $lib }]]
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$libs
set lib_cells [tee -q -s result.string select -list-mod =A:liberty_cell]

# the platform's dont-use cells: probe and multi-supply cells
set dont_use {}
foreach cell $lib_cells {
  if {[regexp {__(probe|lpflow_)} $cell]} {
    lappend dont_use -dont_use $cell
  }
}

# sources
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top mfu {*}$sources \
  $platform/cells_clkgate_hd.v]
foreach cell $lib_cells {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top mfu
opt_clean -purge

# Synthesis as in the flow, without -flatten. -hieropt (SYNTH_OPT_HIER in the flow
# scripts) carries constants and unused outputs across module ports, as flattening would.
set synth_args [concat $synth_args -hieropt -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top mfu -run :fine {*}$synth_args
synth -top mfu -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# mapping
techmap -map $platform/cells_latch_hd.v
dfflibmap {*}$liberty_args {*}$dont_use
opt
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/$abc_script {*}$liberty_args {*}$dont_use -constr $out/abc.constr -D $abc_period
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped
tee -q -o $out/stat.txt stat {*}$liberty_args

# slang makes one module per instance, named after its path (module$mfu.path), so a
# module's count is its instance's. Buffers and ties are counted apart, as sign-off
# counts logic cells.
proc count {module patterns} {
  set name [string map {[ ? ] ?} $module]
  set text [tee -q -s result.string select -count {*}[lmap pattern $patterns { string cat $name/t:$pattern }]]
  if {![regexp {(\d+) objects} $text -> number]} {
    error "unit_cells: no count for $module"
  }
  return $number
}

# standard-cell area of one module, without the macro, which the cell Liberty does not hold
proc area {module cells} {
  set text [tee -q -s result.string stat -liberty [lindex $::libs 0] [string map {[ ? ] ?} $module]]
  if {[regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> value]} {
    return $value
  }
  if {$cells} {
    error "unit_cells: no area for $module"
  }
  return 0.0
}

# units by module, from rtl/
set groups {
  mfu_mac_lane {MAC lanes}
  mfu_operand_fetch {fetch and crossbar}
  mfu_operand_crossbar {fetch and crossbar}
  mfu_sram_bank {fetch and crossbar}
  mfu_model_loader loader
  mfu_inertia_accumulator {inertia accumulator}
  mfu_column_builder {column builder}
  mfu_sparse_factorizer {sparse factorizer}
  mfu_solver solver
  mfu_pivot_reciprocal reciprocal
  mfu_apb_registers registers
  mfu_core_registers registers
  mfu_telemetry_pipe telemetry
}
set order {{MAC lanes} {fetch and crossbar} loader {inertia accumulator} {column builder} {sparse factorizer}
  solver reciprocal registers telemetry other}

set paths {}
foreach module [tee -q -s result.string select -list-mod mfu*] {
  set path [expr {$module eq "mfu" ? "mfu" : [lindex [split $module \$] 1]}]
  dict set paths $path $module
}

set instances [open $out/instances.tsv w]
puts $instances "instance\tmodule\tgroup\tcells\tbuffers_ties\tregisters\tarea_um2"
set totals {}
foreach path [lsort [dict keys $paths]] {
  set module [dict get $paths $path]

  # the unit is the instance directly under mfu that holds this one
  set owner mfu
  set words [split $path .]
  for {set length 2} {$length <= [llength $words]} {incr length} {
    set prefix [join [lrange $words 0 $length-1] .]
    if {[dict exists $paths $prefix]} {
      set owner [lindex [split [dict get $paths $prefix] \$] 0]
      break
    }
  }
  set group [expr {[dict exists $groups $owner] ? [dict get $groups $owner] : "other"}]

  set cells [count $module sky130_fd_sc_hd__*]
  set drives [count $module {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__bufbuf_* sky130_fd_sc_hd__clkbuf_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__conb_*}]
  set registers [count $module {sky130_fd_sc_hd__df* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}]
  set cell_area [area $module $cells]
  puts $instances "$path\t[lindex [split $module \$] 0]\t$group\t$cells\t$drives\t$registers\t$cell_area"

  set units [expr {$owner eq [lindex [split $module \$] 0] && $owner ne "mfu" ? 1 : 0}]
  foreach {key value} [list units $units cells $cells drives $drives registers $registers area $cell_area] {
    dict set totals $group $key [expr {([dict exists $totals $group $key] ? [dict get $totals $group $key] : 0) + $value}]
  }
}
close $instances

# by unit
set summary [open $out/units.tsv w]
puts $summary "group\tinstances\tcells\tlogic_cells\tregisters\tarea_um2"
set all {cells 0 logic 0 registers 0 area 0}
foreach group $order {
  if {![dict exists $totals $group]} {
    continue
  }
  set cells [dict get $totals $group cells]
  set logic [expr {$cells - [dict get $totals $group drives]}]
  set registers [dict get $totals $group registers]
  set cell_area [dict get $totals $group area]
  puts $summary [format "%s\t%d\t%d\t%d\t%d\t%.0f" $group [dict get $totals $group units] $cells $logic $registers $cell_area]
  dict incr all cells $cells
  dict incr all logic $logic
  dict incr all registers $registers
  dict set all area [expr {[dict get $all area] + $cell_area}]
}
puts $summary [format "total\t\t%d\t%d\t%d\t%.0f" [dict get $all cells] [dict get $all logic] [dict get $all registers] [dict get $all area]]
close $summary

set summary [open $out/units.tsv]
puts [read $summary]
close $summary
