source flow/setup.tcl
source flow/test_tree.tcl

# the driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

open_stage 4_place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# The specification's clock slew limit of 60 ps applies at TT. It is set here at SS and FF as well, where slews run
# higher, so that the tree is built and repaired with room to spare.
set_max_transition 60 -clock_path [all_clocks]

# scan chain order
# each scan flop's SI is traced back through repair buffers to the flop or port ahead of it
set previous {}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      dict set heads [[lindex [$net getBTerms] 0] getName] $inst
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [[$driver getMaster] getName]
    if {[string match SDF* $cell]} {
      dict set previous $inst $driver
      break
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
set following {}
dict for {inst driver} $previous {
  dict set following $driver $inst
}
set chain_key {}
dict for {port inst} $heads {
  set position 0
  while {1} {
    dict set chain_key $inst [list $port $position]
    incr position
    if {![dict exists $following $inst]} break
    set inst [dict get $following $inst]
  }
}
puts "scan chains: [dict size $heads] traced, [dict size $chain_key] flops"

# registers by clock branch
set branches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} continue
  dict lappend branches [[$inst findITerm CLK] getNet] $inst
}

# leaf groups
# Every register hangs one cell below the tree: a copy of its clock gate, or a buffer when it is ungated, placed
# at the centre of a group of up to 20 registers of one branch. Groups are cut from the scan chains, which take
# each branch's flops west to east within their band, so chain neighbours and neighbouring delay-line stages
# mostly share a leaf. Hold on such a link then depends on the flop alone and not on clock skew.
set leaf_size 20
set leaf_span [expr {20 * $micron}]
set leaf_gap [expr {10 * $micron}]
set leaves {}
dict for {net flops} $branches {
  set entries {}
  foreach inst $flops {
    lassign [centre $inst] x y
    if {[dict exists $chain_key $inst]} {
      lassign [dict get $chain_key $inst] chain position
    } else {
      set chain ~
      set position $x
    }
    lappend entries [list $chain $position $x $y $inst]
  }
  set entries [lsort -index 0 [lsort -integer -index 1 $entries]]
  set stretches {}
  set stretch {}
  foreach entry $entries {
    if {[llength $stretch]} {
      lassign [lindex $stretch end] chain position x y
      set distance [expr {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y)}]
      if {[lindex $entry 0] ne $chain || $distance > $leaf_gap} {
        lappend stretches $stretch
        set stretch {}
      }
    }
    lappend stretch $entry
  }
  lappend stretches $stretch
  foreach stretch $stretches {
    set xs [lsort -integer [lmap entry $stretch {lindex $entry 2}]]
    set ys [lsort -integer [lmap entry $stretch {lindex $entry 3}]]
    set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set count [llength $stretch]
    set parts [expr {max(($count + $leaf_size - 1) / $leaf_size, int(ceil(double($extent) / $leaf_span)))}]
    set parts [expr {min($parts, $count)}]
    set size [expr {($count + $parts - 1) / $parts}]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $stretch [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {[llength $group]} {
        dict lappend leaves $net [lmap entry $group {lindex $entry 4}]
      }
    }
  }
}

