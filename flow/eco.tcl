source flow/setup.tcl
source flow/test_tree.tcl

# Repairs what the routed database still misses, timed on the parasitics of its routed wires. Only new and resized
# cells move; every signal wire is then destroyed and routed again along the kept global routes.
set ::clock_tree_built 1
open_stage 7_final
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics of the routed wires, as extracted by the finishing stage
# Extracting in this session drops the router's patches; the SPEF keeps them. The nets that the repair changes then
# have no parasitics until they are routed (EST-0027): a placement estimate ahead of the SPEF, to serve them, stops
# the repair with EST-0104 (inconsistent parasitics state). The buffering of slew and setup repair lays out its own
# wires on the placement, and the margins below stand for the rest.
read_spef -corner slow $build/7_final.spef
read_spef -corner fast $build/7_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_test_nets eco_before
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/eco_before_setup.txt

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# repair
# Margins: at global route the repair reached +0.1 ps, and legalisation and the incremental route of the changed
# nets then lost 25 ps (run 15); the routed test-mode nets of the clock-gate copies came out up to 48 ps (15%) over
# the slew that the estimate had given them. A detailed route of every net moves slack by a few picoseconds either
# way. Setup is therefore repaired to 15 ps, hold to 10 ps and slew to 10% inside the limits, and the repair is run
# a second time after legalisation, on the moved cells' nets.
global_route -start_incremental

# pair_rf's R0 operand registers
# Placement can leave the registers that take pair_rf's R0 read beside the inverse transform's input, which they
# feed with most of a period to spare (run 26: 25 um east of the file, with 5 ps left on the read). They move to the
# file's east edge, so that the file and the registers that read it keep overlapping boxes.
proc group_box {block patterns} {
  set box {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    set cell [$inst getBBox]
    if {$box eq {}} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                    [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
  }
  return $box
}

set micron [$block getDbUnitsPerMicron]
set operand_patterns {u_pair_path.ifft_re* u_pair_path.ifft_im*}
set file_box [group_box $block {u_pair_path.u_pair_rf.*}]
set edge [expr {[lindex $file_box 2] - 2 * $micron}]
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match [lindex $operand_patterns 0] $name] || [string match [lindex $operand_patterns 1] $name]) &&
      [[$inst getBBox] xMin] > $edge} {
    $inst setPlacementStatus PLACED
    $inst setLocation $edge [[$inst getBBox] yMin]
    lappend moved_cells $inst
  }
}

# A leaf cell whose every register moved follows them to their centre, or its leaf wire breaks the clock slew
# limit (73 ps at TT on 13 of the registers, with the leaf cells left in place).
set leaves {}
foreach inst $moved_cells {
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] $inst
}
set leaves_moved 0
dict for {name registers} $leaves {
  set net [$block findNet $name]
  set driver {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$driver eq {} || $sinks != [llength $registers]} {
    continue
  }
  set x 0
  set y 0
  foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  $driver setPlacementStatus PLACED
  $driver setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
  incr leaves_moved
}
detailed_placement
set operand_box [group_box $block $operand_patterns]
puts "pair_rf R0 operand registers: [llength $moved_cells] moved with $leaves_moved leaf cells, box [lmap value $operand_box {expr {$value / double($micron)}}],\
  file [lmap value $file_box {expr {$value / double($micron)}}]"
lassign $operand_box x0 y0 x1 y1
lassign $file_box fx0 fy0 fx1 fy1
if {$x0 >= $fx1 || $x1 <= $fx0 || $y0 >= $fy1 || $y1 <= $fy0} {
  error "pair_rf's R0 operand registers still lie apart from the file"
}

foreach round {1 2} {
  # as at placement, the scan enable and test-mode trees are repaired with the functional case analysis lifted
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 20
  repair_timing -hold -hold_margin 10
  hold_test_target
  # a resized cell may now overlap its neighbours, so it moves with the new ones
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  puts "repair round $round:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "changed cells: $changed"

# global routes of the changed nets
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
# kept for a look at the repair alone; nothing reads it
save_stage 8_eco_repaired

# detailed route of every signal net
# Routing again only the changed nets and their neighbours did not converge on run 09 (runs/14_eco.rst): the
# router computes pin access again for the whole design with the kept wires in place, and left in-cell M2 pins of
# scan flops (SE, D, SI; 18,963 of 86,870 nets) on wires it had not changed without an access point (DRT-1231).
# Every wire is therefore destroyed and the whole design routed again along the kept global routes, which is the
# detailed route that converged in the routing stage.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "nets routed again: $rerouted"
detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 0 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations} {
  save_stage 8_eco_violations
  error "detailed route ended with $violations violations ($build/reports/eco_drc.rpt)"
}
check_supplies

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

# The routed database is saved ahead of the extraction, which drops the router's patches from the database in
# memory: saved after it, run 20's database lost them, and sign-off's routing and drc checks found corner-spacing and
# enclosure faults over the whole die and 6 open nets. flow/eco_swap.tcl makes the final database from this one.
save_stage 8_eco_routed
write_def $build/8_eco_routed.def

# layout picture
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
exec klayout -b -r scripts/layout_image.py -rd layout=$build/8_eco_routed.def -rd lefs=[join $lefs] \
  -rd png=$build/reports/8_eco.png >& $build/logs/8_eco_image.log

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
# extraction leaves the timer without the wires until the SPEF is read back, once for each corner, as sign-off
# reads it
read_spef -corner slow $build/8_eco.spef
read_spef -corner fast $build/8_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

