# Blackthorn-NICE flow settings

# Design
export PLATFORM      = asap7
export DESIGN_NAME   = nice
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/$(PLATFORM)
DESIGN_JSON         ?= design.json
export VERILOG_FILES = $(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE      = $(abspath constraints/func.sdc)

# Libraries
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SRAM_MASTER     = fakeram7_64x256

# Synthesis
# Read the RTL with slang, because the built-in reader rejects a size cast
# inside a concatenation.
export SYNTH_HDL_FRONTEND      = slang
# Map the register arrays to flops and keep every flop, so that the RTL
# comparison pairs each register by name.
export SYNTH_CANONICALIZE_TCL  = $(abspath flow/synth_canonicalize.tcl)
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
# Keep every module, so that cells carry their module's name and each MAC
# lane is mapped on its own.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# DFFHQx4 has no scan twin. The platform resets this list, so the Makefile
# passes it on make's command line.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Scan
export SCAN_EXCLUDE = */sync_first*

# Floorplan
export CORE_UTILIZATION   = 52
export CORE_ASPECT        = 1.2
# Frozen core, from the scan netlist's cells (7,958.6 um2) and the six macros
# (9,336.6 um2) at 52% and 1.2 to 1, rounded to whole rows and sites
export CORE_SIZE          = 198.72 167.40
# A margin of 5.4 um puts the core corner on both the row and the M4 track grid.
export CORE_MARGIN        = 5.4
export PIN_EDGE_CHANNEL   = 20
export PIN_FACING_CHANNEL = 40
export MACRO_HALO         = 2.16
export TAP_DISTANCE       = 25

# Placement and routing
# Spread the cells at 50%. At 62% the centre band was packed while the free
# rows east of banks S and T stayed empty, and detailed routing stalled near
# 12,000 violations on M2 to M4.
export PLACE_DENSITY     = 0.50
# Signals route on M2 to M7 over the M1 cell pins. M8 and M9 carry only power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_LAYER   = M4

# Threads
export NUM_CORES = 6
