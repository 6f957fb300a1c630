# usage: MFU_MODE=func|shift ODB=.../6_final.odb SPEF=.../ss_100C_1v60.spef [SDC=flow/mfu.sdc] [KIT=build/kit]
#        openroad -exit -no_splash -threads 2 scripts/exception_endpoints.tcl
# Endpoints that each path exception covers in one mode at the slow corner. An exception
# covers the endpoints of the paths that its -from, -through and -to select, counted once
# each, setup and hold together, with every delay limit in force and no false path yet.
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/mfu.sdc"}]
if {![info exists ::env(MFU_MODE)]} {
  error "exception_endpoints: set MFU_MODE to func or shift"
}

read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(ODB)
read_spef $::env(SPEF)

# path exceptions are held back while the SDC is read, and kept with their line
set held {}
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
foreach command $exception_commands {
  set origin [namespace origin $command]
  if {$origin eq "::$command"} {
    rename ::$command ::real_$command
    set origin ::real_$command
  } else {
    rename ::$command {}
  }
  set real($command) $origin
  proc ::$command {args} [format {
    set site ?
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [file tail [dict get $frame file]] ne "exception_endpoints.tcl"} {
        set site [file tail [dict get $frame file]]:[dict get $frame line]
        break
      }
    }
    lappend ::held [list %s $site $args]
  } $command]
}

set ::clock_tree_built 1
uplevel #0 [list source $sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the timer infers its clock gating checks at the first update
report_worst_slack -max > /dev/null

proc endpoints {side filter} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$filter] {
    dict set pins [get_full_name [$path_end pin]] 1
  }
  return [dict keys $pins]
}

# delay limits first, since they time paths that have no clock of their own
foreach call $held {
  lassign $call command site arguments
  if {$command in {set_max_delay set_min_delay}} {
    $real($command) {*}$arguments
  }
}

set total 0
foreach call $held {
  lassign $call command site arguments
  set filter {}
  set named {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      set objects [lindex $arguments [incr index]]
      lappend filter $word $objects
      lappend named $word [join [lmap object $objects { get_full_name $object }] ,]
    } elseif {$word in {-comment -name -group}} {
      incr index
    }
  }
  if {$command eq "set_clock_groups"} {
    error "exception_endpoints: set_clock_groups at $site is not counted by this script"
  }
  set count [llength [endpoints min_max $filter]]
  incr total $count
  puts [format "exception %-14s %-10s %6d  %s" $command $site $count $named]
}

foreach call $held {
  lassign $call command site arguments
  if {$command ni {set_max_delay set_min_delay}} {
    $real($command) {*}$arguments
  }
}
puts "excepted endpoints $::env(MFU_MODE): $total from [llength $held] calls"
puts "timed endpoints $::env(MFU_MODE): [llength [endpoints max {}]]"
