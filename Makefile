# Blackthorn-NICE

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include flow/config.mk

BUILD    := build/flow
RESULTS  := $(BUILD)/results
REPORTS  := $(BUILD)/reports
LOGS     := $(BUILD)/logs
STAMPS   := $(BUILD)/stamps
OPENROAD := /usr/bin/time -f 'elapsed %e s, peak %M kB' openroad -no_init -threads $(NUM_CORES) -exit
STAMP    := python3 flow/stamp.py

.PHONY: FORCE
FORCE:

$(LOGS) $(REPORTS):
	mkdir -p $@

# Each stage depends on a stamp of its inputs' content, which flow/stamp.py
# rewrites only when that content changes.
$(STAMPS)/%: FORCE
	@$(STAMP) $@ flow/$*.tcl flow/load.tcl flow/config.mk $(STAGE_INPUTS)

# ------------------------------------------------------------------------------
# Synthesis

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=base \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS := $(RESULTS)/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_REPORTS := $(REPORTS)/$(PLATFORM)/$(DESIGN_NAME)/base

SYNTH_SETTINGS = "SYNTH_HDL_FRONTEND=$(SYNTH_HDL_FRONTEND)" "ASAP7_USE_VT=$(ASAP7_USE_VT)" \
	"ADDITIONAL_LIBS=$(ADDITIONAL_LIBS)" "CORNER=$(CORNER)" "ABC_CLOCK_PERIOD_IN_PS=$(ABC_CLOCK_PERIOD_IN_PS)" \
	"ADDER_MAP_FILE=$(ADDER_MAP_FILE)" "SYNTH_ARGS=$(SYNTH_ARGS)" "SYNTH_HIERARCHICAL=$(SYNTH_HIERARCHICAL)" \
	"SYNTH_MINIMUM_KEEP_SIZE=$(SYNTH_MINIMUM_KEEP_SIZE)" "DONT_USE_CELLS=$(DONT_USE_CELLS)"

.PHONY: synth
synth: $(RESULTS)/1_synth.v

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(VERILOG_FILES) $(SYNTH_CANONICALIZE_TCL) $(SYNTH_SETTINGS)

$(RESULTS)/1_synth.v: $(STAMPS)/synth | $(LOGS) $(REPORTS)
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ------------------------------------------------------------------------------
# Floorplan: scan swap, core and macros, pins, taps, power grid

.PHONY: floorplan
floorplan: $(RESULTS)/2_5_pdn.odb

$(STAMPS)/floorplan: STAGE_INPUTS = "CORE_SIZE=$(CORE_SIZE)"

$(RESULTS)/2_1_scan.odb: $(RESULTS)/1_synth.v $(STAMPS)/scan | $(LOGS)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_1_scan.log

$(RESULTS)/2_2_floorplan.odb: $(RESULTS)/2_1_scan.odb $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_2_floorplan.log

$(RESULTS)/2_3_pins.odb: $(RESULTS)/2_2_floorplan.odb $(STAMPS)/pins
	$(OPENROAD) flow/pins.tcl 2>&1 | tee $(LOGS)/2_3_pins.log

$(RESULTS)/2_4_tapcell.odb: $(RESULTS)/2_3_pins.odb $(STAMPS)/tapcell
	$(OPENROAD) flow/tapcell.tcl 2>&1 | tee $(LOGS)/2_4_tapcell.log

$(RESULTS)/2_5_pdn.odb: $(RESULTS)/2_4_tapcell.odb $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_5_pdn.log

# ------------------------------------------------------------------------------
# Placement, scan stitching, detailed placement and its timing report

.PHONY: place
place: $(REPORTS)/3_4_place_timing.rpt

$(STAMPS)/detail_place $(STAMPS)/report_timing: STAGE_INPUTS = constraints/func.sdc

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_5_pdn.odb $(STAMPS)/global_place
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(RESULTS)/3_2_scan_stitch.odb: $(RESULTS)/3_1_global_place.odb $(STAMPS)/scan_stitch
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

$(RESULTS)/3_2_spares.odb: $(RESULTS)/3_2_scan_stitch.odb $(STAMPS)/spares
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/3_2_spares.log

$(RESULTS)/3_3_detail_place.odb: $(RESULTS)/3_2_spares.odb $(STAMPS)/detail_place
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_detail_place.log

