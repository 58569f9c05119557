source flow/setup.tcl

open_stage 3_pdn
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]

# global placement, then pins by the placed logic, then again with the pins fixed
# CI's run (PLACE_GLOBAL_ONLY) leaves out the timing-driven mode, whose repair passes took most of its time, because
# none of its checks reads timing.
set global_only [expr {[info exists ::env(PLACE_GLOBAL_ONLY)] && $::env(PLACE_GLOBAL_ONLY)}]
set placement_mode [expr {$global_only ? {} : {-timing_driven}}]
global_placement -skip_io -skip_nesterov_place -density 0.62
place_edge_pins
global_placement {*}$placement_mode -density 0.62

# scan chains by placement
# Core flops are split by height into one band a chain. Within a band the chain takes the flops of one clock gate
# (or of the ungated clock) together, west to east, and the groups in the order of their mean x. A link between two
# flops of different branches sees their clock skew as hold, with almost no delay of its own: interleaved by x alone,
# most links crossed branches, and run 05 needed 10,600 hold buffers on the scan inputs. The pclk flops form their
# own chain.
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
# a bus bit's name is escaped in the database when synthesis wrote the bit as a port of its own, and plain when it
# wrote the bus
proc find_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}
proc stitch {flops in_port out_port} {
  set previous [[find_port $in_port] getNet]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out [find_port $out_port]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  # a tie net that also feeds other loads would keep the port's name and drive the port a second time in the netlist
  if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  } elseif {[$old getName] eq [$out getName]} {
    $old rename "[$old getName]_tie"
  }
}
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} continue
  switch [lindex [clock_source $inst] 0] {
    clk {lappend core_flops [list [centre_x $inst] [centre_y $inst] $inst]}
    pclk {lappend apb_flops [list [centre_x $inst] [centre_y $inst] $inst]}
    default {error "[$inst getName] is clocked by neither clk nor pclk"}
  }
}
# the clock gate that drives a register's clock pin, or the clock net's name when none does
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}
set chains 8
set core_flops [lsort -integer -index 1 $core_flops]
set length [expr {([llength $core_flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set groups {}
  foreach entry $band {
    dict lappend groups [clock_branch [lindex $entry 2]] $entry
  }
  set order {}
  dict for {branch entries} $groups {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend order [list [expr {$sum / [llength $entries]}] $branch]
  }
  set flops {}
  foreach group [lsort -integer -index 0 $order] {
    foreach entry [lsort -integer -index 0 [dict get $groups [lindex $group 1]]] {
      lappend flops [lindex $entry 2]
    }
  }
  stitch $flops "scan_in\[$chain\]" "scan_out\[$chain\]"
  puts "scan chain $chain: [llength $flops] flops, [dict size $groups] clock branches"
}
set flops {}
foreach entry [lsort -integer -index 0 $apb_flops] {
  lappend flops [lindex $entry 2]
}
stitch $flops scan_apb_in scan_apb_out
puts "scan chain apb: [llength $flops] flops"

# make ci ends the stage here, after global placement and the scan chains
if {$global_only} {
  source flow/gplace.tcl
  exit
}

# electrical repair
# Synthesis leaves one tie cell for every constant of the netlist, so each load takes a tie cell of its own beside it.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Repair skips nets that case analysis holds constant, and scan_en and test_mode reach every flop and clock gate, so
# their trees are built with the functional case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect

# setup repair
# its new buffers need their supplies as well
repair_timing -setup -repair_tns 100 -max_passes 10
global_connect

# legal placement
detailed_placement
check_placement -verbose
optimize_mirroring
check_placement

# checks
check_supplies
estimate_parasitics -placement
check_constrained

# reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_design_area
report_cell_usage
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/place_setup.txt

save_stage 4_place
