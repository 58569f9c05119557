source flow/setup.tcl
source flow/test_tree.tcl

set ::clock_tree_built 1
open_stage 6_route
set block [ord::get_db_block]

# a Verilog netlist cannot hold a net and a cell of one name
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets share their names with cells: [lrange $clashes 0 9]"
}

# fill
# Plain filler of every threshold voltage, because each gap takes the implant of its neighbours, and no decap,
# because decap cells placed after routing can break spacing to the wires beside them.
set fillers {}
foreach vt $vts {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
check_supplies
report_design_area
report_cell_usage

save_stage 7_final
write_def $build/7_final.def
write_verilog $build/7_final.v

# layout picture
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
exec klayout -b -r scripts/layout_image.py -rd layout=$build/7_final.def -rd lefs=[join $lefs] \
  -rd png=$build/reports/7_final.png >& $build/logs/7_final_image.log

# Extraction drops the router's patches, so it comes after the database is written. The ECO reads its SPEF, since
# extracting in the ECO's own session would drop the patches that its detailed route then has to keep.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
# extraction leaves the timer without the wires until the SPEF is read back
read_spef $build/7_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_test_nets final
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/final_hold.txt