$(REPORTS)/3_4_place_timing.rpt: $(RESULTS)/3_3_detail_place.odb $(STAMPS)/report_timing
	$(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOGS)/3_3_report_timing.log

# ------------------------------------------------------------------------------
# Global-route estimate of the placed design, for the channel check of the floorplan

.PHONY: route-estimate
route-estimate: $(RESULTS)/3_3_detail_place.odb
	$(OPENROAD) flow/route_estimate.tcl 2>&1 | tee $(LOGS)/3_5_route_estimate.log
	openroad -no_init -exit -python scripts/congestion_picture.py $(RESULTS)/3_5_route_estimate.odb $(REPORTS)/3_5_congestion.png

# ------------------------------------------------------------------------------
# Clock tree, routing, fill and GDS

# The router's result depends on its thread count, which is pinned here. At
# 10 threads route 4's routing peaked at 28 GB; two routers at once do not fit.
ROUTE_THREADS ?= 14
# The router's own limit. It stops earlier once no marker is left.
export DETAIL_ROUTE_ITERATIONS ?= 64
ROUTER := /usr/bin/time -f 'elapsed %e s, peak %M kB' openroad -no_init -threads $(ROUTE_THREADS) -exit
PLATFORM_DIR_PATH := $(FLOW_HOME)/platforms/$(PLATFORM)
CELL_VTS := $(subst VT,,$(ASAP7_USE_VT))
CELL_LEFS := $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR_PATH)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR_PATH)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route final gds
cts: $(RESULTS)/4_1_cts.odb
route: $(RESULTS)/5_3_eco_route.odb
final: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds

$(STAMPS)/clock_tree $(STAMPS)/global_route $(STAMPS)/route_repair $(STAMPS)/final $(STAMPS)/eco: STAGE_INPUTS = constraints/func.sdc
$(STAMPS)/detail_route: STAGE_INPUTS = "ROUTE_THREADS=$(ROUTE_THREADS)" "DETAIL_ROUTE_ITERATIONS=$(DETAIL_ROUTE_ITERATIONS)"
$(STAMPS)/eco_route: STAGE_INPUTS = constraints/func.sdc "ROUTE_THREADS=$(ROUTE_THREADS)" "DETAIL_ROUTE_ITERATIONS=$(DETAIL_ROUTE_ITERATIONS)"

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_3_detail_place.odb $(STAMPS)/clock_tree
	$(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

$(RESULTS)/5_1_global_route.odb: $(RESULTS)/4_1_cts.odb $(STAMPS)/global_route
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log

$(RESULTS)/5_1_route_repair.odb: $(RESULTS)/5_1_global_route.odb $(STAMPS)/route_repair
	$(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_1_route_repair.log

$(RESULTS)/5_2_detail_route.odb: $(RESULTS)/5_1_route_repair.odb $(STAMPS)/detail_route
	$(ROUTER) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_detail_route.log

$(RESULTS)/5_3_eco_route.odb: $(RESULTS)/5_2_detail_route.odb $(STAMPS)/eco_route
	$(ROUTER) flow/eco_route.tcl 2>&1 | tee $(LOGS)/5_3_eco_route.log

$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_3_eco_route.odb $(STAMPS)/final
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_1_final.log

$(RESULTS)/final.odb: $(RESULTS)/6_1_fill.odb $(STAMPS)/eco
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_2_eco.log

# Stream the GDS with KLayout, from a run-time copy of the platform's layer
# technology that points at the LEF views. The SRAM has no layout in the kit,
# so its cell stays empty.
$(RESULTS)/final.gds: $(RESULTS)/final.odb
	mkdir -p $(BUILD)/objects
	cp $(PLATFORM_DIR_PATH)/lef/asap7_tech_1x_201209.lef $(BUILD)/objects/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR_PATH)/KLayout/asap7.lyt \
		--output $(BUILD)/objects/klayout.lyt --lef-files $(BUILD)/objects/klayout_tech.lef $(CELL_LEFS) $(ADDITIONAL_LEFS) \
		--reference-dir $(RESULTS)
	GDS_ALLOW_EMPTY=$(SRAM_MASTER) klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS)/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(RESULTS)/final.tmp.gds -rd tech_file=$(BUILD)/objects/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_2_gds.log
	mv $(RESULTS)/final.tmp.gds $@
	klayout -zz -rd gds=$@ -rd png=$(REPORTS)/final.png -rd lyp=$(PLATFORM_DIR_PATH)/KLayout/asap7.lyp \
		-r scripts/gds_picture.py

