source flow/setup.tcl

set ::clock_tree_built 1
open_stage 5_cts
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/reports/route_drc.rpt -verbose 0
check_supplies

save_stage 6_route
