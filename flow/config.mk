# Blackthorn-NICE flow settings

# Design
export PLATFORM     = asap7
export DESIGN_NAME  = nice
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
DESIGN_JSON        ?= design.json
export VERILOG_FILES = $(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE      = $(abspath constraints/func.sdc)
export SYNTH_HDL_FRONTEND = slang

# Libraries
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SRAM_MASTER     = fakeram7_64x256

# Synthesis
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# DFFHQx4 has no scan twin, and the platform resets this list, so the
# Makefile passes this list on make's command line.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT      = 1.2
export CORE_MARGIN      = 5.4
# Set to "width height" in um to freeze the core.
export CORE_SIZE        =
export PIN_EDGE_CHANNEL = 20
export PIN_FACING_CHANNEL = 40
export MACRO_HALO       = 2.16

# Scan
export SCAN_EXCLUDE = */sync_first*

# Power grid
export TAP_DISTANCE = 25

# Placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Threads
export NUM_CORES = 6
