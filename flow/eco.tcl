source flow/setup.tcl

# Repairs what the routed database still misses. Only new and resized cells move, and only their nets and those of
# their neighbours are routed again.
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
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
puts "changed cells: [llength $changed], their nets: [dict size $touched]"

# neighbours of the changed cells
# The router chooses pin access points for each run of abutting cells in a row together, so a changed cell can take
# the access points of any cell in its run, and the router then stops on a routed net whose pin has none left
# (DRT-1231). The wires of every net on a cell in the same run, or within a few sites of a changed cell, are
# therefore routed again as well.
set micron [$block getDbUnitsPerMicron]
set reach [expr {round(0.216 * $micron)}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y cells} $rows {
  dict set rows $y [lsort -integer -index 0 $cells]
}
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set cells [dict get $rows [$box yMin]]
  set index [lsearch -exact -index 2 $cells $inst]
  set low [$box xMin]
  for {set left [expr {$index - 1}]} {$left >= 0} {incr left -1} {
    lassign [lindex $cells $left] xmin xmax
    if {$xmax < $low && $xmax < [$box xMin] - $reach} {
      break
    }
    set low [expr {min($low, $xmin)}]
  }
  set high [$box xMax]
  for {set right [expr {$index + 1}]} {$right < [llength $cells]} {incr right} {
    lassign [lindex $cells $right] xmin xmax
    if {$xmin > $high && $xmin > [$box xMax] + $reach} {
      break
    }
    set high [expr {max($high, $xmax)}]
  }
  foreach cell [lrange $cells [expr {$left + 1}] [expr {$right - 1}]] {
    set other [lindex $cell 2]
    if {$other eq $inst} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched $net]} {
        dict set neighbours $net 1
      }
    }
  }
}
puts "nets of neighbouring cells: [dict size $neighbours]"

# scan-enable nets
# The scan flop's SE pin has a long M2 shape inside the cell, which the first route joins on M2 rather than at the
# pin's access point. The ECO's router stops with DRT-1231 on such a kept wire even far from any change, so every
# scan-enable net is routed again. Both modes hold scan_en constant, so only its slew can change.
set scan_enables {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && ![dict exists $touched $net] && ![dict exists $neighbours $net]} {
      dict set scan_enables $net 1
    }
  }
}
puts "scan-enable nets: [dict size $scan_enables]"

set rerouted [concat [dict keys $touched] [dict keys $neighbours] [dict keys $scan_enables]]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [llength $rerouted]"

# On the run 09 database, after an extraction in this session, restoring the global routes missed pins (GRT-0304)
# and the incremental route stopped on congestion (GRT-0116); with the parasitics read from SPEF neither showed. The
# ECO's global routes are only guides for the detailed route that follows, which must end without a violation.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

# detailed route
# A pin that still lost its access points stops the router with DRT-1231. Its net's wires are then destroyed and
# the route is run again, a bounded number of times.
set attempts 3
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -variable route_log {
      detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 0 -verbose 1
    }
  } message]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || $attempt == $attempts} {
    error "detailed route did not converge after $attempt attempts: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which is not in the design"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "attempt $attempt: [$net getName] routed again for $pin"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations after $attempt attempts"
if {$violations} {
  save_stage 8_eco_violations
  error "detailed route ended with $violations violations ($build/reports/eco_drc.rpt)"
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

save_stage 8_eco
write_def $build/8_eco.def
write_verilog $build/8_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
