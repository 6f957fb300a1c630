# design
export DESIGN_NAME = mfu
export DESIGN_NICKNAME = mfu
export PLATFORM = sky130hd
# the stock reports at each stage took four to five minutes at this size; timing is
# reported from our own scripts and sign-off
export SKIP_REPORT_METRICS = 1

MFU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
KIT := $(MFU_ROOT)/build/kit
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8

# sources
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(MFU_ROOT)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(MFU_ROOT)/,$(DESIGN_FILES))
export SDC_FILE = $(MFU_ROOT)/flow/mfu.sdc
export MFU_SDC = $(SDC_FILE)
# the SDC's own mode for the flow's stages (flow/mfu.sdc); without it the SDC takes func
export MFU_MODE = flow

# kit views
export ADDITIONAL_LEFS = $(KIT)/$(SRAM).lef
export ADDITIONAL_LIBS = $(KIT)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# synthesis maps at the slow corner, so the platform's typical list is replaced
override export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
# Flat synthesis: with the units kept as modules, constants at their ports stayed in
# the next unit's logic, and 846 nets behind them broke the slew limit after repair,
# which skips constant nets. Flat synthesis gave 79,622 cells against 99,429.
export SYNTH_HIERARCHICAL = 0
# -nofsm keeps each state machine in the RTL's own encoding, so that the final netlist's
# state registers match the RTL's one for one in the sign-off's comparison with the RTL;
# with recoding (run flat8) 2,416 of 10,977 registers' next states differed from it.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12500

# floorplan
# Outline fixed at RTL freeze: 46% starting utilization of the frozen RTL's synthesized
# area, die 1.6:1 with west and east margins 1.6 times the north and south ones. The
# core snaps to 16.1 10.88 2737.46 1710.88 on the site and row grid.
export DIE_AREA = 0 0 2753.56 1720.975
export CORE_AREA = 16 10 2737.56 1710.975
# Timing repair at this step cannot buffer, and the unbuffered reset nets held it for
# over ten minutes without gain, so only the synthesis buffers are removed here.
export REMOVE_ABC_BUFFERS = 1
export MFU_MACRO_STRIP = 40
export MFU_MACRO_CHANNEL = 60
export PDN_TCL = $(MFU_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(wildcard $(MFU_ROOT)/flow/scan_replace.tcl)

# placement
# The placer's routability loop took a quarter of an hour at this size and moved the
# estimated congestion only from 1.44 to 1.25, so a lower density spreads the spine
# instead, and the global router judges congestion. At a density of 0.50 (run flat4)
# 15 bins of 50 um in the spine held over 70% cell area after global routing, up to
# 83%, and detailed routing kept met1 shorts there; at 0.40 with one site of padding
# on either side of each cell (run flat5) 3 bins were over 70% after the tree, the
# highest 75%.
export PLACE_DENSITY = 0.40
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement runs repair_design and the timer inside the placer. With the
# nets of thousands of loads in it, its first repair had not passed a tenth of the nets
# after 30 minutes; with them held out (pre_global_place.tcl) the step took 68 minutes
# at 4 threads. The placed design then read a worst setup slack of -0.59 ns and a TNS
# of -1.05 ns (ideal clocks, placement parasitics, slow corner), against -8.73 and
# -9,641 ns for run flat6's wirelength-driven placement, whose lanes spread over most of
# the spine's width (run tdp).
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(MFU_ROOT)/flow/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(MFU_ROOT)/flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(MFU_ROOT)/flow/tie_padding.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
# The SRAMs' clock pins leave the tree while it is built and join the register tree
# after it (pre_cts.tcl, macro_clocks.tcl). The tree's non-default rules are not
# applied, since the global router gave them up one net at a time (runs flat3, flat4).
export PRE_CTS_TCL = $(MFU_ROOT)/flow/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export POST_CTS_TCL = $(MFU_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# Run flat6's worst path read 0.34 ns worse at sign-off than on the flow's global-route
# parasitics after repair, so repair aims past zero.
# Run flat8 read +0.150 ns on the global-route parasitics after repair at a margin of
# 0.20 ns, and -0.064 ns at sign-off: the margin is 0.30 ns.
export SETUP_SLACK_MARGIN = 0.30
# clock_sinks.tcl: sinks further than this (um) from their leaf buffer move to the nearest
# leaf buffer of the same tree
export MFU_CLOCK_SINK_REACH = 120

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(MFU_ROOT)/flow/fastroute.tcl
# Global routing keeps about 80 gcells one track over where the crossbar's nets meet the
# south macros' pins, whatever the extra iterations. The route goes on with them, and the
# detailed router's result decides.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair on the global-route parasitics took 12 minutes and moved setup from -0.56 to
# +0.03 ns (run flat2).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(MFU_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MFU_ROOT)/flow/post_global_route.tcl
# Repair at global route aims below the slew and capacitance limits by these percentages
# (pre_global_route.tcl): run flat6's sign-off extraction found 489 pins over the slew
# limit at the slow corner, most on nets that the flow's estimate had within it.
export MFU_GRT_SLEW_MARGIN ?= 30
export MFU_GRT_CAP_MARGIN ?= 20
# met1 to met4. With 0.40, 0.25, 0 and 0 the detailed router kept 41,672 violations after
# two iterations, mostly met1 shorts, and with 0.60, 0.45, 0.20 and 0.15 20,748 (runs
# flat2 and flat4). With the latter, run flat7's global route kept 1,425 gcell edges
# over, and sent long nets across an SRAM on met1 (net3024 over g_bank[5]); all 414
# violations left after 30 iterations of detailed routing were those nets' shorts with
# the macro. Lower adjustments leave the global router the capacity to go round.
export MFU_LAYER_ADJUSTMENT ?= 0.45 0.35 0.10 0.10
# The stock antenna repair after global routing reroutes without -allow_congestion, which
# stopped run flat with GRT-0232 after 13 minutes on 2,324 diodes; the repair runs in
# post_global_route.tcl instead. Detailed routing adds at most four rounds: after two,
# run flat8 kept one net 0.007% over its ratio.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 4
# Run flat6's detailed routing stopped at this iteration, with 461 violations left (at
# 14 threads, NUM_CORES=14); later iterations moved them by a few tens each
export DETAILED_ROUTE_END_ITERATION ?= 30
export PRE_FINAL_REPORT_TCL = $(MFU_ROOT)/flow/pre_final_report.tcl
# ECO on the routed database (flow/eco.tcl): setup margin against the gap between the
# flow's extraction and sign-off's slow corner
export MFU_ECO_SETUP_MARGIN ?= 0.30
