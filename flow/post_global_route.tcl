# Antenna repair on the global routes, with margin, then repair of what the diodes load.
#
# On run flat6 the detailed-route step found 1,011 antenna violations, and two rounds of
# repair and reroute left 63 nets (sign-off: ratios up to about 5,100 against 4,400 to
# 4,500), since the repair adds no second diode to a net that has one (GRT-0243).
# Diodes placed here, against 70% of each ratio limit, leave the detailed router's own
# rounds only the nets that routing lengthens. The incremental routes of the repair go on
# with the overflow that the first route went on with (see pre_global_route.tcl).
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas

# The stock repair on global-route parasitics runs before this hook, so on run flat8 the
# 21,174 diodes placed here went unrepaired: sign-off found 745 pins over the slew limit
# and 25 over the capacitance limit at the slow corner, all on diode-loaded nets driven
# by the placer's buffers. The design is repaired again with the diodes in, at the
# margins of pre_global_route.tcl, and the changed nets are routed again.
# The estimator records every net that the diodes changed as invalid, and only an
# estimate from placement clears that record: without it each repair stops with EST-0104
# (inconsistent parasitics state). Each repair therefore follows an estimate from
# placement and then one from the global routes, which the repair uses.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair_design.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose
# buffers that the repair added can break a ratio again; the detailed router's rounds
# take those
check_antennas
report_worst_slack -max
report_worst_slack -min
puts "post_global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# conb_1 keeps one site free on either side when repair legalizes (see tie_padding.tcl)
source [file join [file dirname [info script]] tie_padding.tcl]
