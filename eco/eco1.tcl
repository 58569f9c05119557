source flow/setup.tcl

set start $::env(ECO1_START)
set start_spef $::env(ECO1_SPEF)
set patched $::env(ECO1_NETLIST)
set out $::env(ECO1_OUT)
file mkdir $out/reports

# bits of a netlist expression, most significant first
proc expression_bits {text widths} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend bits {*}[expression_bits $part $widths]
    }
    return $bits
  }
  if {[regexp {^\\?(\S+?)\s*\[(\d+)\]$} $text -> name index]} {
    return [list "$name\[$index\]"]
  }
  set name [string trimleft $text \\]
  if {[dict exists $widths $name]} {
    return [lmap index [dict get $widths $name] {string cat $name {[} $index {]}}]
  }
  return [list $name]
}

# cells and input ports of a flat netlist written by Yosys, with bus pins split into bits
proc read_netlist {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set widths {}
  set inputs {}
  set cells {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+)$} $statement -> kind high low name]} {
      set bits [list $name]
      if {$high ne ""} {
        set step [expr {$high > $low ? -1 : 1}]
        set bits {}
        for {set index $high} {$index != $low + $step} {incr index $step} {
          lappend bits "$name\[$index\]"
        }
        dict set widths $name [lmap bit $bits {regexp -inline {\d+(?=\]$)} $bit}]
      }
      if {$kind eq "input"} {
        lappend inputs {*}$bits
      }
    } elseif {[regexp {^(\S+)\s+\\?(\S+)\s*\((.*)\)$} $statement -> master name body]} {
      if {$master eq "module"} continue
      set pins {}
      foreach {- pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set bits [expression_bits $expression $widths]
        if {[llength $bits] == 1} {
          dict set pins $pin [lindex $bits 0]
        } else {
          set index [llength $bits]
          foreach bit $bits {
            dict set pins "$pin\[[incr index -1]\]" $bit
          }
        }
      }
      dict set cells $name [list $master $pins]
    }
  }
  return [list $inputs $cells]
}

proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc register_name {name} {
  return [regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} $name] {}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the driving instance of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the pins that a net drives: cell inputs and output ports. An input port drives its net and is no load, so the
# walk of logic_net passes a port's input buffers.
proc loads {net} {
  set pins [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# the net that the logic behind an input port reads, past the port's input and hold buffers
proc logic_net {net} {
  while {1} {
    set pins [loads $net]
    if {[llength $pins] != 1 || ![string match *ITerm* [lindex $pins 0]]} break
    set inst [[lindex $pins 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst getFirstOutput] getNet]
  }
  return $net
}

# open the released database
set ::clock_tree_built 1
read_kit_liberty
read_db $start
set_kit_rc
read_constraints func
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics of the released wires
# New and reconnected nets have none until they are routed (EST-0027), as in the frozen flow's ECO, whose margins
# are kept below.
read_spef -corner slow $start_spef
read_spef -corner fast $start_spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# changed registers
set registers {}
set channel [open $::env(ECO1_REGISTERS)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $line -> base high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend registers "$base\[$bit\]"
    }
  } elseif {$line ne ""} {
    lappend registers $line
  }
}
close $channel
puts "changed registers: [llength $registers]"

# Only the response data's gate changes its enable: its reset term is dropped. The released gate and every copy
# that the tree made of it get the new enable, so that the registers stay on the released clock tree.
set enable_moves {u_apb_regs.ack_rdata}

# patched netlist
lassign [read_netlist $patched] inputs cells
set drivers {}
foreach bit $inputs {
  dict set drivers $bit [list port $bit]
}
set patched_registers {}
dict for {name cell} $cells {
  lassign $cell master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "$name: no master $master_name in the database"
  }
  dict for {pin bit} $pins {
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set drivers $bit [list $name $pin]
    }
  }
  if {[sequential $master] && ![$master isBlock]} {
    dict set patched_registers [register_name $name] $name
  }
}

# registers and macros of the database by name
set released {}
foreach inst [$block getInsts] {
  if {[sequential [$inst getMaster]]} {
    dict set released [register_name [$inst getName]] $inst
  }
}
proc released_register {name} {
  global released
  if {![dict exists $released $name]} {
    error "register $name is not in the database"
  }
  return [dict get $released $name]
}