# leaf drivers are sized by load, so that a short group is not clocked earlier than a full one
proc leaf_master {gated count} {
  if {$gated} {
    set cell [expr {$count <= 8 ? "ICGx2" : $count <= 14 ? "ICGx3" : "ICGx5"}]
  } else {
    set cell [expr {$count <= 10 ? "BUFx4" : "BUFx6f"}]
  }
  return [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
}
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set gated_leaves 0
set ungated_leaves 0
set leaf_index 0
dict for {net groups} $leaves {
  set driver [net_driver $net]
  set gated [expr {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]}]
  if {!$gated && ![llength [$net getBTerms]]} {
    error "clock net [$net getName] is driven by neither a port nor a clock gate"
  }
  set part 0
  foreach group $groups {
    set x 0
    set y 0
    foreach inst $group {
      lassign [centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set master [leaf_master $gated [llength $group]]
    if {$gated && $part == 0} {
      $driver swapMaster $master
      place_at $driver $x $y
      incr part
      incr gated_leaves
      continue
    }
    if {$gated} {
      set leaf [odb::dbInst_create $block $master "[$driver getName]_leaf$part"]
      foreach pin {CLK ENA SE} {
        [$leaf findITerm $pin] connect [[$driver findITerm $pin] getNet]
      }
      set leaf_net [odb::dbNet_create $block "[$net getName]_leaf$part"]
      [$leaf findITerm GCLK] connect $leaf_net
      incr gated_leaves
    } else {
      set leaf [odb::dbInst_create $block $master "clkleaf_${leaf_index}_[$net getName]"]
      set leaf_net [odb::dbNet_create $block "clkleaf_${leaf_index}_[$net getName]_out"]
      [$leaf findITerm A] connect $net
      [$leaf findITerm Y] connect $leaf_net
      incr leaf_index
      incr ungated_leaves
    }
    $leaf_net setSigType CLOCK
    foreach inst $group {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    place_at $leaf $x $y
    incr part
  }
}
puts "clock leaves: $gated_leaves gated, $ungated_leaves ungated"

build_test_tree test_mode

# memory clock leaves, 2 um in front of the pin edge
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$memory getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} continue
  set net [[lindex $pins 0] getNet]
  set name [string map {. _} [$memory getName]]
  set buffer [odb::dbInst_create $block $memory_buffer ${name}_clkbuf]
  set memory_net [odb::dbNet_create $block ${name}_clk]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $memory_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $memory_net
  }
  set box [[lindex $pins 0] getBBox]
  set offset [expr {([$memory getOrient] eq "MY" ? 2 : -2) * $micron}]
  place_at $buffer [expr {([$box xMin] + [$box xMax]) / 2 + $offset}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
detailed_placement

# clock tree
# Only the port nets are built, whose sinks are now all leaf drivers, so gated and ungated registers and the
# memories share one insertion delay. The nets below the leaves are left as they are. The trunk spans the 361 um
# strip on BUFx12f and BUFx16f.
clock_tree_synthesis -clk_nets {clk pclk} -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_enable

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints func
set_max_transition 60 -clock_path [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# registers at the ports
# Walk from every data input forward and from every output back, through logic, to the first registers.
set port_registers {}
foreach direction {INPUT OUTPUT} {
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq $direction && [$bterm getName] ni {clk pclk scan_en test_mode}} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match ICG* $cell]} continue
      if {[regexp {^(SDF|DFF)} $cell]} {
        dict set port_registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$next && [$other getNet] ne "NULL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
}
puts "port registers: [dict size $port_registers]"

# port registers against the mean arrival of clk at SS
proc report_port_skew {port_registers} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  set mean [expr {$sum / [dict size $latencies]}]
  set offsets {}
  dict for {pin corners} $latencies {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $port_registers [$inst getName]]} {
      lappend offsets [list [expr {1e12 * ([dict get $corners slow] - $mean)}] [$inst getName]]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  puts [format "port registers at slow: %.1f to %.1f ps from the mean of %.1f ps" [lindex $offsets 0 0] \
    [lindex $offsets end 0] [expr {1e12 * $mean}]]
  foreach entry [concat [lrange $offsets 0 2] [lrange $offsets end-2 end]] {
    puts [format "  %.1f %s" {*}$entry]
  }
}

# the tree before repair
report_port_skew $port_registers
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair skips nets that case analysis holds constant, so the scan-enable tree is repaired with the functional case
# analysis lifted. The test-mode tree above is dont_touch. The copied clock gates' enable nets are buffered here too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# timing repair
repair_timing -setup -repair_tns 100 -max_passes 10
# The hold margin is that of the global-route stage. A shift link between two flops of one leaf keeps 10 to 20 ps
# at FF from the flop's own clock-to-output, and a margin of 20 ps put a buffer on nearly every such link.
repair_timing -hold -hold_margin 10
hold_test_target
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_test_nets cts
report_port_skew $port_registers
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/cts_hold.txt

save_stage 5_cts
