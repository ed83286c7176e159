# Release 1.2.1 ECO: synthesis, patch, spare mapping and metal-only routing

ECO_BUILD    := build/eco1/flow
ECO_RESULTS  := $(ECO_BUILD)/results
ECO_REPORTS  := $(ECO_BUILD)/reports
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_FLOW_STAMPS := $(ECO_BUILD)/stamps
ECO_OPENROAD := /usr/bin/time -f 'elapsed %e s, peak %M kB' openroad -no_init -threads 3 -exit

$(ECO_LOGS) $(ECO_REPORTS):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Synthesis of the patched copy, with the base's settings

ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_BUILD) FLOW_VARIANT=base \
	DESIGN_JSON=$(abspath $(ECO_DESIGN)) NUM_CORES=3 DONT_USE_CELLS="$(DONT_USE_CELLS)"
ECO_ORFS_RESULTS := $(ECO_RESULTS)/$(PLATFORM)/$(DESIGN_NAME)/base
ECO_ORFS_REPORTS := $(ECO_REPORTS)/$(PLATFORM)/$(DESIGN_NAME)/base

.PHONY: eco1-synth
eco1-synth: $(ECO_RESULTS)/1_synth.v

$(ECO_FLOW_STAMPS)/synth: FORCE
	@$(STAMP) $@ flow/config.mk $(SYNTH_CANONICALIZE_TCL) $(SYNTH_SETTINGS)

$(ECO_RESULTS)/1_synth.v: $(ECO_DESIGN) $(ECO_FLOW_STAMPS)/synth | $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth 2>&1 | tee $(ECO_LOGS)/1_synth.log
	cp $(ECO_ORFS_REPORTS)/synth_stat.txt $(ECO_REPORTS)/1_synth_stat.txt
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

# ------------------------------------------------------------------------------
# Functional patch, computed against the base's routed database

ECO_BASE := $(RESULTS)/final.odb
ECO_CHAINS := $(RESULTS)/scan_chains.json
ECO_PYTHON := openroad -no_init -exit -python

.PHONY: eco1-patch eco1-apply eco1-route eco1-final eco1-gds eco1 eco1-rehearsal

eco1-patch: $(ECO_RESULTS)/patch/patch.json
eco1-apply: $(ECO_RESULTS)/apply/eco.odb
eco1-route: $(ECO_RESULTS)/route/eco_routed.odb
eco1-final: $(ECO_RESULTS)/final.odb
eco1-gds: $(ECO_RESULTS)/final.gds
eco1: $(ECO_RESULTS)/final.gds $(ECO_REPORTS)/final_func.rpt $(ECO_REPORTS)/final_shift.rpt

$(ECO_RESULTS)/patch/patch.json: $(ECO_BASE) $(ECO_RESULTS)/1_synth.v eco/eco_patch.py | $(ECO_LOGS)
	$(ECO_PYTHON) eco/eco_patch.py --base $(ECO_BASE) --synth $(ECO_RESULTS)/1_synth.v \
		--out $(ECO_RESULTS)/patch 2>&1 | tee $(ECO_LOGS)/7_1_patch.log

# ------------------------------------------------------------------------------
# Spare mapping, rewiring and scan insertion

$(ECO_RESULTS)/apply/eco.odb: $(ECO_RESULTS)/patch/patch.json $(ECO_BASE) $(ECO_CHAINS) eco/eco_apply.py
	$(ECO_PYTHON) eco/eco_apply.py --db $(ECO_BASE) --patch $< --chains $(ECO_CHAINS) \
		--out $(ECO_RESULTS)/apply 2>&1 | tee $(ECO_LOGS)/7_2_apply.log

$(ECO_RESULTS)/scan_chains.json: $(ECO_RESULTS)/apply/eco.odb
	cp $(ECO_RESULTS)/apply/scan_chains.json $@

# ------------------------------------------------------------------------------
# Routing of the changed nets on M2 to M5, with every other wire held

# Each further round routes again, with the held nets that the last round left
# in a violation released, where their wires stay on M5 and below. The router
# reaches one to four markers within about ten passes and then circles, so
# each round stops after twenty.
ECO_ROUTE_ITERATIONS ?= 20
ECO_ROUTE := $(ECO_RESULTS)/route