# the gate of a register in the database, or NULL for a free clock
proc clock_gate {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    return $driver
  }
  return NULL
}

# roots of the cones: each changed register's data input, and the enable of the gate that moves
set targets {}
set roots {}
set moved_gates {}
set gate_registers {}
foreach register $registers {
  if {![dict exists $patched_registers $register]} {
    error "register $register is not in the patched netlist"
  }
  set name [dict get $patched_registers $register]
  set pins [lindex [dict get $cells $name] 1]
  set inst [released_register $register]
  lappend targets [$inst findITerm D] [dict get $pins D]
  lappend roots [dict get $pins D]
  set patched_gate [lindex [dict get $drivers [dict get $pins CLK]] 0]
  set patched_gated [expr {$patched_gate ne "port" && [string match ICG* [lindex [dict get $cells $patched_gate] 0]]}]
  set gate [clock_gate $inst]
  if {$patched_gated != ($gate ne "NULL")} {
    error "$register is gated in only one of the netlists"
  }
  foreach group $enable_moves {
    if {[string match $group\\\[* $register] || $register eq $group} {
      dict set moved_gates $patched_gate [lindex [dict get $cells $patched_gate] 1]
      dict lappend gate_registers $patched_gate $inst
    }
  }
}

# The released gate and its copies are the drivers of the moved registers' clock pins. Neither they nor the gate of
# the patched netlist may clock another register.
dict for {patched_gate pins} $moved_gates {
  set clocked 0
  dict for {name cell} $cells {
    if {[dict exists [lindex $cell 1] CLK] && [dict get [lindex $cell 1] CLK] eq [dict get $pins GCLK]} {
      incr clocked
    }
  }
  if {$clocked != [llength [dict get $gate_registers $patched_gate]]} {
    error "$patched_gate of the patched netlist clocks $clocked registers"
  }
  set family {}
  foreach inst [dict get $gate_registers $patched_gate] {
    dict set family [clock_gate $inst] 1
  }
  foreach gate [dict keys $family] {
    foreach pin [loads [[$gate findITerm GCLK] getNet]] {
      if {[$pin getInst] ni [dict get $gate_registers $patched_gate]} {
        error "[$gate getName] also clocks [[$pin getInst] getName]"
      }
    }
    lappend targets [$gate findITerm ENA] [dict get $pins ENA]
  }
  lappend roots [dict get $pins ENA]
  puts "enable moved: [llength [dict keys $family]] gates ([join [lmap gate [dict keys $family] {$gate getName}] {, }])"
}

# cones
# Each is traced back to register and macro outputs and to ports. Constants come from tie cells, which are copied
# with the logic.
set cone {}
set boundary {}
set seen {}
set queue $roots
while {[llength $queue]} {
  set queue [lassign $queue bit]
  if {[dict exists $seen $bit]} continue
  dict set seen $bit 1
  if {![dict exists $drivers $bit]} {
    error "net $bit of the patched netlist has no driver"
  }
  lassign [dict get $drivers $bit] name pin
  if {$name eq "port"} {
    dict set boundary $bit [logic_net [[$block findBTerm $pin] getNet]]
    continue
  }
  set master [$db findMaster [lindex [dict get $cells $name] 0]]
  if {[sequential $master]} {
    set inst [released_register [register_name $name]]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block "eco1_[string map {\\ {} . _} [$inst getName]]_$pin"]
    }
    dict set boundary $bit [$iterm getNet]
    continue
  }
  dict set cone $name 1
  dict for {input net} [lindex [dict get $cells $name] 1] {
    if {[[$master findMTerm $input] getIoType] eq "INPUT"} {
      lappend queue $net
    }
  }
}
puts "cones: [dict size $cone] cells, [dict size $boundary] boundary nets"

