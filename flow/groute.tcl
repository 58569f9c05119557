source flow/setup.tcl
source flow/test_tree.tcl

set ::clock_tree_built 1
open_stage 5_cts
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The tree builder gives its upper nets double spacing. With that, the global router spends its overflow passes
# taking the rule off one clock net at a time, so every clock net is routed at the normal rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_test_nets groute
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/groute_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/groute_hold.txt

# repair on the global routes
# Setup and hold are repaired once more with the parasitics of the routes, and only the changed nets are routed
# again.
global_route -start_incremental
# scan_en reaches every flop, and repair skips nets that case analysis holds constant, so its tree is repaired with
# it lifted, as at placement; on run 09 eight of its and test_mode's buffers were left at 344 ps
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10
hold_test_target
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_test_nets groute_repair
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/groute_repair_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/groute_repair_hold.txt
save_stage 6_groute