$(ECO_ROUTE)/eco_routed.odb: $(ECO_RESULTS)/apply/eco.odb eco/eco_route.py eco/eco_scratch_route.tcl
	mkdir -p $(ECO_ROUTE)
	rm -f $(ECO_ROUTE)/release.txt
	for round in 1 2 3; do \
		$(ECO_PYTHON) eco/eco_route.py prepare --base $(ECO_BASE) --db $< --release $(ECO_ROUTE)/release.txt \
			--out $(ECO_ROUTE) 2>&1 | tee $(ECO_LOGS)/7_3_route_prepare_$$round.log; \
		ECO_SCRATCH=$(ECO_ROUTE) DETAIL_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) $(ECO_OPENROAD) \
			eco/eco_scratch_route.tcl 2>&1 | tee $(ECO_LOGS)/7_3_route_scratch_$$round.log; \
		$(ECO_PYTHON) eco/eco_route.py offenders --drc $(ECO_ROUTE)/route_drc.rpt --nets $(ECO_ROUTE)/changed_nets.txt \
			--out $(ECO_ROUTE)/release.txt 2>&1 | tee $(ECO_LOGS)/7_3_route_offenders_$$round.log; \
		if ! grep -q "violation type" $(ECO_ROUTE)/route_drc.rpt; then break; fi; \
	done
	$(ECO_PYTHON) eco/eco_route.py splice --db $(ECO_ROUTE)/eco_unrouted.odb --routed $(ECO_ROUTE)/scratch_routed.odb \
		--routed-def $(ECO_ROUTE)/scratch_routed.def --nets $(ECO_ROUTE)/changed_nets.txt --out $@.tmp \
		2>&1 | tee $(ECO_LOGS)/7_3_route_splice.log
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Parasitics, netlist, timing at SS and FF in both modes, and the layer comparison

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/route/eco_routed.odb eco/eco_final.tcl flow/load.tcl constraints/func.sdc \
		$(ECO_RESULTS)/scan_chains.json | $(ECO_REPORTS)
	ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) $(ECO_OPENROAD) eco/eco_final.tcl \
		2>&1 | tee $(ECO_LOGS)/7_4_final.log
	$(ECO_PYTHON) eco/eco_route.py compare --base $(ECO_BASE) --db $@ --out $(ECO_REPORTS)/rerouted.json \
		2>&1 | tee $(ECO_LOGS)/7_4_compare.log

$(ECO_REPORTS)/final_%.rpt: $(ECO_RESULTS)/final.odb eco/eco_timing.tcl constraints/%.sdc
	ECO_MODE=$* ECO_DB=$< ECO_SPEF=$(ECO_RESULTS)/final.spef ECO_CLOCK_TREE=1 \
		ECO_CELLS=$(ECO_RESULTS)/apply/eco_cells.txt ECO_REPORT=$@ \
		$(ECO_OPENROAD) eco/eco_timing.tcl 2>&1 | tee $(ECO_LOGS)/7_5_timing_$*.log

# Stream the GDS as the base does, from the ECO's own DEF
$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.odb
	mkdir -p $(ECO_BUILD)/objects
	cp $(PLATFORM_DIR_PATH)/lef/asap7_tech_1x_201209.lef $(ECO_BUILD)/objects/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR_PATH)/KLayout/asap7.lyt \
		--output $(ECO_BUILD)/objects/klayout.lyt --lef-files $(ECO_BUILD)/objects/klayout_tech.lef $(CELL_LEFS) \
		$(ADDITIONAL_LEFS) --reference-dir $(ECO_RESULTS)
	GDS_ALLOW_EMPTY=$(SRAM_MASTER) klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_RESULTS)/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO_RESULTS)/final.tmp.gds \
		-rd tech_file=$(ECO_BUILD)/objects/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		2>&1 | tee $(ECO_LOGS)/7_6_gds.log
	mv $(ECO_RESULTS)/final.tmp.gds $@
	klayout -zz -rd gds=$@ -rd png=$(ECO_REPORTS)/final.png -rd lyp=$(PLATFORM_DIR_PATH)/KLayout/asap7.lyp \
		-r scripts/gds_picture.py

# ------------------------------------------------------------------------------
# Rehearsal on the placed database: patch, spare mapping, scan and timing on
# placement estimates, without routing

ECO_REHEARSAL := build/eco1/rehearsal

eco1-rehearsal: $(RESULTS)/3_3_detail_place.odb $(ECO_RESULTS)/1_synth.v
	mkdir -p $(ECO_REHEARSAL)
	$(ECO_PYTHON) eco/eco_patch.py --base $< --synth $(ECO_RESULTS)/1_synth.v --out $(ECO_REHEARSAL)/patch \
		2>&1 | tee $(ECO_REHEARSAL)/patch.log
	$(ECO_PYTHON) eco/eco_apply.py --db $< --patch $(ECO_REHEARSAL)/patch/patch.json --chains $(ECO_CHAINS) \
		--out $(ECO_REHEARSAL) 2>&1 | tee $(ECO_REHEARSAL)/apply.log
	for mode in func shift; do \
		ECO_MODE=$$mode ECO_DB=$(ECO_REHEARSAL)/eco.odb ECO_CLOCK_TREE=0 ECO_CELLS=$(ECO_REHEARSAL)/eco_cells.txt \
			ECO_REPORT=$(ECO_REHEARSAL)/timing_$$mode.rpt $(ECO_OPENROAD) eco/eco_timing.tcl \
			2>&1 | tee $(ECO_REHEARSAL)/timing_$$mode.log; \
	done