# copy
set index 0
set copies {}
set nets {}
dict for {name -} $cone {
  lassign [dict get $cells $name] master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] eco1_[incr index]]
  dict set copies $name $inst
  dict for {pin bit} $pins {
    if {[[[$inst getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set nets $bit [odb::dbNet_create $block eco1_net$index]
    }
  }
}
set nets [dict merge $boundary $nets]
dict for {name inst} $copies {
  dict for {pin bit} [lindex [dict get $cells $name] 1] {
    if {[dict exists $nets $bit]} {
      [$inst findITerm $pin] connect [dict get $nets $bit]
    }
  }
}

# reconnect the registers' data inputs and the gates' enables
set old_nets {}
foreach {iterm bit} $targets {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend old_nets $net
    $iterm disconnect
  }
  $iterm connect [dict get $nets $bit]
}
puts "reconnected pins: [expr {[llength $targets] / 2}]"

# dead logic
# Cells whose outputs no longer reach a load are removed, back from the disconnected nets. Registers, clock gates
# and macros stay.
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [loads $net]]} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    continue
  }
  if {[sequential [$driver getMaster]]} continue
  set dead 1
  set input_nets {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs [$pin_net getName]
      if {[llength [loads $pin_net]]} {
        set dead 0
      }
    } elseif {[$iterm isInputSignal]} {
      lappend input_nets [$pin_net getName]
    }
  }
  if {!$dead} continue
  dict set removed [$driver getName] [[$driver getMaster] getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy [$block findNet $output]
  }
  lappend queue {*}$input_nets
}
puts "removed cells: [dict size $removed]"

# placement of the copies
# Each copy starts at the mean of the released cells that it reads from or drives, and the copies then settle at
# the mean of their neighbours. Legalisation puts them on free sites, with every released cell locked.
set anchors {}
set neighbours {}
dict for {name inst} $copies {
  set points {}
  set linked {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set others [expr {[$iterm isInputSignal] ? [list [net_driver $net]] : [lmap pin [loads $net] {
      expr {[string match *ITerm* $pin] ? [$pin getInst] : [continue]}
    }]}]
    foreach other $others {
      if {$other eq "NULL"} continue
      if {[dict exists $before [$other getName]]} {
        lappend points [centre $other]
      } else {
        lappend linked $other
      }
    }
  }
  dict set anchors $inst $points
  dict set neighbours $inst $linked
}
set core [$block getCoreArea]
set positions {}
dict for {inst points} $anchors {
  if {![llength $points]} {
    set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
  }
  dict set positions $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                                 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}
