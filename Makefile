SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 8
FLOW_VARIANT ?= base
WORK := build/flow
RESULTS := $(WORK)/results/sky130hd/mfu/$(FLOW_VARIANT)
STAMPS := $(WORK)/stamps/$(FLOW_VARIANT)

SLOW_LIBS := build/kit/sky130_fd_sc_hd__ss_100C_1v60.lib build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
FAST_LIBS := build/kit/sky130_fd_sc_hd__ff_n40C_1v95.lib build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# design.json names the sources; VERILOG_FILES on the command line replaces them
VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(VERILOG_FILES))"

.PHONY: all kit synth floorplan place cts route gds eco reroute closure ci-flow signoff early \
	check-floorplan check-floorplan-fails withdrawn-macro power-sources scan-shift scan-shift-fails \
	xcheck xcheck-fails views timing unit-cells exception-endpoints clock-report views-read views-read-fails clean-flow FORCE
all: gds

# stage inputs
# A stage reruns when the content of its inputs, or of an earlier stage's inputs, changes.
INPUTS_kit := scripts/kit_setup.py
INPUTS_synth := $(STAMPS)/kit.hash design.json $(VERILOG_FILES) flow/mfu.sdc
INPUTS_floorplan := $(STAMPS)/synth.hash flow/floorplan.py flow/pdn.tcl $(wildcard flow/scan_replace.tcl)
INPUTS_place := $(STAMPS)/floorplan.hash flow/pre_global_place.tcl flow/post_global_place.tcl flow/fanout_tree.tcl flow/tie_padding.tcl $(wildcard flow/scan_stitch.tcl)
INPUTS_cts := $(STAMPS)/place.hash flow/pre_cts.tcl flow/tie_padding.tcl flow/macro_clocks.tcl flow/post_cts.tcl \
	flow/clock_sinks.tcl flow/port_buffers.tcl flow/clock_roots.tcl
INPUTS_route := $(STAMPS)/cts.hash flow/fastroute.tcl flow/pre_global_route.tcl flow/post_global_route.tcl flow/tie_padding.tcl
INPUTS_gds := $(STAMPS)/route.hash flow/pre_final_report.tcl

$(STAMPS)/synth.hash: $(STAMPS)/kit.hash
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash
$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash
$(STAMPS)/cts.hash: $(STAMPS)/place.hash
$(STAMPS)/route.hash: $(STAMPS)/cts.hash
$(STAMPS)/gds.hash: $(STAMPS)/route.hash

# flow/config.mk is arranged by stage, and a stage hashes only its own sections.
# The floorplan step sets the routing layers, so it reads the routing section too.
SECTIONS := design|sources|kit views|synthesis|floorplan|placement|clock tree and repair|routing
SECTIONS_synth := design|sources|kit views|synthesis
SECTIONS_floorplan := floorplan|routing
SECTIONS_place := placement
SECTIONS_cts := clock tree and repair
SECTIONS_route := routing
config_sections = awk '/^\# ($(SECTIONS))$$/ {keep = ($$0 ~ /^\# ($(1))$$/)} keep' flow/config.mk

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo "$(VERILOG_FILES) $(PLACE_OVERRIDES)"; $(if $(SECTIONS_$*),$(call config_sections,$(SECTIONS_$*));) } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# kit views
kit: $(STAMPS)/kit.done
$(STAMPS)/kit.done: $(STAMPS)/kit.hash
	python3 scripts/kit_setup.py build/kit
	touch $@

# synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/kit.done
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# floorplan, macros, pins, taps and grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) do-2_1_floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan.py RUN_LOG_NAME_STEM=2_2_floorplan_macro
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# placement, global first
$(STAMPS)/global_place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) $(PLACE_OVERRIDES) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-route
	touch $@

gds: $(STAMPS)/gds.done
$(STAMPS)/gds.done: $(STAMPS)/gds.hash $(STAMPS)/route.done
	$(ORFS) do-finish do-gds
	touch $@

