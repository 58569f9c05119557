source flow/setup.tcl
source flow/vt_swap.tcl

# threshold-voltage swaps on the ECO's routed wires, and its result on its own SPEF
# As in flow/eco_swap.tcl: the routed database that eco/eco1.tcl saved ahead of its extraction is read with the
# SPEF, and an endpoint short of 5 ps is repaired by swapping cells to their super-low-threshold twins on the
# database alone, which changes no wire and leaves the SPEF valid.
set out $::env(ECO1_OUT)
set ::clock_tree_built 1
read_kit_liberty
read_db $out/8_eco1_routed.odb
set_kit_rc
read_constraints func
read_spef -corner slow $out/8_eco1.spef
read_spef -corner fast $out/8_eco1.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
vt_swap_setup 5
write_db $out/8_eco1.odb
write_def $out/8_eco1.def
write_verilog $out/8_eco1.v

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set summary [list \
  [format "setup: worst slack %s ps, %d endpoints below 0" [sta::format_time [sta::worst_slack_cmd max] 1] \
    [sta::endpoint_violation_count max]] \
  [format "hold: worst slack %s ps, %d endpoints below 0" [sta::format_time [sta::worst_slack_cmd min] 1] \
    [sta::endpoint_violation_count min]] \
  [format "slew: %d pins over the limit" [sta::max_slew_violation_count]] \
  [format "capacitance: %d pins over the limit" [sta::max_capacitance_violation_count]] \
  [format "fanout: %d pins over the limit" [sta::max_fanout_violation_count]]]
set file [open $out/reports/eco1_summary.txt w]
foreach line $summary {
  puts "eco1 on its own SPEF, $line"
  puts $file $line
}
close $file
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/reports/eco1_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/eco1_hold.txt