for {set pass 0} {$pass < 30} {incr pass} {
  dict for {inst points} $anchors {
    foreach other [dict get $neighbours $inst] {
      lappend points [dict get $positions $other]
    }
    if {[llength $points]} {
      dict set positions $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                                     [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
  }
}
dict for {inst position} $positions {
  lassign $position x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# the same counts at every step, and the worst slack at the pins that the ECO reconnected
proc report_counts {title} {
  global targets
  puts "$title:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "setup endpoints past the limit: [sta::endpoint_violation_count max]"
  puts "hold endpoints past the limit: [sta::endpoint_violation_count min]"
  puts "pins past the slew limit: [sta::max_slew_violation_count]"
  puts "pins past the capacitance limit: [sta::max_capacitance_violation_count]"
  set setup {}
  set hold {}
  foreach {iterm bit} $targets {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend setup [get_property $pin slack_max]
    lappend hold [get_property $pin slack_min]
  }
  puts [format "reconnected pins: worst setup slack %.1f, worst hold slack %.1f" \
    [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
report_counts "copied cones, before repair"

# repair, as in the frozen flow's ECO
# The margins are those of flow/eco.tcl. Buffers are not removed, so that the only released cells to go are the
# dead logic above. Every released cell stays LOCKED where it is, because the ECO moves no released cell.
# The repair may still resize a released cell. A threshold-voltage twin has the same footprint and pin positions,
# so such a resize is kept: it changes no wire and moves nothing. Any other new size (a wider buffer, say) would
# need a new place and new pin positions, so keep_footprints takes the cell back to its released size, in the
# threshold voltage that the repair chose, and marks it dont_touch; the repair then runs again and buffers the
# nets that the cell drives, or sizes the copies, in its stead.
set footprint_held {}
proc keep_footprints {} {
  global block db before footprint_held
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old [lindex [dict get $before $name] 0]
    set new [[$inst getMaster] getName]
    if {$new eq $old} continue
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $old -> old_base old_vt]
        || ![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $new -> new_base new_vt]} {
      error "keep_footprints: $name is $new, was $old, and neither name parses"
    }
    if {$new_base eq $old_base} continue
    set twin [$db findMaster ${old_base}_ASAP7_75t_$new_vt]
    if {$twin eq "NULL"} {
      set twin [$db findMaster $old]
    }
    $inst swapMaster $twin
    $inst setDoNotTouch 1
    lappend footprint_held $inst
    puts "kept at its footprint: $name, resized by the repair from $old to $new, now [$twin getName]"
    incr count
  }
  return $count
}

proc repairs {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 20 -skip_buffer_removal
  repair_timing -hold -hold_margin 10 -skip_buffer_removal
}

proc repair_round {title} {
  repairs
  if {[keep_footprints]} {
    repairs
    if {[keep_footprints]} {
      error "$title: the repair resized a dont_touch released cell"
    }
  }
  detailed_placement
  report_counts $title
}

# on the released parasitics
repair_round "repair round 1"
repair_round "repair round 2"
global_route -end_incremental

# on the global routes
# The copies' nets had no parasitics above, so the copies are repaired again on the global routes. Every other cell,
# and every net that meets no copy, is held, because the estimate of the released clock tree is not the extracted
# one (hold at the memories reads about 20 ps short on it and passes on the SPEF).
estimate_parasitics -global_routing
report_counts "global routes, before their repair"
set copy_names {}
dict for {name inst} $copies {
  dict set copy_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $copy_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $copy_names [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -start_incremental
repair_round "repair on the global routes"
global_route -end_incremental -congestion_report_file $out/reports/eco1_congestion.rpt
foreach object [concat $held $footprint_held] {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect
check_supplies

# changes against the released database
# Cells that the repair added are renamed into the ECO's own name space.
set added 0
set resized 0
set moved 0
set channel [open $out/reports/eco1_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    if {![string match eco1_* $name]} {
      $inst rename eco1_$name
    }
    puts $channel "added [$inst getName] $master"
    incr added
    continue
  }
  lassign [dict get $before $name] old_master location
  if {$master ne $old_master} {
    puts $channel "resized $name $old_master $master"
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    puts $channel "moved $name"
    incr moved
  }
}
set removed_names {}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    puts $channel "removed $name [lindex $entry 0]"
    lappend removed_names $name
  }
}
close $channel
puts "cells added: $added, removed: [llength $removed_names], resized: $resized, released cells moved: $moved"

# The frozen table of the sign-off configuration lists the removed cells by name, and make eco1-except copies this
# file into signoff/.
set channel [open $out/frozen_except.toml w]
puts $channel "# written by eco/eco1.tcl from its run on [file tail $start]: the released cells that the ECO removes"
puts $channel "\[frozen\]"
puts $channel "except = \["
foreach name [lsort $removed_names] {
  puts $channel "  '$name',"
}
puts $channel "\]"
close $channel

write_db $out/8_eco1_groute.odb

# timing on the global routes
estimate_parasitics -global_routing
report_counts "global routes, after their repair"
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/reports/eco1_groute_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/eco1_groute_hold.txt

if {[info exists ::env(ECO1_GROUTE_ONLY)]} {
  exit
}

# detailed route of every signal net
# As in the frozen flow's ECO, every wire is destroyed and the block routed again along the kept global routes,
# because routing only the changed nets left scan-flop pins without access (DRT-1231).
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
detailed_route -output_drc $out/reports/eco1_drc.rpt -drc_report_iter_step 0 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations} {
  write_db $out/8_eco1_violations.odb
  error "detailed route ended with $violations violations ($out/reports/eco1_drc.rpt)"
}
check_supplies

# a net may not share its name with a cell
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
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

# Extraction drops the router's patches from the database in memory, so the routed database is saved first.
# eco/eco1_swap.tcl makes the final database from it and the SPEF, in a session of its own, as flow/eco_swap.tcl
# does for the frozen design.
write_db $out/8_eco1_routed.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_eco1.spef
# read back once for each corner, as sign-off reads it
read_spef -corner slow $out/8_eco1.spef
read_spef -corner fast $out/8_eco1.spef
report_counts "routed and extracted"
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/reports/eco1_routed_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/eco1_routed_hold.txt
