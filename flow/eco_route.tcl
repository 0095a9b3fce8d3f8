# SCRATCH DESIGN
# Every net that the patch leaves alone is special wiring here, which the routers take as fixed metal,
# so that only the patch's nets are routed and nothing else moves.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set top_layer $::env(ECO_TOP_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$top_layer 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
set_thread_count $::env(ECO_THREADS)

global_route
detailed_route -no_timing -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top_layer \
  -output_drc $::env(ECO_ROUTE_DRC) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
