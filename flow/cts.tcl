source flow/setup.tcl

open_stage 4_place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# The tree builder would put the memories on a macro tree of their own and clock them early. Their clock pins
# leave the net while the tree is built and join the nearest ungated leaf of the register tree afterwards.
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

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master || [clock_source $inst] ne {clk 0}} continue
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [[$inst getBBox] xMin] [[$inst getBBox] yMin] $net
    }
  }
}
foreach iterm $memory_clocks {
  set box [[$iterm getInst] getBBox]
  set x [expr {[[$iterm getInst] getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set distance inf
  foreach {leaf_x leaf_y net} $leaves {
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $net
    }
  }
  $iterm connect $best
}

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints func

# timing repair
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -repair_tns 20 -max_passes 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_connect
check_supplies

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area

save_stage 5_cts
