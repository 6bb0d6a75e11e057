# Congestion after placement

# Route globally on the level's layers, with the platform's adjustment
read_db $::env(DATABASE)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -allow_congestion -verbose
