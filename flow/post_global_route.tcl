# Antenna repair on the global routes, with margin.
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
