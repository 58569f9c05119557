source flow/setup.tcl

set ::clock_tree_built 1
open_stage 6_route

# fill
filler_placement [list FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L]
global_connect
check_placement
check_supplies

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage 7_final
write_def $build/7_final.def
write_verilog $build/7_final.v
