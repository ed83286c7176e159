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
	@$(STAMP) $@ $(DESIGN_JSON) $(VERILOG_FILES) $(SYNTH_SETTINGS)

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
# Placement, through detailed placement and its timing report

.PHONY: place
place: $(REPORTS)/3_3_place_timing.rpt

$(STAMPS)/detail_place $(STAMPS)/report_timing: STAGE_INPUTS = constraints/func.sdc

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_5_pdn.odb $(STAMPS)/global_place
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(RESULTS)/3_2_detail_place.odb: $(RESULTS)/3_1_global_place.odb $(STAMPS)/detail_place
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_2_detail_place.log

$(REPORTS)/3_3_place_timing.rpt: $(RESULTS)/3_2_detail_place.odb $(STAMPS)/report_timing
	$(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOGS)/3_3_report_timing.log

# ------------------------------------------------------------------------------
# Global-route estimate of the placed design, for the channel check of the floorplan

.PHONY: route-estimate
route-estimate: $(RESULTS)/3_2_detail_place.odb
	$(OPENROAD) flow/route_estimate.tcl 2>&1 | tee $(LOGS)/3_4_route_estimate.log
	openroad -no_init -exit -python scripts/congestion_picture.py $(RESULTS)/3_4_route_estimate.odb $(REPORTS)/3_4_congestion.png

# ------------------------------------------------------------------------------
# Checks

.PHONY: flow-ci early check-floorplan check-floorplan-fails

# Synthesis through global placement, then the constraint, macro and supply checks
flow-ci: $(RESULTS)/3_1_global_place.odb
	$(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log

early: $(RESULTS)/3_2_detail_place.odb
	signoff run signoff/nice.toml --early $<

check-floorplan: $(RESULTS)/3_2_detail_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $<

# Check a copy with one macro turned and one pin moved, which must fail
check-floorplan-fails: $(RESULTS)/3_2_detail_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py --expect-failure $<

# ------------------------------------------------------------------------------
# Function and continuous integration

SIGNOFF_OUT := build/signoff

.PHONY: model-test function reset-check ci

model-test:
	python3 -m pytest -q model

# Run three benches at a time: on a loaded machine the analysis that sets aside
# idle-only mutants runs out of time and the count falls below the bar.
function:
	signoff run signoff/nice.toml --only lock,design,bench,coverage,mutants -j 3 --out $(SIGNOFF_OUT)/function

reset-check:
	python3 scripts/reset_xcheck.py
	python3 scripts/reset_xcheck.py --fault

# The floorplan check needs legal placement, so CI goes on to detailed placement.
ci: model-test function reset-check flow-ci $(RESULTS)/3_2_detail_place.odb
	signoff run signoff/nice.toml --early $(RESULTS)/3_2_detail_place.odb --out $(SIGNOFF_OUT)/early
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails

# ------------------------------------------------------------------------------
# Housekeeping

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)
