source flow/setup.tcl

open_stage 4_place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# The tree builder would put the memories on a macro tree of their own and clock them early. Their clock pins
# leave the net while the tree is built and join an ungated branch near them afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend memory_clocks $iterm
      $iterm disconnect
    }
  }
}

# split large clock gates by position
# The tree builder hangs every clock gate on the macro tree and balances it against the tree below it. The two
# transform delay lines each have one gate for over 2,000 registers, whose deep subtree set the latency of the whole
# clock, so each such gate is copied once for every 300 registers, west to east, and each copy sits at its group.
set gate_limit 300
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set count [llength $sinks]
  if {$count <= $gate_limit} continue
  set parts [expr {($count + $gate_limit - 1) / $gate_limit}]
  set size [expr {($count + $parts - 1) / $parts}]
  set sinks [lsort -integer -index 0 $sinks]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set copy $gate
    if {$part > 0} {
      set copy [odb::dbInst_create $block $master "[$gate getName]_part$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block "[$net getName]_part$part"]
      [$copy findITerm GCLK] connect $part_net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $part_net
      }
    }
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  puts "clock gate [$gate getName]: $count registers in $parts groups"
}
detailed_placement

# clock tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -macro_clustering_size 16 -macro_clustering_max_diameter 40

# Each memory takes a clock buffer of its own in front of its pins, driven from the ungated clock net, on the register
# tree or on the branches that feed the clock gates, whose buffer is nearest. In run 08 the memories' pins joined
# such a net directly: the output memory's two pins then hung 70 um away on a delay buffer that also fed clock
# gates, whose slew of 94 ps made those gates 150 ps slow and their registers the latest of the design. Leaves of
# the ungated register tree alone lie up to 225 um from the output memory.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(ICG|SDF)} [[$load getMaster] getName]]} continue
    if {[clock_source $load] eq {clk 0}} {
      set box [$inst getBBox]
      lappend leaves [$box xMin] [$box yMin] $net
      break
    }
  }
}
set memory_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set micron [$block getDbUnitsPerMicron]
set memory_pins {}
foreach iterm $memory_clocks {
  dict lappend memory_pins [$iterm getInst] $iterm
}
dict for {memory pins} $memory_pins {
  set box [[lindex $pins 0] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best {}
  set distance inf
  foreach {leaf_x leaf_y net} $leaves {
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $net
    }
  }
  # 2 um in front of the pin edge
  set offset [expr {([$memory getOrient] eq "MY" ? 2 : -2) * $micron}]
  set name "[$memory getName]_clkbuf"
  set buffer [odb::dbInst_create $block $memory_buffer [string map {. _} $name]]
  set memory_net [odb::dbNet_create $block "[string map {. _} [$memory getName]]_clk"]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $memory_net
  foreach iterm $pins {
    $iterm connect $memory_net
  }
  $buffer setLocation [expr {$x + $offset}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s: clock buffer on %s, %.1f um away" [$memory getName] [$best getName] \
    [expr {$distance / double($micron)}]]
}

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
repair_clock_nets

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

# port registers to the mean arrival
# Most registers sit behind clock gates and arrive later than the ungated port registers. Sign-off holds port
# registers to the mean arrival at every corner, so each early one gets a buffer ahead of its clock pin per round.
# A late one behind a clock gate has that gate's clock pin moved one buffer up the tree per round. In run 09 the
# late ones (up to 87 ps) were ungated output registers at the east edge, behind a long-wire buffer on a sparse leaf
# of the register tree, which this does not move.
proc port_skew {port_registers} {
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
      lappend offsets [list [expr {1e12 * ([dict get $corners slow] - $mean)}] $inst]
    }
  }
  return [lsort -real -index 0 $offsets]
}
# the driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# the clock gate above a register, through clock buffers, or NULL
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      return $driver
    }
    if {![string match BUF* $cell]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}
set micron [$block getDbUnitsPerMicron]
set count 0
for {set round 0} {$round < 4} {incr round} {
  set offsets [port_skew $port_registers]
  puts [format "port registers at slow: %.1f to %.1f ps from the mean" [lindex $offsets 0 0] [lindex $offsets end 0]]
  foreach entry [concat [lrange $offsets 0 2] [lrange $offsets end-2 end]] {
    puts [format "  %.1f %s" [lindex $entry 0] [[lindex $entry 1] getName]]
  }
  set early {}
  foreach entry $offsets {
    lassign $entry offset inst
    if {$offset < -15} {
      dict lappend early [[$inst findITerm CLK] getNet] $inst
    }
  }
  set late {}
  foreach entry $offsets {
    lassign $entry offset inst
    if {$offset > 30} {
      set gate [register_gate $inst]
      if {$gate ne "NULL"} {
        dict set late $gate 1
      }
    }
  }
  foreach gate [dict keys $late] {
    set clock_pin [$gate findITerm CLK]
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set upper [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    set lower [[$driver findITerm Y] getNet]
    puts "clock gate [$gate getName]: clock pin moved from [$lower getName] to [$upper getName]"
    # a buffer left without loads goes
    if {[llength [$lower getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $lower
    }
  }
  if {![dict size $early] && ![dict size $late]} break
  dict for {net insts} $early {
    set x 0
    set y 0
    set pins {}
    foreach inst $insts {
      set box [$inst getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
      lappend pins [get_pins [$inst getName]/CLK]
    }
    set location [list [expr {$x / [llength $insts] / double($micron)}] [expr {$y / [llength $insts] / double($micron)}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name clk_port_delay_$count -net_name clk_port_delay_$count
    incr count
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# timing repair
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 20
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
set offsets [port_skew $port_registers]
puts [format "port registers at slow: %.1f to %.1f ps from the mean" [lindex $offsets 0 0] [lindex $offsets end 0]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/cts_hold.txt

save_stage 5_cts
