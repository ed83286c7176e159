# Parasitics, netlist and timing of the routed ECO

source flow/load.tcl
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set ::clock_tree_built 1
read_timing_views
read_db $results/route/eco_routed.odb
check_placement -verbose

# Write the database, DEF and netlist ahead of extraction, which reorders
# every wire it reads and so would rewrite the held nets' wires too
save_stage $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v

# Extract parasitics as the base's final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef
read_sdc constraints/func.sdc
write_timing_report $reports/final_timing.rpt
