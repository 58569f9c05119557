source flow/setup.tcl
source flow/test_tree.tcl
source flow/vt_swap.tcl

# threshold-voltage swaps on the routed wires, and the ECO's result on its own SPEF
# Routing every net again moved setup from +15.0 ps to -2.6 ps on run 19. A cell's super-low-threshold twin keeps
# its footprint and pins, so an endpoint short of 5 ps is repaired by swaps alone (flow/vt_swap.tcl), which need no
# new routing and leave the SPEF of flow/eco.tcl valid. This session reads the routed database that flow/eco.tcl
# saved ahead of its extraction, so that the router's patches stay, and makes the swaps on the database alone: in run
# 20 the resizer's swap (repair_timing -sequence vt_swap after global_route -start_incremental) ran in the session
# that had extracted, and sign-off found the saved database without patches and with 6 open nets.
set ::clock_tree_built 1
open_stage 8_eco_routed
read_spef -corner slow $build/8_eco.spef
read_spef -corner fast $build/8_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
vt_swap_setup 5
save_stage 8_eco
write_def $build/8_eco.def
write_verilog $build/8_eco.v

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_test_nets eco

# the ECO's result on its own wires, counted against each limit ahead of the GDS and the views
set summary [list \
  [format "setup: worst slack %s ps, %d endpoints below 0" [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::endpoint_violation_count max]] \
  [format "hold: worst slack %s ps, %d endpoints below 0" [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::endpoint_violation_count min]] \
  [format "slew: %d pins over the limit" [sta::max_slew_violation_count]] \
  [format "capacitance: %d pins over the limit" [sta::max_capacitance_violation_count]] \
  [format "fanout: %d pins over the limit" [sta::max_fanout_violation_count]]]
set file [open $build/reports/eco_summary.txt w]
foreach line $summary {
  puts "eco on its own SPEF, $line"
  puts $file $line
}
close $file
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/eco_hold.txt
