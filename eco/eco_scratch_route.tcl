# Routing of the changed nets in a scratch session

set platform $::env(PLATFORM_DIR)
set scratch $::env(ECO_SCRATCH)

# Read the scratch layout, whose unchanged nets are special wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $scratch/scratch.def

# Route on M2 to M5 only, so that M6 and above keep the base's wires
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.15
global_route -congestion_iterations 50 -verbose
detailed_route -output_drc $scratch/route_drc.rpt \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
write_db $scratch/scratch_routed.odb

write_def $scratch/scratch_routed.def
puts "eco scratch: routed database in $scratch/scratch_routed.odb"
