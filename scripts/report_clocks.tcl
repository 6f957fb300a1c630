# usage: CORNER=slow|fast ODB=... [SPEF=...] openroad -exit scripts/report_clocks.tcl
# (without SPEF, placement parasitics)
# Clock insertion by clock (mean, least and greatest arrival at the register clock pins) and,
# for each SRAM, the arrival at clk0 against the registers that sample its read data.
set corner $::env(CORNER)
set libraries [dict create \
  slow {build/kit/sky130_fd_sc_hd__ss_100C_1v60.lib build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib} \
  fast {build/kit/sky130_fd_sc_hd__ff_n40C_1v95.lib build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib}]
if {![dict exists $libraries $corner]} {
  error "report_clocks: unknown corner $corner"
}
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(ODB)
set ::env(MFU_MODE) func
set ::clock_tree_built 1
read_sdc flow/mfu.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set side [expr {$corner eq "slow" ? "max" : "min"}]
proc clock_arrival { iterm } {
  set pin [get_pins -quiet [$iterm getName]]
  if {[llength $pin] != 1} {
    error "report_clocks: no timing pin for [$iterm getName]"
  }
  set arrival [get_property $pin arrival_${::side}_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "report_clocks: [$iterm getName] has no clock arrival"
  }
  return $arrival
}

# insertion by clock
foreach clock {core_clk apb_pclk tlm_clk} {
  # a latch's clock pin has no rising arrival, and the macros are reported below
  set arrivals {}
  set other 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_${side}_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && [get_property [get_cells -of_objects $pin] is_memory] != 1} {
      lappend arrivals $arrival
    } else {
      incr other
    }
  }
  if {[llength $arrivals] == 0} {
    error "report_clocks: no register of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock %s %s: %d register clock pins (%d others left out), mean %.3f ns, least %.3f ns, greatest %.3f ns" \
    $clock $corner [llength $arrivals] $other $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# SRAM clock pins against the registers of their read data
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match "dout0*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set registers {}
  array unset seen
  for {set level 0} {$level < 40 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set cell [$sink getInst]
        if {[info exists seen([$cell getName])] || [[$cell getMaster] isBlock]} continue
        set seen([$cell getName]) 1
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend registers $cell
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $registers] == 0} {
    error "report_clocks: no register samples the read data of [$inst getName]"
  }
  set arrivals [lmap register $registers { clock_arrival [$register findITerm CLK] }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set macro [clock_arrival [$inst findITerm clk0]]
  puts [format "macro %s %s: clk0 %.3f ns, %d read-data registers %.3f to %.3f ns (mean %.3f), skew to the mean %+.3f ns" \
    [$inst getName] $corner $macro [llength $registers] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $mean [expr {$macro - $mean}]]
}
if {$macros != 8} {
  error "report_clocks: $macros SRAMs, not 8"
}
