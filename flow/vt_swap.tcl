# threshold-voltage swaps of data-path cells on the worst setup path, by odb alone
# A cell of the slow or regular threshold voltage gets its super-low-threshold twin, which has the same footprint
# and pins, so no wire changes and the SPEF still describes every net. The timer follows each swap incrementally.
# The cell with the largest delay on the worst path is swapped first, until the worst setup slack reaches the
# margin (ps) or no cell of that path can be swapped. Sequential cells, clock gates and dont_touch cells stay.
proc vt_swap_setup {margin {limit 20}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  while {[llength $swapped] < $limit} {
    set worst [sta::format_time [sta::worst_slack_cmd max] 3]
    if {$worst >= $margin} {
      break
    }
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$previous ne "" && $slash > 0 && [get_property $pin direction] eq "output"} {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set master [$inst getMaster]
          set twin [regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL}]
          set delay [expr {$arrival - $previous}]
          if {$twin ne [$master getName] && ![$master isSequential] && ![string match ICG* [$master getName]]
              && ![$inst isDoNotTouch] && [$db findMaster $twin] ne "NULL" && $delay > $best_delay} {
            set best $inst
            set best_delay $delay
          }
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      puts "vt swap: no cell of the worst path can be swapped, worst setup slack $worst ps"
      break
    }
    set from [[$best getMaster] getName]
    set twin [regsub {_ASAP7_75t_[LR]$} $from {_ASAP7_75t_SL}]
    $best swapMaster [$db findMaster $twin]
    lappend swapped [list [$best getName] $from $twin]
    puts [format "vt swap: %s %s to %s (%.1f ps on a path of slack %s ps)" [$best getName] $from $twin $best_delay \
      $worst]
  }
  puts "vt swap: [llength $swapped] cells swapped, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  return $swapped
}
