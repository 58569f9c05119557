# test-mode and scan-enable distribution
# test_mode reaches the test pin of every clock gate, and the clock tree copies each gate for every leaf group, so
# the copies set its fan-out (1,161 pins on run 16). The tree stage builds it as columns along the strip. Its
# buffers and nets are then dont_touch, because repair_design sizes the buffers that it inserts from pin loads alone
# on a routed database (EST-0027), and such buffers put 25 pins over the slew limit on run 16. Each later stage sizes
# a tree buffer up where its loads pass the target, which keeps the wires that the parasitics describe.

set test_ports {test_mode scan_en}
set slew_limit 320
# On run 16 the worst test_mode pin read 310.5 ps on the global routes and 378.6 ps extracted after the detailed
# route, 22% more, so the target is 320 ps / 1.22 = 262 ps, rounded down.
set test_slew_target 250
set test_column_width 24.0
set test_leaf_fanout 16
set test_leaf_master BUFx6f_ASAP7_75t_L
set test_trunk_master BUFx12f_ASAP7_75t_L
set test_buffer_sizes {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

# buffers, nets and sink pins below a net, through buffers
proc fanout_tree {net} {
  set buffers {}
  set nets {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $nets $sinks]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

# The old buffers go. Sinks are cut into columns along the strip; each column's sinks, taken south to north, share
# leaf buffers of up to 16 loads at their centre, and a trunk buffer at the centre of the leaves drives them and
# the next column's trunk, from the port on the west edge eastwards.
proc build_test_tree {port} {
  global test_column_width test_leaf_fanout test_leaf_master test_trunk_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $port] getNet]
  lassign [fanout_tree $root] buffers nets sinks

  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set removed [llength $buffers]

  set left [[$block getCoreArea] xMin]
  set width [expr {int($test_column_width * $micron)}]
  set columns {}
  foreach iterm $sinks {
    lassign [inst_centre [$iterm getInst]] x y
    dict lappend columns [expr {($x - $left) / $width}] [list $y $x $iterm]
  }

  set leaf_master [$db findMaster $test_leaf_master]
  set trunk_master [$db findMaster $test_trunk_master]
  set input $root
  set leaves 0
  set trunks 0
  foreach column [lsort -integer [dict keys $columns]] {
    set entries [lsort -integer -index 0 [dict get $columns $column]]
    set count [llength $entries]
    set parts [expr {($count + $test_leaf_fanout - 1) / $test_leaf_fanout}]
    set size [expr {($count + $parts - 1) / $parts}]
    set groups {}
    set leaf_x 0
    set leaf_y 0
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $entries [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set x [expr {round([::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / double([llength $group]))}]
      lappend groups [list $x $y $group]
      incr leaf_x $x
      incr leaf_y $y
    }
    set trunk_x [expr {$leaf_x / $parts}]
    set trunk_y [expr {$leaf_y / $parts}]
    set trunk_net [place_buffer $trunk_master ${port}_trunk_$trunks $input $trunk_x $trunk_y]
    incr trunks
    foreach entry $groups {
      lassign $entry x y group
      set leaf_net [place_buffer $leaf_master ${port}_leaf_$leaves $trunk_net $x $y]
      incr leaves
      foreach item $group {
        [lindex $item 2] connect $leaf_net
      }
    }
    set input $trunk_net
  }
  # dont_touch nets take no new connection, and global_connect skips dont_touch cells, so it is set once the tree
  # stands and has its supplies
  global_connect
  lassign [fanout_tree $root] buffers nets
  foreach inst $buffers {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "$port tree: [llength $sinks] pins, $removed buffers removed, $trunks trunk and $leaves leaf buffers"
}

# worst slew over each net's load pins, at any corner
proc net_slews {net} {
  set worst 0.0
  set pin {}
  set over {}
  foreach sta_pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set slew [get_property $sta_pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set pin [get_full_name $sta_pin]
    }
    lappend over $slew
  }
  return [list $worst $pin $over]
}

# Tree drivers whose loads pass the target are sized up, one step a pass. A resized buffer keeps its wires, so the
# parasitics of the stage still describe it.
proc hold_test_target {} {
  global test_ports test_slew_target test_buffer_sizes
  set db [ord::get_db]
  set block [ord::get_db_block]
  set resized 0
  set stuck {}
  for {set pass 0} {$pass < [llength $test_buffer_sizes]} {incr pass} {
    set changed 0
    foreach port $test_ports {
      lassign [fanout_tree [[$block findBTerm $port] getNet]] buffers nets sinks
      foreach net $nets {
        lassign [net_slews $net] worst pin
        if {$worst <= $test_slew_target || [dict exists $stuck [$net getName]]} {
          continue
        }
        dict set stuck [$net getName] 1
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL"} {
          puts [format "test tree: %s reaches %.1f ps at %s behind the port" [$net getName] $worst $pin]
          continue
        }
        set cell [regsub {_ASAP7.*} [[$driver getMaster] getName] {}]
        set index [lsearch $test_buffer_sizes $cell]
        if {$index < 0 || $index == [llength $test_buffer_sizes] - 1} {
          puts [format "test tree: %s (%s) reaches %.1f ps at %s and has no larger size" [$driver getName] $cell \
            $worst $pin]
          continue
        }
        set vt [regsub {.*_75t_} [[$driver getMaster] getName] {}]
        set master [$db findMaster [lindex $test_buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
        puts [format "test tree: %s %s to %s for %.1f ps at %s" [$driver getName] $cell [$master getName] $worst $pin]
        dict unset stuck [$net getName]
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster $master
        $driver setDoNotTouch $kept
        incr changed
        incr resized
      }
    }
    if {!$changed} {
      break
    }
  }
  puts "test tree: $resized buffers sized up"
  return $resized
}

# worst slew and the pins past the target and the limit, by port
proc report_test_nets {stage} {
  global test_ports test_slew_target slew_limit build
  set block [ord::get_db_block]
  set lines {}
  foreach port $test_ports {
    lassign [fanout_tree [[$block findBTerm $port] getNet]] buffers nets sinks
    set worst 0.0
    set worst_pin {}
    set over_target 0
    set over_limit 0
    set pins 0
    foreach net $nets {
      lassign [net_slews $net] net_worst pin slews
      foreach slew $slews {
        incr pins
        if {$slew > $test_slew_target} {
          incr over_target
        }
        if {$slew > $slew_limit} {
          incr over_limit
        }
      }
      if {$net_worst > $worst} {
        set worst $net_worst
        set worst_pin $pin
      }
    }
    lappend lines [format "%s %s: %d buffers, %d pins, worst slew %.1f ps at %s, %d over %d ps, %d over %d ps" \
      $stage $port [llength $buffers] $pins $worst $worst_pin $over_target $test_slew_target $over_limit $slew_limit]
  }
  set file [open $build/reports/test_nets_$stage.txt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}
