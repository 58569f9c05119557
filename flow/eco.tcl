source flow/setup.tcl

# Repairs what the routed database still misses. Only new and resized cells move, and only their nets are routed
# again.
set ::clock_tree_built 1
open_stage 7_final
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics of the routed wires, as extracted by the finishing stage
# Extracting here drops the router's patches: on run 09 the ECO's detailed route then stood at 2.3 million markers
# after its first pass. With the parasitics read from SPEF it had 97 at 90% of the first pass, and then stopped on
# DRT-1231 (u_ifft.u_stage_6.delay_re[246]/SE without an access point, on a net that the ECO had not touched).
read_spef -corner slow $build/7_final.spef
read_spef -corner fast $build/7_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# repair
global_route -start_incremental
# as at placement, the scan enable and test-mode trees are repaired with the functional case analysis lifted
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# the wires of every net on a new, resized or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
puts "nets routed again: [dict size $touched]"
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# On the run 09 database, after an extraction in this session, restoring the global routes missed pins (GRT-0304)
# and the incremental route stopped on congestion (GRT-0116); with the parasitics read from SPEF neither showed. The
# ECO's global routes are only guides for the detailed route that follows, which must end without a violation.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt \
  -drc_report_iter_step 0 -verbose 1

# fill
set fillers {}
foreach vt $vts {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
check_supplies

save_stage 8_eco
write_def $build/8_eco.def
write_verilog $build/8_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
