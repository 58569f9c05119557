source flow/setup.tcl

read_kit_lefs
read_kit_liberty
read_verilog $build/1_synth.v
link_design $top
set_kit_rc
read_constraints func

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * $::micron)}]
}

# scan flops in place of the plain ones
# Unstitched scan inputs take the flop's own output until placement orders the chains.
set scan [$db findMaster $scan_master]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_flop} continue
  set name [$inst getName]
  set scanned 1
  foreach pattern $unscanned_flops {
    if {[string match $pattern $name]} {
      set scanned 0
    }
  }
  if {!$scanned} continue
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan flops: $swapped"

# outline, fixed at RTL freeze
# 53% of the 13,752 um2 of cells and macros that run 05 placed through hold repair, at 5:1 and in whole row pairs
set site_width 0.054
set row_height 0.270
set core_width 359.100
set core_height 71.820
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
# Banks A and B face each other across the centre channel, so the precoder sits between their pins. They are
# taller than half the core, hence the offset in x. Every macro keeps its pins on M4 along one edge.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set centre [expr {($core_left + $core_right) / 2}]
set channel 20.0
set west_band 15.0
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}
proc snap {value pitch origin} {
  return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}
proc place_memory {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}
set bank_a [find_macro *coef_mem_a*]
set bank_b [find_macro *coef_mem_b*]
set pilot [find_macro *pilot_mem*]
set output [find_macro *out_mem*]
proc width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::micron)}]
}
proc height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::micron)}]
}

# Pin access
# Every memory pin lies 0.012 um above a multiple of the M4 track pitch (0.048 um) from the memory's origin, and the
# M4 tracks start 0.012 um above the die's origin, so a memory whose origin is a multiple of 0.048 um in y has every
# pin on a track. A memory placed off that grid gave the router off-track pins (DRT-0419) and unroutable
# pilot-memory nets (DRT-0255). The pins also need the M4 lanes in front of them free of the core's M5 strap pairs
# and their vias, so the memory is moved by whole sites until no pair lies within 1.2 um in front of its pin edge
# or 0.3 um behind it.
set m4_pitch 0.048
set strap_origin [expr {$core_left + 0.3}]
set strap_pitch $m5_strap_pitch
set strap_width 0.312
set strap_front 1.2
set strap_behind 0.3
# whether a strap pair overlaps the interval [low, high]
proc strap_in {low high} {
  set first [expr {int(floor(($low - $::strap_origin - $::strap_width) / $::strap_pitch))}]
  for {set k $first} {$k <= $first + 2} {incr k} {
    set start [expr {$::strap_origin + $k * $::strap_pitch}]
    if {$start <= $high && $start + $::strap_width >= $low} {
      return 1
    }
  }
  return 0
}
proc pins_blocked {edge orient} {
  if {$orient eq "MY"} {
    return [strap_in [expr {$edge - $::strap_behind}] [expr {$edge + $::strap_front}]]
  }
  return [strap_in [expr {$edge - $::strap_front}] [expr {$edge + $::strap_behind}]]
}
proc clear_of_straps {x width orient limit_low limit_high} {
  set edge_offset [expr {$orient eq "MY" ? $width : 0.0}]
  for {set step 0} {$step < 100} {incr step} {
    foreach sign {1 -1} {
      set candidate [expr {$x + $sign * $step * $::site_width}]
      if {$candidate < $limit_low - 1e-6 || $candidate + $width > $limit_high + 1e-6} continue
      if {![pins_blocked [expr {$candidate + $edge_offset}] $orient]} {
        return $candidate
      }
    }
  }
  error "no memory position clear of the M5 straps near $x"
}
proc on_m4_grid {y direction} {
  set steps [expr {$y / $::m4_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $::m4_pitch}]
}
proc place_memory_clear {inst x y orient direction} {
  set x [clear_of_straps $x [width $inst] $orient $::core_left $::core_right]
  set y [on_m4_grid $y $direction]
  place_memory $inst $x $y $orient
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orient [expr {[$box xMin] / double($::micron)}] \
    [expr {[$box yMin] / double($::micron)}]]
}
place_memory_clear $bank_a [snap [expr {$centre - $channel / 2 - [width $bank_a]}] $site_width $core_left] \
  [expr {$core_top - [height $bank_a]}] MY down
place_memory_clear $bank_b [snap [expr {$centre + $channel / 2}] $site_width $core_left] $core_bottom R0 up
place_memory_clear $pilot [snap [expr {$core_left + $west_band}] $site_width $core_left] $core_bottom MY up
place_memory_clear $output [snap [expr {$core_right - [width $output]}] $site_width $core_left] \
  [expr {$core_top - [height $output]}] R0 down

# keep-outs
# The tap step cuts the rows a halo wide around every macro. A soft blockage in front of the pins keeps global
# placement out, so that the hold buffers that every memory input takes can be legalised there later.
set halo 2.16
set pin_room 6.0
foreach inst [list $bank_a $bank_b $pilot $output] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + [dbu $pin_room]}]
  } else {
    set x0 [expr {[$box xMin] - [dbu $pin_room]}]
    set x1 [$box xMin]
  }
  set room [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $room setSoft
}


place_edge_pins

# taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_floorplan
