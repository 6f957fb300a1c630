set block [ord::get_db_block]
set db [ord::get_db]

# reset synchronizers: the only registers named second_stage, beside their first_stage
set reset_synchronizers {}
foreach inst [$block getInsts] {
  if { [regexp {^(.+)[./]second_stage\$} [$inst getName] match prefix] } {
    lappend reset_synchronizers $prefix
  }
}
if { [llength $reset_synchronizers] != 3 } {
  utl::error FLW 801 "expected three reset synchronizers, found: $reset_synchronizers"
}

# enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set kept {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name match plain] } {
    continue
  }

  set synchronizer_flop 0
  foreach synchronizer $reset_synchronizers {
    foreach stage {first_stage second_stage} {
      if { [string first "$synchronizer.$stage\$" $name] == 0 || [string first "$synchronizer/$stage\$" $name] == 0 } {
        set synchronizer_flop 1
      }
    }
  }
  if { $synchronizer_flop } {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster sky130_fd_sc_hd__s$plain]
  if { $scan_master == "NULL" } {
    utl::error FLW 802 "$name: $master_name has no scan twin"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$scan_master findMTerm [$mterm getName]] == "NULL" } {
      utl::error FLW 803 "[$scan_master getName] lacks pin [$mterm getName] of $master_name"
    }
  }

  # swapMaster refuses masters with more pins, so the flop is built anew under its own name
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan" 0 [$inst getModule]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if { [$inst isPlaced] } {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# the six reset synchronizer flops stay plain because test_mode bypasses them
if { [llength $kept] != 6 } {
  utl::error FLW 804 "expected six reset synchronizer flops, found [llength $kept]: $kept"
}
utl::info FLW 805 "scan replace: $swapped flops swapped, kept [join $kept {, }]"