# ------------------------------------------------------------------------------
# Hand-off views: abstract, timing models at SS and FF, netlist, constraints of
# both modes, parasitics

VIEWS := $(BUILD)/views
VIEW_PATHS := VIEW_DATABASE=$(RESULTS)/final.odb VIEW_DIR=$(VIEWS)
VIEW_FILES := $(VIEWS)/nice.lef $(VIEWS)/nice_ss.lib $(VIEWS)/nice_ff.lib $(VIEWS)/nice.v \
	$(VIEWS)/nice_func.sdc $(VIEWS)/nice_shift.sdc $(VIEWS)/nice_nominal.spef

.PHONY: views view-check
views: $(VIEW_FILES)

# Write each timing model in a session of its own, because with both corners
# loaded the fast model takes the slow clock-to-output.
$(VIEWS)/nice_%.lib: $(RESULTS)/final.odb flow/views.tcl flow/load.tcl constraints/func.sdc | $(LOGS)
	VIEW_CORNER=$* $(VIEW_PATHS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$*.log

$(VIEWS)/nice_shift.sdc: $(RESULTS)/final.odb flow/views.tcl flow/load.tcl constraints/shift.sdc | $(LOGS)
	VIEW_MODE=shift $(VIEW_PATHS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_shift.log

# The functional session also writes the abstract, the netlist and the SPEF.
# ASAP7 has one set of RC rules, so one SPEF serves every corner.
$(VIEWS)/nice_func.sdc $(VIEWS)/nice.lef $(VIEWS)/nice.v $(VIEWS)/nice_nominal.spef &: \
		$(RESULTS)/final.odb flow/views.tcl flow/load.tcl constraints/func.sdc | $(LOGS)
	VIEW_MODE=func $(VIEW_PATHS) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_func.log

# Copy the abstract and the timing models to views/, which sign-off holds to the
# ones just built
.PHONY: commit-views
commit-views: $(VIEWS)/nice.lef $(VIEWS)/nice_ss.lib $(VIEWS)/nice_ff.lib
	mkdir -p views
	cp $^ views/

# Compare the timing models with the block's own extracted timing, then plant
# an FF model written with both corners loaded, which must fail
view-check: $(VIEWS)/nice_ss.lib $(VIEWS)/nice_ff.lib
	openroad -no_init -exit -python scripts/view_check.py --odb $(RESULTS)/final.odb --spef $(RESULTS)/final.spef --views $(VIEWS)
	openroad -no_init -exit -python scripts/view_check.py --fault --odb $(RESULTS)/final.odb --spef $(RESULTS)/final.spef --views $(VIEWS)

# ------------------------------------------------------------------------------
# Sign-off: the signoff command on the final layout, then the project's own checks

.PHONY: signoff own-checks

OWN_CHECKS := reset-check slvt-check utilization-check scan-check power-check clock-check view-check slot-check
.PHONY: $(OWN_CHECKS)

slvt-check: $(RESULTS)/final.odb
	python3 scripts/slvt_share.py $(RESULTS)/final.v
	python3 scripts/slvt_share.py --fault $(RESULTS)/final.v

utilization-check: $(RESULTS)/final.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $(RESULTS)/final.odb
	for fault in floorplan spare-chain spare-reach; do \
		openroad -no_init -exit -python scripts/check_floorplan.py --expect-failure $$fault $(RESULTS)/final.odb; \
	done

scan-check: $(RESULTS)/final.odb
	python3 scripts/scan_shift.py --netlist $(RESULTS)/final.v --chains $(RESULTS)/scan_chains.json
	python3 scripts/scan_shift.py --fault --netlist $(RESULTS)/final.v --chains $(RESULTS)/scan_chains.json

power-check: $(RESULTS)/final.odb
	python3 scripts/idle_power.py --odb $(RESULTS)/final.odb --netlist $(RESULTS)/final.v --spef $(RESULTS)/final.spef
	python3 scripts/idle_power.py --fault --odb $(RESULTS)/final.odb --netlist $(RESULTS)/final.v --spef $(RESULTS)/final.spef

clock-check: $(RESULTS)/final.odb
	openroad -no_init -exit -python scripts/clock_report.py --odb $(RESULTS)/final.odb --spef $(RESULTS)/final.spef
	openroad -no_init -exit -python scripts/clock_report.py --fault --odb $(RESULTS)/final.odb --spef $(RESULTS)/final.spef

# Time one slot of 138 RBGs on the RTL with a steady interferer (58 restarts)
# and with one that turns at every index (every warm start restarts). The
# second misses the slot at LANES = 2 and is listed in signoff/pending.
slot-check:
	python3 scripts/slot_check.py --steady --work build/slot-check
	python3 scripts/slot_check.py --work build/slot-check

# Break the workload's power down by group, threshold voltage and corner, and
# count the cells that each stage inserted. This is a report, not a check.
# Name the release that the build folder holds, such as POWER_RELEASE=1.1.
POWER_RELEASE ?= 1.0
.PHONY: power-breakdown
power-breakdown: $(RESULTS)/final.odb
	python3 scripts/power_breakdown.py --odb $(RESULTS)/final.odb --netlist $(RESULTS)/final.v \
		--spef $(RESULTS)/final.spef --out runs/power-$(POWER_RELEASE).rst \
		--title "Power and area breakdown of release $(POWER_RELEASE)"

# List each spare group's place and contents, used or free. This is a report,
# not a check. Name the database and the release, as the ECO does.
SPARE_DATABASE ?= $(RESULTS)/final.odb
SPARE_RELEASE ?= 1.2
.PHONY: spare-report
spare-report: $(SPARE_DATABASE)
	openroad -no_init -exit -python scripts/spare_report.py --odb $(SPARE_DATABASE) \
		--out runs/spares-$(SPARE_RELEASE).rst --title "Spare cells of release $(SPARE_RELEASE)"

# Report how often each register group with a load enable is clocked and
# loads on the workload. This is a report, not a check.
.PHONY: enable-activity
enable-activity:
	python3 scripts/enable_activity.py --out runs/enable-activity.rst

# Run every own check, so that one failure does not hide the others
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

SIGNOFF_JOBS ?= 8

signoff: $(RESULTS)/final.gds views
	@status=0; \
	signoff run signoff/nice.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/nice || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Checks

.PHONY: flow-ci early check-floorplan check-floorplan-fails

# Synthesis through global placement and scan stitching, then the constraint,
# macro and supply checks
flow-ci: $(RESULTS)/3_2_scan_stitch.odb
	$(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log

early: $(RESULTS)/3_3_detail_place.odb
	signoff run signoff/nice.toml --early $<

check-floorplan: $(RESULTS)/3_3_detail_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $<

# Check copies with one macro turned and one pin moved, with a spare flop on a
# chain, and with a spare group removed, each of which must fail
check-floorplan-fails: $(RESULTS)/3_3_detail_place.odb
	for fault in floorplan spare-chain spare-reach; do \
		openroad -no_init -exit -python scripts/check_floorplan.py --expect-failure $$fault $<; \
	done

# ------------------------------------------------------------------------------
# Function and continuous integration

SIGNOFF_OUT := build/signoff

.PHONY: model-test function mutants reset-check ci

model-test:
	python3 -m pytest -q model

function:
	signoff run signoff/nice.toml --only lock,design,bench,coverage -j 3 --out $(SIGNOFF_OUT)/function

# Run the mutant check and fail when either count is below its bar. The count
# of all mutants is 25 to 27 of 30 (26 needed). Signoff sets aside the two
# survivors that only hold bank S's chip enable or clock gate on when their
# proofs end inside a fixed 17 s CPU limit, which patience does not raise, and
# the count falls to 25 when both proofs run over. One job keeps other mutants'
# simulations from slowing those proofs.
mutants:
	signoff run signoff/nice.toml --only mutants -j 1 --out $(SIGNOFF_OUT)/mutants

reset-check:
	python3 scripts/reset_xcheck.py
	python3 scripts/reset_xcheck.py --fault

# The floorplan check needs legal placement, so CI goes on to detailed placement.
ci: model-test function eco-function mutants reset-check flow-ci $(RESULTS)/3_3_detail_place.odb
	signoff run signoff/nice.toml --early $(RESULTS)/3_3_detail_place.odb --out $(SIGNOFF_OUT)/early
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails

include eco/eco.mk

# ------------------------------------------------------------------------------
# Housekeeping

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)
