# sessions of scripts/read_views.py, chosen by READ_MODE; the caller reads the lines that start with "view"
proc require {files {values {}}} {
  foreach name [concat $files $values] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "read_views: $name is not set"
    }
  }
  foreach name $files {
    foreach file $::env($name) {
      if {![file exists $file]} {
        error "read_views: $name names $file, which is missing"
      }
    }
  }
}

require {} {READ_MODE}

set interfaces {
  model_in {{model_valid model_last model_data[*]} {model_ready}}
  result_out {{result_ready} {result_valid result_last result_data[*]}}
  apb {{apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}}
  telemetry_in {{tlm_in_valid tlm_in_data[*]} {}}
  telemetry_out {{} {tlm_out_valid tlm_out_data[*]}}
}

# the first pin of the data path, past the launching clock's network
proc path_start {end} {
  set pins [lreverse [[$end path] pins]]
  foreach pin $pins {
    if {![sta::is_clock $pin]} {
      return $pin
    }
  }
  return [lindex $pins 0]
}

proc worst_end {corner ports direction side} {
  set objects [get_ports $ports]
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $objects -path_delay $side -scenes $corner \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $objects -path_delay $side -scenes $corner \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  }
  set worst {}
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# worst slack of each interface, direction and check; the paths go to REPORT
proc report_interfaces {session corner} {
  foreach {interface groups} $::interfaces {
    foreach direction {in out} ports $groups {
      if {![llength $ports]} continue
      foreach {check side} {setup max hold min} {
        set end [worst_end $corner $ports $direction $side]
        if {$end eq ""} {
          puts "view slack $session $corner $interface $direction $check none"
          continue
        }
        puts [format "view slack %s %s %s %s %s %.4f %s %s" $session $corner $interface $direction $check \
          [sta::time_sta_ui [$end slack]] [get_full_name [path_start $end]] [get_full_name [$end pin]]]
        if {[info exists ::env(REPORT)]} {
          if {$direction eq "in"} {
            set where [list -from [get_ports $ports]]
          } else {
            set where [list -to [get_ports $ports]]
          }
          sta::redirect_file_append_begin $::env(REPORT)
          puts "== $session $corner $interface $direction $check"
          report_checks {*}$where -path_delay $side -scenes $corner \
            -format full_clock_expanded -fields {slew cap} -digits 4
          sta::redirect_file_end
        }
      }
    }
  }
}

proc report_overall {session corner} {
  foreach {check side} {setup max hold min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts "view worst $session $corner $check $worst"
  }
}

# worst slack through each pin of the view, for the comparison with and without the SDC's exceptions
proc report_pins {session} {
  foreach object [get_pins u_mfu/*] {
    set pin [get_full_name $object]
    foreach side {max min} {
      set slack [get_property $object slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        puts [format "view pin %s %s %s %.4f" $session $pin $side $slack]
      }
    }
  }
}

# the register that the SDC's budgets count from, with its early and late arrival
proc report_references {corner} {
  foreach clock {core_clk apb_pclk tlm_clk} {
    set pin [get_pins [lindex [dict get [at_mean_arrival $clock] -reference_pin] 0]]
    puts [format "view reference %s %s %s %.4f %.4f %.4f" $corner $clock [get_full_name $pin] \
      [mean_clock_arrival $clock $corner] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

proc open_report {} {
  if {[info exists ::env(REPORT)]} {
    close [open $::env(REPORT) w]
  }
}

switch $::env(READ_MODE) {
  abstract {
    # The block's late and early views as the max and min libraries of each corner, on a
    # one-instance top with the block SDC as it is delivered. The views carry the block's
    # OCV, so the SDC's derate stays off the view's own cell. With EXCEPTIONS drop the
    # SDC's path exceptions are left out, to show that none of them covers a path here.
    require {WRAPPER SDC VIEWS_SS VIEWS_FF CELLS_SS CELLS_FF SRAM_LIB} {EXCEPTIONS}
    define_corners ss ff
    foreach corner {ss ff} {
      set cells $::env(CELLS_[string toupper $corner])
      lassign $::env(VIEWS_[string toupper $corner]) early late
      read_liberty -corner $corner $cells
      read_liberty -corner $corner $::env(SRAM_LIB)
      read_liberty -corner $corner -min $early
      read_liberty -corner $corner -max $late
    }
    read_verilog $::env(WRAPPER)
    link_design mfu_top
    if {$::env(EXCEPTIONS) eq "drop"} {
      foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
        rename $command {}
        proc $command {args} {}
      }
    }

    # the clocks are still ideal while the SDC is read, so its budgets count from the clock at
    # the pin; MFU_MODE is unset, as on a chip that reads the SDC as delivered
    unset -nocomplain ::env(MFU_MODE)
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */mfu]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */mfu]
    set session [expr {$::env(EXCEPTIONS) eq "drop" ? "abstract_bare" : "abstract"}]
    if {$session eq "abstract"} {
      open_report
    }
    foreach corner {ss ff} {
      report_interfaces $session $corner
    }
    report_pins $session
  }
  block {
    # the final database as sign-off reads it
    require {ODB SPEF CELL_LIBS SRAM_LIB SDC} {CORNER}
    set corner $::env(CORNER)
    define_corners $corner
    read_liberty -corner $corner $::env(CELL_LIBS)
    read_liberty -corner $corner $::env(SRAM_LIB)
    read_db $::env(ODB)
    read_spef -corner $corner $::env(SPEF)
    set ::clock_tree_built 1
    set ::env(MFU_MODE) func
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set sta_recovery_removal_checks_enabled 1
    open_report
    report_interfaces block $corner
    report_overall block $corner
    report_references $corner
  }
  spef {
    # the hand-off netlist with one corner's parasitics
    require {NETLIST SPEF CELL_LIBS SRAM_LIB} {CORNER}
    read_liberty $::env(CELL_LIBS)
    read_liberty $::env(SRAM_LIB)
    read_verilog $::env(NETLIST)
    link_design mfu
    read_spef $::env(SPEF)
    report_parasitic_annotation -report_unannotated
    puts "view spef $::env(CORNER) done"
  }
  default {
    error "read_views: unknown READ_MODE $::env(READ_MODE)"
  }
}
