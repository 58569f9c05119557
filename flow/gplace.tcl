# The end of CI's placement stage. flow/place.tcl sources it after global placement and the scan chains when
# PLACE_GLOBAL_ONLY is set.

# Macros must be fixed inside the core, clear of each other and of the rows, on the site grid, and with every
# signal pin on an M4 track.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set tracks {}
  foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
    dict set tracks $y 1
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
      lappend faults "$name is off the site grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
          [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps row [$row getName]"
        break
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {![dict exists $tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
        lappend faults "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
  }
  foreach fault $faults {
    puts "illegal macro: $fault"
  }
  if {![llength $macros] || [llength $faults]} {
    error "[llength $faults] macro faults among [llength $macros] macros"
  }
}

# checks
check_supplies
check_macros
check_constrained

# the shift mode's constraints must match as well
read_constraints shift

# legal placement, without which cells would lie in the macro halos that the floorplan check judges
detailed_placement
check_placement -verbose

report_design_area
save_stage 4_gplace
