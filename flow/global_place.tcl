# Global placement

source flow/load.tcl
read_db build/flow/results/2_5_pdn.odb

# Place the cells for wire length. The timing-driven mode took 20 to 36 minutes
# on this netlist against 2 without, and global routing of the plain placement
# showed no overflow, so repair is left to the detailed placement stage.
global_placement -density $::env(PLACE_DENSITY)

save_stage build/flow/results/3_1_global_place.odb
