# MFU_MODE selects the mode: func (the default, also when MFU_MODE is unset, as a chip
# reads the delivered copy) or shift, each of which sign-off reads, or flow, which
# flow/config.mk sets for the flow's own stages: the func periods with scan_en left free,
# so that shift paths also get hold repair.
if {[info exists ::env(MFU_MODE)]} {
  set mode $::env(MFU_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "mfu.sdc: unknown mode $mode"
}

if {$mode eq "shift"} {
  set period {core_clk 50.0 apb_pclk 50.0 tlm_clk 50.0}
  set setup_uncertainty {core_clk 1.5 apb_pclk 1.5 tlm_clk 1.5}
} else {
  set period {core_clk 12.5 apb_pclk 25.0 tlm_clk 16.0}
  set setup_uncertainty {core_clk 0.375 apb_pclk 0.75 tlm_clk 0.48}
}

# clocks
foreach clock {core_clk apb_pclk tlm_clk} {
  create_clock -name $clock -period [dict get $period $clock] [get_ports $clock]
  set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# test mode
if {$mode eq "func"} {
  # functional mode holds scan and the reset bypass off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode holds scan and the reset bypass off
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "flow"} {
  # the flow times the synchronized resets; with test_mode free, the bypass put the pin on every reset path, timed against each clock in turn
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # shift mode hands the resets to their pins
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram

# slew limit
# The cell Liberty's own default. The macro's Liberty limits address and mask slew to
# 0.04 ns, which no cell meets at the slow corner; the run-time copy holds those pins to
# the macro library's default of 0.5 ns instead, and the flow repairs to it.
set_max_transition 1.5 [current_design]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc port_budget {clock budget inputs outputs} {
  set reference [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget [get_ports $inputs]
    set_input_delay {*}$reference -min 0.0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget [get_ports $outputs]
    set_output_delay {*}$reference -min 0.0 [get_ports $outputs]
  }
}

if {$mode eq "shift"} {
  set budget {model 20.0 result 20.0 apb 20.0 tlm 20.0 other 20.0}
} else {
  set budget {model 5.6 result 6.25 apb 10.0 tlm 8.0 other 6.25}
}

# core_clk: model-in, result-out, chains 0 to 7
port_budget core_clk [dict get $budget model] {model_valid model_last model_data[*]} {model_ready}
port_budget core_clk [dict get $budget result] {result_ready} {result_valid result_last result_data[*]}
set core_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget core_clk [dict get $budget other] [lsearch -all -inline $core_chains scan_in*] [lsearch -all -inline $core_chains scan_out*]

# apb_pclk: APB3, chain 8
port_budget apb_pclk [dict get $budget apb] {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
port_budget apb_pclk [dict get $budget other] {scan_in[8]} {scan_out[8]}

# tlm_clk: telemetry pass-through, chain 9
port_budget tlm_clk [dict get $budget tlm] {tlm_in_valid tlm_in_data[*]} {tlm_out_valid tlm_out_data[*]}
port_budget tlm_clk [dict get $budget other] {scan_in[9]} {scan_out[9]}

# scan_en, against each clock of its own loads
# The tester changes scan_en between shift and capture with the three shift clocks low,
# and the shift clocks run in phase. In func mode the pin is held.
if {$mode eq "shift"} {
  foreach clock {core_clk apb_pclk tlm_clk} {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max [dict get $budget other] -add_delay [get_ports scan_en]
    set_input_delay {*}$reference -min 0.0 -add_delay [get_ports scan_en]
  }
  foreach launch {core_clk apb_pclk tlm_clk} {
    foreach capture {core_clk apb_pclk tlm_clk} {
      if {$launch eq $capture} continue
      # the shift clocks run in phase, so across them scan_en keeps the shift period for setup, and only each register's own clock checks its hold
      set_false_path -hold -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
    }
  }
}

# The flow leaves scan_en free only so that scan-in paths get hold repair. Its tree is
# built by location (flow/fanout_tree.tcl) and meets shift mode's 20 ns budget with over
# 20 ns to spare (run base_eco4), so the flow does not time it.
if {$mode eq "flow"} {
  set_false_path -from [get_ports scan_en]
}

# The exceptions below are left out on a top that holds the block as one timing view,
# so that they bound no path through the view: the reset bounds where the top has none
# of the block's registers, and the crossing limits because they start from the block's
# crossing registers by name. The flow's own mode takes whole clocks instead, since scan
# replacement swaps every register instance after the floorplan and the stage SDCs that
# the flow writes would keep empty lists.
proc block_registers {args} {
  set registers {}
  foreach register [all_registers {*}$args] {
    if {[string match sky130_fd_sc_hd__* [get_property $register ref_name]]} {
      lappend registers $register
    }
  }
  return $registers
}

# the registers of a clock whose names match, by RTL name
proc crossing_registers {clock pattern} {
  set registers {}
  foreach register [block_registers -clock $clock] {
    if {[regexp $pattern [string map {\\ ""} [get_full_name $register]]]} {
      lappend registers $register
    }
  }
  if {![llength $registers] && [llength [block_registers]]} {
    error "mfu.sdc: no $clock register matches $pattern"
  }
  return $registers
}

# resets
set own_registers [llength [block_registers]]
foreach reset {core_rst_n apb_presetn tlm_rst_n} {
  if {!$own_registers} continue
  # assertion is asynchronous, and release passes a reset synchronizer, or in shift mode the test_mode bypass with the pin held by the tester, so the pin only needs a bound
  set_max_delay 12.5 -ignore_clock_latency -from [get_ports $reset]
  # the reset synchronizer takes care of removal at the release, and the tester holds the pin while it shifts
  set_false_path -hold -from [get_ports $reset]
}

# core and APB crossings
# From the core, the response data, status levels, acknowledge and the core's
# synchronized reset cross; from APB, the request, its address, data and write flag.
if {$mode eq "flow"} {
  set core_to_apb [all_registers -clock core_clk]
  set apb_to_core [all_registers -clock apb_pclk]
} else {
  set core_to_apb [crossing_registers core_clk {^(u_core_registers\.(response_data\[|status_levels\[|acknowledge\$)|u_core_reset\.second_stage\$)}]
  set apb_to_core [crossing_registers apb_pclk {^u_apb_registers\.(request_address\[|request_data\[|request_write\$|request\$)}]
}
if {[llength $core_to_apb]} {
  # request, acknowledge and status levels pass mfu_synchronizer, and the held data is qualified by them; from registers, so that scan_en keeps its shift-mode budget
  set_max_delay 12.5 -ignore_clock_latency -from $core_to_apb -to [get_clocks apb_pclk]
}
if {[llength $apb_to_core]} {
  # request, acknowledge and status levels pass mfu_synchronizer, and the held data is qualified by them; from registers, so that scan_en keeps its shift-mode budget
  set_max_delay 12.5 -ignore_clock_latency -from $apb_to_core -to [get_clocks core_clk]
}
# the synchronizers and the held data need no hold check across unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# the synchronizers and the held data need no hold check across unrelated clocks
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
