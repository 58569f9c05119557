source flow/setup.tcl

# A round of hold repair on the final database. Only new and resized cells move, and only their nets are routed again.
set ::clock_tree_built 1
open_stage 7_final
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

remove_fillers
estimate_parasitics -global_routing
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/reports/eco_drc.rpt -verbose 0
filler_placement [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L]
global_connect
check_supplies

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage 8_eco