# ECO on a routed variant: make eco FLOW_VARIANT=NEW ECO_FROM=OLD copies OLD's results,
# repairs on extracted parasitics, reroutes the changed nets (flow/eco.tcl), repairs antennas
# in a process of its own (flow/eco_antennas.tcl) and finishes
ECO_FROM ?=
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: FORCE
	test -n "$(ECO_FROM)" -a "$(ECO_FROM)" != "$(FLOW_VARIANT)"
	test -f $(WORK)/results/sky130hd/mfu/$(ECO_FROM)/5_route.odb
	mkdir -p $(RESULTS) $(@D)
	cp $(WORK)/results/sky130hd/mfu/$(ECO_FROM)/* $(RESULTS)/
	rm -f $(RESULTS)/6_*
	MFU_ECO_ANTENNA_REPORT=$(abspath $(lastword $(wildcard \
		$(WORK)/reports/sky130hd/mfu/$(ECO_FROM)/drt_antennas.log \
		$(WORK)/reports/sky130hd/mfu/$(ECO_FROM)/5_2_reroute_antennas.log \
		$(WORK)/reports/sky130hd/mfu/$(ECO_FROM)/7_eco_antennas.log))) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_antennas.tcl RUN_LOG_NAME_STEM=7_eco_antennas
	$(ORFS) do-finish do-gds
	touch $@

# Reroute on a routed variant: make reroute FLOW_VARIANT=NEW ECO_FROM=OLD copies OLD's
# results, routes the nets of OLD's last detailed-routing report again (flow/reroute.tcl),
# and then fills and finishes
reroute: FORCE
	test -n "$(ECO_FROM)" -a "$(ECO_FROM)" != "$(FLOW_VARIANT)"
	test -f $(WORK)/results/sky130hd/mfu/$(ECO_FROM)/5_2_route.odb
	mkdir -p $(RESULTS) $(STAMPS) $(WORK)/reports/sky130hd/mfu/$(FLOW_VARIANT)
	cp $(WORK)/results/sky130hd/mfu/$(ECO_FROM)/* $(RESULTS)/
	rm -f $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	MFU_REROUTE_REPORT=$(CURDIR)/$(WORK)/reports/sky130hd/mfu/$(ECO_FROM)/5_route_drc.rpt \
	MFU_REROUTE_ANTENNA_REPORT=$(CURDIR)/$(WORK)/reports/sky130hd/mfu/$(ECO_FROM)/drt_antennas.log \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/reroute.tcl RUN_LOG_NAME_STEM=5_2_reroute
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# CI: through global placement, then the placed design against its constraints and floorplan.
# Timing-driven placement takes over an hour at this size, so CI places by wirelength
# alone: its checks read constraints, macros, supplies, pins and chains, not timing.
ci-flow: PLACE_OVERRIDES = GPL_TIMING_DRIVEN=0
ci-flow: $(STAMPS)/global_place.done
	MFU_PLACED=$(RESULTS)/3_3_place_gp.odb MFU_SDC=flow/mfu.sdc \
		SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" openroad -exit -no_splash -threads $(NUM_CORES) flow/check_placed.tcl \
		2>&1 | tee $(WORK)/check_placed.log
	$(CHECK_FLOORPLAN) --config flow/config.mk

early: $(STAMPS)/global_place.done
	signoff run signoff/mfu.toml --early $(RESULTS)/3_3_place_gp.odb --out $(WORK)/early

PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb
CHAINS ?= $(RESULTS)/scan_chains.txt
CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py \
	--odb $(PLACED_ODB) --synth $(RESULTS)/1_synth.odb --chains $(CHAINS)

check-floorplan: $(STAMPS)/global_place.done
	$(CHECK_FLOORPLAN) --config flow/config.mk

# the floorplan check must refuse a config whose outline is not the frozen one
check-floorplan-fails: $(STAMPS)/global_place.done
	! $(CHECK_FLOORPLAN) --config tests/cases/floorplan_wrong_outline.mk 2>&1 | tee $(WORK)/check_floorplan_fails.log
	grep -q "FAIL DIE_AREA is 0 0 2880 1800" $(WORK)/check_floorplan_fails.log
	awk '$$1 == 9 && $$2 == 0 { print "0 9999 " $$3; next } $$1 == 9 { print 9, $$2 - 1, $$3; next } { print }' \
		$(RESULTS)/scan_chains.txt > $(WORK)/scan_chains_moved.txt
	! $(CHECK_FLOORPLAN) --config flow/config.mk --chains $(WORK)/scan_chains_moved.txt \
		2>&1 | tee $(WORK)/check_floorplan_chains_fails.log
	grep -q "FAIL chain 9 holds 257 flops" $(WORK)/check_floorplan_chains_fails.log

# the withdrawn 512x32 macro has no view in the kit, so synthesis must stop on it
withdrawn-macro: $(STAMPS)/kit.done
	rm -rf $(WORK)/stamps/withdrawn $(WORK)/results/sky130hd/mfu/withdrawn $(WORK)/logs/sky130hd/mfu/withdrawn
	! $(MAKE) --no-print-directory synth FLOW_VARIANT=withdrawn DESIGN_NAME=withdrawn_macro YOSYS_FLAGS= \
		VERILOG_FILES=tests/cases/withdrawn_macro.v \
		> $(WORK)/withdrawn.log 2>&1
	grep "unknown module .sky130_sram_2kbyte_1rw1r_32x512_8" \
		$(WORK)/logs/sky130hd/mfu/withdrawn/1_1_yosys_canonicalize.log
	@echo "withdrawn-macro: synthesis stopped on the 512x32 macro as required"

# the feed points at the met5 strap ends follow the outline
power-sources: $(STAMPS)/floorplan.done
	openroad -python -exit scripts/power_sources.py $(RESULTS)/2_floorplan.odb signoff/mfu.power.toml

# timing of one stage's database in one mode, e.g. make timing STAGE=4_cts MODE=shift
STAGE ?= 6_final
MODE ?= func
PARASITICS ?= placement
timing:
	mkdir -p $(WORK)/timing
	MFU_MODE=$(MODE) ODB=$(RESULTS)/$(STAGE).odb OUT=$(WORK)/timing/$(STAGE).$(MODE) PARASITICS=$(PARASITICS) \
		GUIDES=$(RESULTS)/route.guide \
		openroad -exit -no_splash -threads $(NUM_CORES) scripts/report_timing.tcl \
		2>&1 | tee $(WORK)/timing/$(STAGE).$(MODE).log

# Hand-off views of the closed variant, after make signoff: per corner an early and a
# late Liberty view on sign-off's own parasitics of that corner, each written in an
# OpenROAD session of its own (scripts/write_views.tcl) from derated run-time copies of
# the kit libraries (scripts/view_liberty.py), and the abstract LEF, GDS, netlist, SPEF
# and SDC. VIEWS_VARIANT and VIEWS_PARASITICS name another variant and its parasitics.
VIEWS := build/views
VIEWS_WORK := build/views_work
VIEWS_VARIANT ?= $(CLOSED)
VIEWS_RESULTS = $(WORK)/results/sky130hd/mfu/$(VIEWS_VARIANT)
VIEWS_PARASITICS ?= $(WORK)/signoff/parasitics
SRAM_LIB := sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
write_view = CORNER=$(1) SESSION=$(2) ODB=$(VIEWS_RESULTS)/6_final.odb SPEF=$(VIEWS_PARASITICS)/$(3).spef \
	DERATED=$(VIEWS_WORK)/kit SLEWS=$(VIEWS_WORK)/slews_$(1).tcl $(4) \
	openroad -exit -no_splash -threads 2 scripts/write_views.tcl > $(VIEWS_WORK)/$(2)_$(1).log 2>&1
views:
	rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS) $(VIEWS_WORK)/kit
	# the SDC's OCV: 0.95 and 1.05 on cells, 0.90 and 1.10 on the SRAM
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
		python3 scripts/view_liberty.py derate build/kit/sky130_fd_sc_hd__$$corner.lib \
			$(VIEWS_WORK)/kit/sky130_fd_sc_hd__$${corner}_early.lib 0.95 early; \
		python3 scripts/view_liberty.py derate build/kit/sky130_fd_sc_hd__$$corner.lib \
			$(VIEWS_WORK)/kit/sky130_fd_sc_hd__$${corner}_late.lib 1.05 late; \
	done
	python3 scripts/view_liberty.py derate build/kit/$(SRAM_LIB).lib $(VIEWS_WORK)/kit/$(SRAM_LIB)_early.lib 0.90 early
	python3 scripts/view_liberty.py derate build/kit/$(SRAM_LIB).lib $(VIEWS_WORK)/kit/$(SRAM_LIB)_late.lib 1.10 late
	grep -v '^set_driving_cell' flow/mfu.sdc > $(VIEWS_WORK)/mfu_views.sdc
	! grep -q set_driving_cell $(VIEWS_WORK)/mfu_views.sdc
	$(call write_view,slow,slews,ss_100C_1v60,SDC=flow/mfu.sdc OUT=$(VIEWS_WORK)/slews_slow.tcl) & \
	$(call write_view,fast,slews,ff_n40C_1v95,SDC=flow/mfu.sdc OUT=$(VIEWS_WORK)/slews_fast.tcl) & \
	wait -n && wait -n
	test -s $(VIEWS_WORK)/slews_slow.tcl -a -s $(VIEWS_WORK)/slews_fast.tcl
	$(call write_view,slow,late,ss_100C_1v60,SDC=$(VIEWS_WORK)/mfu_views.sdc OUT=$(VIEWS_WORK)/late_slow.lib \
		LEF=$(VIEWS)/mfu.lef NETLIST=$(VIEWS)/mfu.v) & \
	$(call write_view,slow,early,ss_100C_1v60,SDC=$(VIEWS_WORK)/mfu_views.sdc OUT=$(VIEWS_WORK)/early_slow.lib) & \
	$(call write_view,fast,late,ff_n40C_1v95,SDC=$(VIEWS_WORK)/mfu_views.sdc OUT=$(VIEWS_WORK)/late_fast.lib) & \
	$(call write_view,fast,early,ff_n40C_1v95,SDC=$(VIEWS_WORK)/mfu_views.sdc OUT=$(VIEWS_WORK)/early_fast.lib) & \
	wait -n && wait -n && wait -n && wait -n
	for corner in slow fast; do \
		name=$$([ $$corner = slow ] && echo ss_100C_1v60 || echo ff_n40C_1v95); \
		python3 scripts/view_liberty.py views --late-session $(VIEWS_WORK)/late_$$corner.lib \
			--early-session $(VIEWS_WORK)/early_$$corner.lib --slews $(VIEWS_WORK)/slews_$$corner.tcl \
			--late $(VIEWS)/mfu_$${name}_late.lib --early $(VIEWS)/mfu_$${name}_early.lib; \
	done
	# the abstract obstructs every layer that the block uses; met5 outside the straps belongs to the chip
	awk '/^  OBS/ { obs = 1 } obs && /^ *LAYER/ { skip = ($$2 == "met5") } /^  END$$/ { obs = 0; skip = 0 } !skip' \
		$(VIEWS)/mfu.lef > $(VIEWS)/mfu.lef.new && mv $(VIEWS)/mfu.lef.new $(VIEWS)/mfu.lef
	test -s $(VIEWS)/mfu.lef -a -s $(VIEWS)/mfu.v
	grep -h "^write_views:\|^worst slack" $(VIEWS_WORK)/*.log
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/mfu.gds
	cp $(VIEWS_PARASITICS)/ss_100C_1v60.spef $(VIEWS_PARASITICS)/ff_n40C_1v95.spef $(VIEWS)/
	cp flow/mfu.sdc $(VIEWS)/mfu.sdc

# scan shift simulation of the final netlist: every chain flushed and its length measured
FINAL_NETLIST ?= $(RESULTS)/6_final.v
SCAN_SHIFT = python3 scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) \
	--models tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

scan-shift: $(STAMPS)/gds.done
	$(SCAN_SHIFT) --chains $(RESULTS)/scan_chains.txt --work $(WORK)/scan_shift

# the flush must catch a chain file that lists chain 0's first two flops in each other's place
scan-shift-fails: $(STAMPS)/gds.done
	awk '{ line[NR] = $$0 } $$1 == 0 && $$2 == 0 { a = $$3 } $$1 == 0 && $$2 == 1 { b = $$3 } \
		END { for (i = 1; i <= NR; i++) { split(line[i], f, " "); \
		if (f[1] == "0" && f[2] == "0") print "0 0 " b; else if (f[1] == "0" && f[2] == "1") print "0 1 " a; \
		else print line[i] } }' $(RESULTS)/scan_chains.txt \
		> $(WORK)/scan_chains_swapped.txt
	! $(SCAN_SHIFT) --chains $(WORK)/scan_chains_swapped.txt --work $(WORK)/scan_shift_fails \
		2>&1 | tee $(WORK)/scan_shift_fails.log
	grep -q "scan shift: FAIL: 1 of 10 chains" $(WORK)/scan_shift_fails.log

# four-state simulation: no control output unknown after reset
xcheck:
	python3 scripts/xcheck_sim.py --work $(WORK)/xcheck

# the same check must fail when the telemetry pipe's valid flop has no reset
xcheck-fails:
	! python3 scripts/xcheck_sim.py --work $(WORK)/xcheck_fails \
		--replace rtl/mfu_telemetry_pipe.sv tests/cases/xcheck_telemetry_pipe_without_reset.sv

# Closure on the routed design, in scripted stages on copies of it: the nets that
# detailed routing left with markers or antenna faults are routed again
# (FLOW_VARIANT_reroute), and then four ECO rounds each repair on sign-off's own
# parasitics of the layout before them (signoff run --only parasitics) and reroute what
# they changed (FLOW_VARIANT_eco1 to _eco4). A round with nothing to repair leaves the
# layout as it was.
REROUTED := $(FLOW_VARIANT)_reroute
CLOSED := $(FLOW_VARIANT)_eco4
CLOSED_RESULTS := $(WORK)/results/sky130hd/mfu/$(CLOSED)
MFU_ECO_SETUP_MARGIN_SPEF ?= 0.15
# one ECO round: $(1) the variant it starts from, $(2) the new variant
eco_round = signoff run signoff/mfu.toml --only parasitics -D variant=$(1) --out $(WORK)/parasitics_$(1) && \
	MFU_ECO_SPEF_SLOW=$(CURDIR)/$(WORK)/parasitics_$(1)/parasitics/ss_100C_1v60.spef \
	MFU_ECO_SPEF_FAST=$(CURDIR)/$(WORK)/parasitics_$(1)/parasitics/ff_n40C_1v95.spef \
	MFU_ECO_SETUP_MARGIN=$(MFU_ECO_SETUP_MARGIN_SPEF) \
		$(MAKE) --no-print-directory eco FLOW_VARIANT=$(2) ECO_FROM=$(1)
# CLOSURE_ONLY=1 starts from the variant's routed result as it stands, without the flow's stages
closure: $(if $(CLOSURE_ONLY),,gds)
	$(MAKE) --no-print-directory reroute FLOW_VARIANT=$(REROUTED) ECO_FROM=$(FLOW_VARIANT)
	$(call eco_round,$(REROUTED),$(FLOW_VARIANT)_eco1)
	$(call eco_round,$(FLOW_VARIANT)_eco1,$(FLOW_VARIANT)_eco2)
	$(call eco_round,$(FLOW_VARIANT)_eco2,$(FLOW_VARIANT)_eco3)
	$(call eco_round,$(FLOW_VARIANT)_eco3,$(FLOW_VARIANT)_eco4)

# the whole sign-off on the closed design, then the project's own scripts; every part runs,
# and the target fails if any of them does
signoff: closure power-sources
	status=0; \
	signoff run signoff/mfu.toml -D variant=$(CLOSED) --out $(WORK)/signoff || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(CLOSED_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift FINAL_NETLIST=$(CLOSED_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status

# cell count by unit, from the flow's synthesis with the hierarchy kept
unit-cells: $(STAMPS)/kit.done
	mkdir -p $(WORK)/unit_cells
	KIT=build/kit OUT=$(WORK)/unit_cells yosys -q -l $(WORK)/unit_cells/yosys.log -c scripts/unit_cells.tcl

# endpoints under each timing exception, per mode, on the closed variant and sign-off's parasitics
EXCEPTION_PARASITICS ?= $(WORK)/signoff/parasitics
exception-endpoints:
	for mode in func shift; do \
		MFU_MODE=$$mode ODB=$(CLOSED_RESULTS)/6_final.odb SPEF=$(EXCEPTION_PARASITICS)/ss_100C_1v60.spef \
			openroad -exit -no_splash -threads 2 scripts/exception_endpoints.tcl \
			| tee $(WORK)/exception_endpoints.$$mode.log; \
	done

# clock insertion by clock and each SRAM's clock pin against its read-data registers
clock-report:
	for corner in slow fast; do \
		spef=$$([ $$corner = slow ] && echo ss_100C_1v60 || echo ff_n40C_1v95); \
		CORNER=$$corner ODB=$(CLOSED_RESULTS)/6_final.odb SPEF=$(EXCEPTION_PARASITICS)/$$spef.spef \
			openroad -exit -no_splash -threads 2 scripts/report_clocks.tcl \
			| tee $(WORK)/clock_report.$$corner.log; \
	done

# read the hand-off views back against the specification, the GDS, the block on sign-off's
# parasitics and the netlist, and print the figures of doc/integration.rst
VIEWS_SIGNOFF ?= $(WORK)/signoff
VIEWS_READ = $(or $(PYTHON_EXE),python3) scripts/read_views.py --views $(VIEWS) --kit build/kit \
	--results $(VIEWS_RESULTS) --signoff $(VIEWS_SIGNOFF)
views-read:
	$(VIEWS_READ) --work $(WORK)/views_read 2>&1 | tee $(WORK)/views_read.log

# the read-back must refuse a LEF with result_valid moved to the west edge and model_valid removed,
views-read-fails:
	mkdir -p $(WORK)/views_read_fails
	sed -f tests/cases/views_lef_pin_moved.sed $(VIEWS)/mfu.lef > $(WORK)/views_read_fails/mfu.lef
	! $(VIEWS_READ) --only lef,gds --lef $(WORK)/views_read_fails/mfu.lef --work $(WORK)/views_read_fails \
		2>&1 | tee $(WORK)/views_read_fails.log
	grep -q "FAIL lef/ports: .*missing model_valid" $(WORK)/views_read_fails.log
	grep -q "FAIL lef/side/result_out: result_valid is on the west edge" $(WORK)/views_read_fails.log
	grep -q "FAIL gds/pins: .*result_valid" $(WORK)/views_read_fails.log
	# and an SDC whose crossing limits start from all of a clock's registers, as release 1.0's did
	sed -f tests/cases/views_sdc_all_registers.sed flow/mfu.sdc > $(WORK)/views_read_fails/mfu.sdc
	! cmp -s flow/mfu.sdc $(WORK)/views_read_fails/mfu.sdc
	! $(VIEWS_READ) --only exceptions --sdc $(WORK)/views_read_fails/mfu.sdc --work $(WORK)/views_read_fails/exceptions \
		2>&1 | tee $(WORK)/views_read_fails_exceptions.log
	grep -q "FAIL liberty/exceptions/abstract: .* differ" $(WORK)/views_read_fails_exceptions.log
	# and an SDC that, read without MFU_MODE, takes the flow's mode, as release 1.1's did
	sed -f tests/cases/views_sdc_flow_default.sed $(VIEWS)/mfu.sdc > $(WORK)/views_read_fails/mfu_flow_default.sdc
	! cmp -s $(VIEWS)/mfu.sdc $(WORK)/views_read_fails/mfu_flow_default.sdc
	! $(VIEWS_READ) --only exceptions --sdc $(WORK)/views_read_fails/mfu_flow_default.sdc \
		--work $(WORK)/views_read_fails/flow_default 2>&1 | tee $(WORK)/views_read_fails_flow_default.log
	grep -q "FAIL liberty/exceptions/abstract: .* differ" $(WORK)/views_read_fails_flow_default.log

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/objects $(WORK)/reports $(STAMPS)
